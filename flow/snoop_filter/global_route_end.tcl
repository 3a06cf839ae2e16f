# SLEW SIZING
# Drivers that repair_design leaves over the slew limit on long wires are sized up here, by the
# slew that timing reads at their pins, with the repair's margin (flow/snoop_filter/size_for_slew.tcl);
# drivers of the top's output ports against a target 4 times lower. The estimate reads those
# drivers at least 1.48 times low (top_route_4), and the port's wire adds its own slew: on
# sign-off's extraction of top_route_9 a BUFx3 read 255.6 ps at its output and 381.3 ps at the
# south pin of apb_prdata[10], 171 um away across a partition row (runs/top_boundary_slew.rst),
# so the pin meets the limit only behind a driver several times faster.
# The limit is the cells' own (320 ps in every Liberty file of the platform). Global routing follows
# the swaps and the legalised placement incrementally.
source [file join [file dirname [info script]] size_for_slew.tcl]
# Cell swaps and moves outside the resizer's own commands leave the estimator's list of changed
# nets filled, which the next repair refuses (EST-0104), and only a placement estimate empties it;
# the global-routing estimate is then made again from the routes.
# An incremental route that ends with overflow fails (GRT-0116) where a full route with its extra
# iterations would not: Rev B's first clock leaf split with the partitions' pins under the slew limit
# (25 leaves, flow of 4325597) stopped so, while its full route before it had no overflow. Every net
# is then routed again, with the flow's arguments; overflow left after that still stops the stage.
proc ::route_placement_changes {name} {
  if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$name.rpt} message]} {
    if {![string match *GRT-0116* $message]} {
      error $message
    }
    utl::warn FLW 76 "Incremental global routing after $name left overflow; every net is routed again."
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${name}_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# CLOCK LEAF SLEW
# Global routing does not keep clock leaf nets above M3 (its clock layer range holds for the tree's
# inner nets only), so a leaf's far loads can read much more slew than its buffer's output:
# signoff_top_8 read 62.1 ps at TT against the 60 ps limit on one tracker leaf (18 loads, 65.6 um of
# route, 54.5 um of it on M2 and M3). The leaf nets whose worst register clock pin reads more than
# CLOCK_LEAF_SLEW on this estimate (at SS) are split as the data leaves are
# (flow/snoop_filter/split_leaves.tcl), and the split routed incrementally; a second pass takes any
# leaf still over. The timing repairs below then see the new tree.
source [file join [file dirname [info script]] split_leaves.tcl]
proc ::worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
utl::info FLW 74 [format "Clock leaf split: worst register clock pin slew %.1f ps before." [worst_clock_pin_slew]]
set setup_before_split [sta::worst_slack -max]
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental
  set clock_split [split_clock_leaves $::env(CLOCK_LEAF_SLEW)]
  global_connect
  detailed_placement
  route_placement_changes clock_leaf_split_$pass
  utl::info FLW 74 [format "Clock leaf split, pass %d: %d leaves split; worst register clock pin slew %.1f ps." \
    $pass [llength $clock_split] [worst_clock_pin_slew]]
  if {![llength $clock_split]} {
    break
  }
}

# SETUP AFTER THE CLOCK LEAF SPLIT
# A split leaf's registers are clocked a little earlier. On Rev B's first try the worst setup path
# under the estimate fell from +55.3 to +36.5 ps (an egress path, top_revb_5_grt1 at commit dd270e8), while
# Rev A's fell by 1.4 ps. Setup is repaired again where the split took more than 5 ps and left the
# worst path under the repair's margin.
set setup_after_split [sta::worst_slack -max]
utl::info FLW 75 [format "Clock leaf split: worst setup slack %.2f ps before, %.2f ps after." \
  $setup_before_split $setup_after_split]
if {$setup_before_split - $setup_after_split > 5.0 && $setup_after_split < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  route_placement_changes clock_leaf_split_setup
  utl::info FLW 75 [format "Setup repair after the clock leaf split: worst setup slack %.2f ps." [sta::worst_slack -max]]
}

global_route -start_incremental
set resized [size_for_slew 0.32 $::env(SLEW_MARGIN) 3 4.0]
utl::info FLW 43 "Slew sizing resized [llength $resized] cells."
detailed_placement
route_placement_changes slew_sizing
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# HOLD AFTER SIZING
# The larger cells speed some short paths: on the first global routing of top_route_4, hold fell
# from +10.0 to +6.0 ps under the estimate, and on top_revb_2's to +0.5 ps. Hold is repaired again
# to its margin. The repair routes its own changes incrementally, and the legalisation after it
# is routed as after the flow's own repair.
# The repair reads its own result before legalisation and routing, and the update ports' input
# paths lose the most after it: on the global routing of top_route_6 the repair ended at +10.0 ps
# and the estimate after routing read -4.5 ps on upd5_data[24] to u_update_routing.port_line[194];
# in a first try of this stage with 250 split leaves, +10.0 ps and -4.8 ps on port_line[181]. Those
# paths lose again between the routed estimate and sign-off: 8.4 ps on top_route_5, 5.9 ps on
# top_revb_3 (+3.2 ps here, -2.7 ps at sign-off). So the repair runs again, up to four rounds, while
# the routed estimate reads a hold miss anywhere or less than HOLD_ROUTED_FLOOR on the update ports'
# input paths. From the second round the clock pins of the registers that those ports reach carry
# a hold uncertainty larger than the clock's by the shortfalls of the rounds before, so the extra
# margin goes to those paths alone: raising the repair's margin for the whole top instead found
# 3,581 endpoints under it on Rev A and put 827 hold buffers on Rev B in one round (same try). The
# pin uncertainty is removed at the end of the stage, so the stage's SDC is the project's.
set ::update_inputs [get_ports {upd*_valid upd*_data[*]}]
proc ::update_hold_slack {} {
  set path [lindex [find_timing_paths -from $::update_inputs -path_delay min -group_path_count 1] 0]
  return [get_property $path slack]
}
set update_clock_pins {}
foreach path [find_timing_paths -from $::update_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} {
    lappend update_clock_pins $clock_pin
  }
}
# The clock's own hold uncertainty, read from the timer (a pin's uncertainty replaces the clock's).
set before [update_hold_slack]
set_clock_uncertainty -hold 0 $update_clock_pins
set clock_uncertainty [expr {[update_hold_slack] - $before}]
unset_clock_uncertainty -hold $update_clock_pins
if {$clock_uncertainty <= 0} {
  utl::error FLW 69 "Update inputs: the clock hold uncertainty read from the timer is $clock_uncertainty ps."
}
utl::info FLW 68 [format "Update inputs: %d registers, clock hold uncertainty %.1f ps." \
  [llength $update_clock_pins] $clock_uncertainty]
