source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED TOP
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set block [ord::get_db_block]


# CONSTRAINTS
set ::clock_tree_built 1
source $::env(PROJECT_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PLACES BEFORE REPAIR
# Fillers leave room for new and larger cells and come back after routing. Each net's pins and
# their cells' places are noted, so that the changed nets can be counted.
remove_fillers
proc ::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [::net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# PARASITICS
# Timing reads sign-off's own extraction of the routed top at each corner, and nets that repair
# changes are estimated from their placement. With the flow's extraction, 8 slew misses that
# sign-off reads were left (top_eco_7).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation, and they keep one site clear on each side, so
# that no pin of a routed cell loses access to a new neighbour.
set locked {}
set eco_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![$inst isFixed]} {
    lappend eco_cells $inst
  }
}
set eco_sta_cells {}
foreach inst $eco_cells {
  lappend eco_sta_cells {*}[get_cells -quiet [$inst getName]]
}
puts "ECO: [llength $eco_sta_cells] new or resized cells legalised with one site clear on each side"
set_placement_padding -instances $eco_sta_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $eco_sta_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [::net_signature $net]} {
    incr changed
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "ECO: $new_cells new cells, $changed nets changed"

# ROUTING
# Detailed routing on this top rips up and routes every net that has guides, whether or not its
# wires are kept (top_eco_3 to top_eco_6), and kept wires took every access point of some pins
# beside the changes (DRT-1231). Incremental global routing gave the new nets no guides, so
# detailed routing left 155 of them unrouted without an error (top_eco_7). The ECO therefore
# destroys every signal wire and routes the top again as the flow does, from pin access on. A top
# that needs no repair is not routed again.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  source $::env(PROJECT_FLOW_DIR)/global_route.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  source $::env(PROJECT_FLOW_DIR)/global_route_end.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter 64
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written as DEF, which flow/snoop_filter/eco_abstract.tcl reads against the
# partition's present abstract.
write_def $::env(RESULTS_DIR)/6_1_eco.def
set core [[ord::get_db_block] getCoreArea]
set core_file [open $::env(RESULTS_DIR)/6_1_eco.core w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
