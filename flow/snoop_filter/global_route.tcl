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
# horizontal layers for short jogs beside the pins. So is M7 under each M9 strap
# over a partition, where the stacks to the partition's M6 pins take every M7 track each 5.4 um and
# no wire can cross. flow/snoop_filter/global_route_end.tcl removes these blockages again.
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
foreach inst $partitions {
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
          lappend ::routing_blockages [odb::dbObstruction_create $block [$tech findLayer M7] \
            [$wire xMin] [$box yMin] [$wire xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "Global routing blockages: [llength $::routing_blockages]"
