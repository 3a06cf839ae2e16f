set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION TREE
# The partition's registers are clocked at its pin's arrival plus its own tree. The mean of its
# registers' arrivals, late at SS and early at FF, is written beside its timing views
# (flow/filter_slice/write_abstract.tcl); the views' clock tree path gives only the latest.
proc ::partition_latency {file field} {
  if {![file isfile $file]} {
    error "$file is missing: write the partition's views again"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "$field (\[0-9.\]+)" $text -> delay]} {
    error "$file has no $field latency"
  }
  return $delay
}
set slow_tree [::partition_latency $::env(SLICE_ABSTRACT)/filter_slice_slow.clock late]
set fast_tree [::partition_latency $::env(SLICE_ABSTRACT)/filter_slice_fast.clock early]

# Clock port that reaches NET through buffers, or "" behind a clock gate or other logic.
proc ::clock_port_of_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc ::clock_port_of_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Mean core_clk arrival of the top's registers at the slow (max) and fast (min) corners, in ps.
proc ::register_means {} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [::clock_port_of_pin $inst CLK] eq "core_clk"} {
      set pin [get_pins [$inst getName]/CLK]
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}
lassign [::register_means] slow_mean fast_mean
set target [expr {$slow_mean - $slow_tree}]
puts [format "Partition clocks: top registers' mean core_clk arrival %.1f ps (slow), %.1f ps (fast);\
  partition tree %.1f ps (slow), %.1f ps (fast); pin target %.1f ps" $slow_mean $fast_mean $slow_tree $fast_tree $target]

# TAPS
# A partition's pin can hang on the output of any buffer of the core_clk tree ahead of the clock
# gates. The port's net itself is no tap: its driver is weak, and every wire on it would make the
# whole tree later. The partitions' own branch buffers are no taps either. Each tap is
# {name net x y output_pin} with the place in dbu.
proc ::core_clock_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clock_buffer $name]
        || [string match *_clock_repeater_* $name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [::clock_port_of_net $output] ne "core_clk"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $name $output $x $y $name/Y]
  }
  return $taps
}