set extra 0.0
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  # The update inputs' worst hold path as the repair leaves it and after routing, for the log.
  report_checks -path_delay min -from $::update_inputs -format full_clock_expanded -fields {cap slew} -digits 1
  global_route -start_incremental
  detailed_placement
  route_placement_changes hold_after_sizing_$round
  unset_clock_uncertainty -hold $update_clock_pins
  report_checks -path_delay min -from $::update_inputs -format full_clock_expanded -fields {cap slew} -digits 1
  set hold_slack [sta::worst_slack -min]
  set update_slack [update_hold_slack]
  utl::info FLW 67 [format "Hold repair round %d (update inputs' extra margin %.1f ps): worst hold slack %.2f ps, update inputs %.2f ps after routing." \
    $round $extra $hold_slack $update_slack]
  if {$hold_slack >= 0 && $update_slack >= $::env(HOLD_ROUTED_FLOOR)} {
    break
  }
  if {$update_slack < $::env(HOLD_ROUTED_FLOOR)} {
    set extra [expr {$extra + $::env(HOLD_ROUTED_FLOOR) - $update_slack}]
  }
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $extra}] $update_clock_pins
}
unset_clock_uncertainty -hold $update_clock_pins

# HOLD CELLS ON THE UPDATE INPUTS
# Where the rounds leave the update inputs under the floor, the routed estimate of those paths has
# moved with each round's changes near their registers rather than with the repair: on Rev B's
# global routing the worst after each of four rounds was a path that the round had not touched
# and that the repair had read above its target (round 4: port_line[4], no hold buffer, read at
# least +22.6 ps before the round's routing and +3.0 ps after it). Each update input's register
# then gets one hold delay cell (HB1xp67) ahead of its D pin, about 15 ps at FF, so that all of
# them gain the same margin at once, and one more repair round follows. Registers whose setup
# slack is under the setup margin plus 50 ps (about twice the cell's delay at SS) are left out: on
# the first try the cell took 25.5 ps from upd0_valid's path through its gating (+31.2 ps left
# under the estimate, against the 55 ps margin), while the data inputs keep about 160 ps.
proc ::insert_update_hold_cells {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  # The D pins are chosen before the netlist changes: the timer's paths do not outlive an edit.
  # Nor does a path list outlive another timing query, so the endpoints are read first.
  set endpoints {}
  foreach path [find_timing_paths -from $::update_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  set chosen {}
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "D" && [get_property $pin slack_max] >= $::env(SETUP_SLACK_MARGIN) + 50} {
      lappend chosen $iterm
    }
  }
  set made {}
  foreach iterm $chosen {
    set name "update_hold_[llength $made]"
    set cell [odb::dbInst_create $block $master $name]
    if {$cell eq "NULL"} {
      utl::error FLW 71 "Update inputs: $name was not made."
    }
    set net [$iterm getNet]
    set cell_net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    $iterm disconnect
    $iterm connect $cell_net
    lassign [$iterm getAvgXY] ok x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend made $name
  }
  return $made
}
if {$update_slack < $::env(HOLD_ROUTED_FLOOR)} {
  global_route -start_incremental
  set hold_cells [insert_update_hold_cells]
  global_connect
  detailed_placement
  route_placement_changes update_hold_cells
  utl::info FLW 70 [format "Update inputs: %d hold cells; worst hold slack %.2f ps, update inputs %.2f ps after routing." \
    [llength $hold_cells] [sta::worst_slack -min] [update_hold_slack]]
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  route_placement_changes hold_after_update_cells
  report_checks -path_delay min -from $::update_inputs -format full_clock_expanded -fields {cap slew} -digits 1
  utl::info FLW 67 [format "Hold repair after the hold cells: worst hold slack %.2f ps, update inputs %.2f ps after routing." \
    [sta::worst_slack -min] [update_hold_slack]]
}
report_check_types -max_slew -max_capacitance -violators

# SIGNAL LAYERS
# Back to M2 to M7 for detailed routing (see flow/snoop_filter/global_route.tcl).
set_routing_layers -signal M2-M7

# GLOBAL ROUTING BLOCKAGES
# The guides now hold the wires crossing the partition rows to M7 (see flow/snoop_filter/global_route.tcl).
foreach blockage $::routing_blockages {
  odb::dbObstruction_destroy $blockage
}
