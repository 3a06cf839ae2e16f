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
      continue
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
    lappend made $name
    utl::info FLW 60 "Leaf split: [$inst getName] ($master, [llength $loads] loads) gives [llength $half] loads to $name."
  }
  return $made
}
