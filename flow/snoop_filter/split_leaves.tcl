# LEAF SPLITTING
# Meant for the global routing stage ahead of the slew sizing, with an incremental global route
# (runs/top_slew.rst). A first draft moved loads by pin name through the timer's connect_pin and left
# two buffers without an input connection in a probe; the connections are now made on the database,
# and each new net's pin count is checked. The caller runs global_connect for the new cells' supplies.
# A buffer or inverter that drives more than MAX_LOADS cell pins gets a clone of the same cell, fed
# from the same input net, which takes the half of the loads on one side of the median of the loads'
# longer spread. No level is added. Returns the names of the new instances.
proc ::split_leaves {max_loads} {
  set block [ord::get_db_block]
  set made {}
  set nets [$block getNets]
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $max_loads} { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [$inst isFixed]} { continue }
    if {[sta::is_clock [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]]} { continue }
    lassign [::split_driver $inst $driver $loads] name moved
    if {$name eq ""} { continue }
    lappend made $name
    utl::info FLW 60 "Leaf split: [$inst getName] ($master, [llength $loads] loads) gives $moved loads to $name."
  }
  return $made
}

# CLOCK LEAF SPLITTING
# A clock leaf net whose worst register clock pin reads more than LIMIT ps of slew on the timer's
# present estimate gets the same split: a clone of its buffer or inverter at the same level, fed
# from the same net, takes half of its loads. The nets and their slews are read first, and the edits
# made after. Returns the names of the new instances.
proc ::split_clock_leaves {limit} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  set chosen {}
  dict for {net slew} $worst {
    if {$slew <= $limit || [llength [$net getBTerms]] > 0} { continue }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} { continue }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      utl::warn FLW 73 "Clock leaf split: [$net getName] ([format %.1f $slew] ps) is driven by\
        [$inst getName] ([[$inst getMaster] getName]), left as it is."
      continue
    }
    lappend chosen [list $net $driver $loads $slew]
  }
  set made {}
  foreach entry $chosen {
    lassign $entry net driver loads slew
    set inst [$driver getInst]
    set type [$net getSigType]
    lassign [::split_driver $inst $driver $loads] name moved
    if {$name eq ""} { continue }
    [[ord::get_db_block] findNet ${name}_net] setSigType $type
    lappend made $name
    utl::info FLW 72 "Clock leaf split: [$inst getName] ([[$inst getMaster] getName], [llength $loads] loads,\
      [format %.1f $slew] ps) gives $moved loads to $name."
  }
  return $made
}

# The split itself: a clone of the driver's cell, fed from the driver's input net, takes the half of
# LOADS on one side of the median of their longer spread, on a new net NAME_net, and is placed at
# their centre (legalised by the caller). Returns the clone's name and the number of loads moved, or
# an empty name where the driver's input is not connected.
proc ::split_driver {inst driver loads} {
  set block [ord::get_db_block]
  set master [[$inst getMaster] getName]
  # Split by the longer spread of the loads.
  set xs {}; set ys {}
  foreach iterm $loads { lassign [$iterm getAvgXY] ok x y; lappend xs $x; lappend ys $y }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads x $xs y $ys { lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm $x $y] }
  set keyed [lsort -real -index 0 $keyed]
  set half [lrange $keyed [expr {[llength $keyed] / 2}] end]
  # The clone, its input on the driver's input net.
  set input ""
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    utl::warn FLW 61 "Leaf split: [$inst getName] has no connected input, left as it is."
    return [list "" 0]
  }
  set in_net [$input getNet]
  # A driver split again (a later pass) gets a numbered clone name.
  set name "split_[$inst getName]"
  for {set k 2} {[$block findInst $name] ne "NULL"} {incr k} {
    set name "split${k}_[$inst getName]"
  }
  set lib_master [[ord::get_db] findMaster $master]
  set clone [odb::dbInst_create $block $lib_master $name]
  if {$clone eq "NULL"} {
    utl::error FLW 62 "Leaf split: $name was not made."
  }
  set clone_net [odb::dbNet_create $block "${name}_net"]
  [$clone findITerm [[$input getMTerm] getName]] connect $in_net
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  set sx 0; set sy 0
  foreach item $half {
    lassign $item key iterm x y
    $iterm disconnect
    $iterm connect $clone_net
    incr sx $x; incr sy $y
  }
  if {[llength [$clone_net getITerms]] != [llength $half] + 1} {
    utl::error FLW 63 "Leaf split: ${name}_net holds [llength [$clone_net getITerms]] pins, not [expr {[llength $half] + 1}]."
  }
  $clone setLocation [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]
  $clone setPlacementStatus PLACED
  return [list $name [llength $half]]
}
