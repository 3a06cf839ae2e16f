# TOP ROUTING LAYER
# The global router closes the top routing layer over any block whose obstructions reach the layer
# below it (it extends a macro's obstructions to the range's end layer), which would leave no M7
# over the partitions for the north and south pins. The signal range therefore ends at M8 while
# global routing runs, with every M8 track taken away, so no route uses it and M7 keeps its tracks
# over the partitions. flow/snoop_filter/global_route_end.tcl sets the range back to M7 before
# detailed routing.
set_routing_layers -signal M2-M8
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
# The tracker SRAMs stand in the middle of the spine's height, and over them M6 is the only
# horizontal layer left for the traffic between the spine's west end and the rest. M6 and M7 carry
# no cell pins, so they keep 10% of their tracks in reserve rather than the platform's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_global_routing_layer_adjustment M8 1.0

# UPDATE WIRES OVER THE PARTITIONS
# Only the north and south update, clock, reset, scan and APB wires cross the partition rows, on M7
# from their pins. The router's first, two-dimensional pass sees the rows as M7 alone, beside the
# margins, the channels and the partitions' unobstructed edges, which offer M3 and M5 as well, so it
# sent some of those wires round through them, up to 130 um out of their way (run top_grt_3). While
# global routing runs, M3 and M5 are therefore blocked outside the spine, and the margins keep their
# horizontal layers for short jogs beside the pins. So is M7 under the stacks from the M9 straps to
# each partition's M6 pins, which take every M7 track there each 5.4 um, so no wire can cross.
# flow/snoop_filter/global_route_end.tcl removes these blockages again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set ::routing_blockages {}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
foreach layer {M3 M5} {
  foreach {y_min y_max} [list [$die yMin] $spine_bottom $spine_top [$die yMax]] {
    lappend ::routing_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] $y_min [$die xMax] $y_max]
  }
}
# Only the straps with stacks block M7. The mesh's added M9 straps reach M8 alone.
set stack_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend stack_spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $y]
        }
      }
    }
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  set spans {}
  foreach span $stack_spans {
    lassign $span x_min x_max y
    if {$x_min >= [$box xMin] && $x_max <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend spans [list $x_min $x_max]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x_min x_max
    if {[llength $merged] > 0 && $x_min <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x_max)}]
    } else {
      lappend merged [list $x_min $x_max]
    }
  }
  foreach span $merged {
    lassign $span x_min x_max
    lappend ::routing_blockages [odb::dbObstruction_create $block [$tech findLayer M7] \
      $x_min [$box yMin] $x_max [$box yMax]]
  }
}
puts "Global routing blockages: [llength $::routing_blockages]"

# REPAIR MARGINS
# Routing read the setup of the long port wires about 20 ps worse than global routing did, and
# their slew up to 20% higher (signoff_top_1). The worst path lost 25.5 ps between this repair and
# sign-off on top_route_2 (margin 20 ps) and 55 ps on top_route_3 (margin 35 ps; 34 ps of it on one
# wire out of a partition's pin, runs/top_eco.rst), so the setup margin is the larger measured loss.
# Drivers that the slew repair leaves over its margin are sized in
# flow/snoop_filter/global_route_end.tcl.
set ::env(SETUP_SLACK_MARGIN) 55
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
# Least hold slack that the routed estimate must read after the hold repair at the end of this
# stage: the largest loss measured between that estimate and sign-off on the update ports' input
# paths, 8.4 ps on top_route_5 (top_revb_3: +3.2 ps there, -2.7 ps at sign-off); see
# flow/snoop_filter/global_route_end.tcl.
set ::env(HOLD_ROUTED_FLOOR) 8.4

# CLOCK LEAF SLEW LIMIT
# The split of clock leaves after global routing (flow/snoop_filter/global_route_end.tcl) takes
# every leaf whose worst register clock pin reads more than this many ps at SS on the global routing
# estimate. Against sign-off's TT slew on the same nets (limit 60 ps), on top_route_7 and top_revb_4
# the nets over 30 ps read 0.6 to 1.24 times this estimate, and the one miss (62.1 ps at TT) read
# 70.5 ps here, with the next 50.3 ps; 60 / 1.24 is 48 ps, less 3 ps gives 45 (11 leaves on
# top_route_7's estimate, 19 on top_revb_4's).
set ::env(CLOCK_LEAF_SLEW) 45

# LEAF SPLITTING
# Buffers and inverters with more than 47 loads: on sign-off's extraction the far loads of leaves
# with more than 63 read up to 0.34 ns at FF on both tops, while no net of fewer than 48 loads read
# over 0.233 ns (runs/top_slew.rst). With the split at more than 63 loads (top_route_6), the five
# slew misses left were all on one INVx8 whose net the split's clone had taken to 63 loads (0.326 ns
# at SS). Each such driver gets a clone of its cell that takes half of its loads
# (flow/snoop_filter/split_leaves.tcl); no level is added. A second pass splits the drivers whose nets
# the first pass's clones took over the limit. It runs ahead of global routing, so that the flow's
# repair there sees the clones: split after that repair, the clones' load on the trees above them
# took setup from +53.5 to +42.3 ps under the estimate (top_route_6_grt1).
source [file join [file dirname [info script]] split_leaves.tcl]
set split [split_leaves 47]
set split_second [split_leaves 47]
utl::info FLW 65 "Leaf split, second pass: [llength $split_second] drivers split."
set split [concat $split $split_second]
global_connect
utl::info FLW 64 "Leaf split: [llength $split] leaves split."
detailed_placement
