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
# their cells' places are noted, so that the nets that repair changes lose their wires.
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
# Timing reads the flow's extraction of the routed top, and nets that repair changes are estimated
# from their placement.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CHANGED NETS
set changed 0
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [::net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed_nets $net
  incr changed
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "ECO: $new_cells new cells, $changed nets to route again"

# GLOBAL ROUTING OF THE CHANGED NETS
# The global router starts from the routed top under the flow's own layer settings and blockages.
# It runs after repair, since a router that follows repair's moves stops on this database
# (GRT-0703), and each changed net is reconnected once it runs, so that only those nets get new
# guides. Detailed routing then leaves every other net's wires as they are. A top that needs no
# repair is not routed again.
if {$changed > 0} {
  source $::env(PROJECT_FLOW_DIR)/global_route.tcl
  global_route -start_incremental
  foreach net $changed_nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  source $::env(PROJECT_FLOW_DIR)/global_route_end.tcl

  # DETAILED ROUTING
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter 64
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written as DEF, which flow/snoop_filter/eco_abstract.tcl reads against the
# partition's present abstract.
write_def $::env(RESULTS_DIR)/6_1_eco.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