proc ::tap_distance {tap x y} {
  return [expr {(abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BRANCHES
# A branch is a chain of BUFx12 from its tap to the partition's pin, one buffer for every 40 um
# or part of it, the last beside the pin. A single buffer driving a long wire would make the branch
# mostly wire delay, which does not shrink at the fast corner as the cells of the top's tree and
# of the partition's own tree do, and the partition would then run late at FF.
proc ::branch_stages {distance} {
  return [expr {max(1, int(ceil($distance / 40.0)))}]
}

proc ::hang {inst_name tap x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach repeater [dict get $::branches $inst_name repeaters] {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  set buffer [dict get $::branches $inst_name buffer]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign $tap name net tap_x tap_y
  set stages [::branch_stages [::tap_distance $tap $x $y]]
  set repeaters {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set place_x [expr {round($tap_x + $share * ($x - $tap_x))}]
    set place_y [expr {round($tap_y + $share * ($y - $tap_y))}]
    if {$stage == $stages} {
      set cell $buffer
    } else {
      set cell [odb::dbInst_create $block $master "${inst_name}_clock_repeater_$stage"]
      set output [odb::dbNet_create $block "${inst_name}_clock_branch_$stage"]
      $output setSigType CLOCK
      [$cell findITerm Y] connect $output
      lappend repeaters $cell
    }
    $cell setLocation $place_x $place_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$stage < $stages} {
      set net [[$cell findITerm Y] getNet]
    }
  }
  dict set ::branches $inst_name repeaters $repeaters
  return $stages
}

# HANGING THE PARTITIONS
# All four pins are hung and timed together, since each one loads the tree a little. A partition's
# registers are in step with the top's when its pin's arrival plus its own tree equals the top
# registers' mean arrival, at the slow corner and at the fast one. Both corners count in every
# choice of tap: the partition's tree and the top's do not scale alike from SS to FF, so a tap
# chosen at SS alone left the partitions' registers 32 to 58 ps late at FF (top_route_2). Each
# round moves a partition whose registers are more than 10 ps from the top's mean at either
# corner to the tap that its measured branch delay calls for, which puts the miss of the two
# corners either side of zero. The east partitions' pins are about 165 um from the tree's root,
# and a branch that long cannot reach them as early as the top's registers less the partitions'
# own tree. When a partition is late on the root's own output, a delay buffer therefore goes
# between the root and the top's tree, and the partitions stay ahead of it.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root [lindex [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {$iterm getInst}] 0]
set root_net [[$root findITerm Y] getNet]
set ::branches {}
foreach entry $::partition_clock_pins {
  set inst_name [lindex $entry 0]
  set pin [[$block findInst $inst_name] findITerm core_clk]
  set buffer [odb::dbInst_create $block $buffer_master "${inst_name}_clock_buffer"]
  set pin_net [odb::dbNet_create $block "${inst_name}_core_clk"]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  lassign [$pin getAvgXY] - pin_x pin_y
  dict set ::branches $inst_name [dict create buffer $buffer repeaters {} x $pin_x y $pin_y \
    tap {} stages 0 stage_slow 28.0 stage_fast 16.0 slow_offset 0.0 fast_offset 0.0 placed 0]
}

proc ::partition_offsets {slow_tree fast_tree} {
  lassign [::register_means] slow_mean fast_mean
  dict for {inst_name branch} $::branches {
    set pin [get_pins $inst_name/core_clk]
    dict set ::branches $inst_name slow_offset [expr {[get_property $pin arrival_max_rise] + $slow_tree - $slow_mean}]
    dict set ::branches $inst_name fast_offset [expr {[get_property $pin arrival_min_rise] + $fast_tree - $fast_mean}]
  }
  return [list $slow_mean $fast_mean]
}

proc ::worst_offset {branch} {
  return [expr {max(abs([dict get $branch slow_offset]), abs([dict get $branch fast_offset]))}]
}

set delays 0
set last_summary {}
for {set round 0} {$round < 10} {incr round} {
  lassign [::register_means] slow_mean fast_mean
  set slow_target [expr {$slow_mean - $slow_tree}]
  set fast_target [expr {$fast_mean - $fast_tree}]
  set taps [::core_clock_taps]
  dict for {inst_name branch} $::branches {
    if {[dict get $branch placed] && [::worst_offset $branch] <= 10.0} {
      continue
    }
    set choice ""
    foreach tap $taps {
      set stages [::branch_stages [::tap_distance $tap [dict get $branch x] [dict get $branch y]]]
      set slow_guess [expr {[get_property [get_pins [lindex $tap 4]] arrival_max_rise] + $stages * [dict get $branch stage_slow]}]
      set fast_guess [expr {[get_property [get_pins [lindex $tap 4]] arrival_min_rise] + $stages * [dict get $branch stage_fast]}]
      set error [expr {max(abs($slow_guess - $slow_target), abs($fast_guess - $fast_target))}]
      if {$choice eq "" || $error < [lindex $choice 1]} {
        set choice [list $tap $error]
      }
    }
    set tap [lindex $choice 0]
    set stages [::hang $inst_name $tap [dict get $branch x] [dict get $branch y]]
    dict set ::branches $inst_name tap $tap
    dict set ::branches $inst_name stages $stages
    dict set ::branches $inst_name placed 1
  }

  estimate_parasitics -placement
  ::partition_offsets $slow_tree $fast_tree
  set worst 0.0
  set summary {}
  dict for {inst_name branch} $::branches {
    set tap [dict get $branch tap]
    set pin [get_pins $inst_name/core_clk]
    set stages [dict get $branch stages]
    dict set ::branches $inst_name stage_slow [expr {([get_property $pin arrival_max_rise]
      - [get_property [get_pins [lindex $tap 4]] arrival_max_rise]) / $stages}]
    dict set ::branches $inst_name stage_fast [expr {([get_property $pin arrival_min_rise]
      - [get_property [get_pins [lindex $tap 4]] arrival_min_rise]) / $stages}]
    lappend summary [format "%s on %s, %d stages, %+.1f ps (slow) %+.1f ps (fast)" $inst_name [lindex $tap 0] \
      $stages [dict get $branch slow_offset] [dict get $branch fast_offset]]
    set worst [expr {max($worst, [::worst_offset $branch])}]
  }
  puts "Partition clocks, round $round: [join $summary {; }]"
  if {$worst <= 10.0 || $summary eq $last_summary} {
    break
  }
  set last_summary $summary

  # A partition late on the root's output needs the top's tree later.
  set late_on_root 0
  dict for {inst_name branch} $::branches {
    set middle [expr {([dict get $branch slow_offset] + [dict get $branch fast_offset]) / 2.0}]
    if {$middle > 10.0 && [lindex [dict get $branch tap] 1] eq $root_net} {
      set late_on_root 1
    }
  }
  if {$late_on_root && $delays < 8} {
    set delay_buffer [odb::dbInst_create $block $buffer_master "partition_balance_delay_$delays"]
    lassign [$root getLocation] x y
    $delay_buffer setLocation $x $y
    $delay_buffer setPlacementStatus PLACED
    set tree_net [odb::dbNet_create $block "partition_balance_net_$delays"]
    $tree_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      set owner [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && ![string match *_clock_buffer $owner] && ![string match *_clock_repeater_* $owner]} {
        $iterm disconnect
        $iterm connect $tree_net
      }
    }
    [$delay_buffer findITerm A] connect $root_net
    [$delay_buffer findITerm Y] connect $tree_net
    incr delays
    puts "Partition clocks: delay buffer $delays put between [$root getName] and the top's tree"
    estimate_parasitics -placement
    ::partition_offsets $slow_tree $fast_tree
  }
}
# TRIM
# A buffer or a tap moves a partition by about 28 ps at SS and 15 ps at FF, so the first buffer of
# each branch then takes the size that leaves its registers nearest the top's at both corners.
::partition_offsets $slow_tree $fast_tree
set trim_masters {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
dict for {inst_name branch} $::branches {
  set first [lindex [concat [dict get $branch repeaters] [list [dict get $branch buffer]]] 0]
  set best [list [[$first getMaster] getName] [::worst_offset $branch]]
  foreach name [lrange $trim_masters 1 end] {
    $first swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    ::partition_offsets $slow_tree $fast_tree
    set worst [::worst_offset [dict get $::branches $inst_name]]
    if {$worst < [lindex $best 1]} {
      set best [list $name $worst]
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "Partition clocks: %s branch starts with %s, %.1f ps from the top's mean" $inst_name {*}$best]
}

dict for {inst_name branch} $::branches {
  puts "Post-CTS: $inst_name/core_clk on ${inst_name}_core_clk, [dict get $branch stages] buffers from [lindex [dict get $branch tap] 0]"
}
global_connect
estimate_parasitics -placement

lassign [::partition_offsets $slow_tree $fast_tree] slow_mean fast_mean
set worst 0.0
dict for {inst_name branch} $::branches {
  puts [format "Partition clocks: %s registers %+.1f ps (slow) and %+.1f ps (fast) from the top's mean\
    of %.1f and %.1f ps" $inst_name [dict get $branch slow_offset] [dict get $branch fast_offset] $slow_mean $fast_mean]
  set worst [expr {max($worst, [::worst_offset $branch])}]
}
if {$worst > $::env(PARTITION_CLOCK_LIMIT)} {
  error [format "a partition's registers are %.1f ps from the top's mean, over the %.1f ps limit" \
    $worst $::env(PARTITION_CLOCK_LIMIT)]
}

# DELAY CELLS FOR HOLD
# The platform bars every *xp* cell, the HB delay cells among them. Hold repair gets them back,
# since the tracker SRAM inputs need about 50 ps of hold at every corner.
unset_dont_use [get_lib_cells HB*xp67*]

# SRAMS, CONSTRAINTS AND REPAIR
source $::env(COMMON_POST_CTS_TCL)
