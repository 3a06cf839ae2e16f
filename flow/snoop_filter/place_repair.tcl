# INPUT BUFFERS OF THE NORTH AND SOUTH PINS AT THE SPINE'S EDGE
# Each north or south pin reaches the spine across a partition row on M7, and the constraints drive
# it with a BUFx4 from outside. The placer puts the pin's input buffer near its loads: in top_route_4
# about 17 um past the partition's edge, in the narrower spine of top_revb_2 25 to 80 um past it, and
# sign-off then read 50 of those buffers' inputs over the 0.32 ns slew limit (up to 0.42 ns,
# signoff_top_revb_1; runs/top_slew.rst). The buffer belongs at the end of the crossing: it is moved
# to the spine's edge, under its pin's column, ahead of the setup repair, and is legalised from
# there. The long wire beyond it is then driven by the buffer, which the repairs size.
# The port's net is then held (dont_touch), so that the buffer stays its only load. On top_route_9
# the hold repair put a hold buffer on such a net, ahead of the input buffer, at the end of the
# 156 um wire of upd2_data[21], and sign-off read 0.321 ns at its input (signoff_top_10); with the
# net held, hold buffers go behind the input buffer.
# The wire's end also sees the buffer's own input: repair_design had made some of these buffers
# BUFx12f and BUFx16f, and on top_route_10 sign-off's extraction read 0.341 ns at the input of one
# (wire7780/A, upd4_data[6]) where the BUFx2 buffers of such wires read up to 0.306 ns. Each held
# buffer is therefore a BUFx2 of its threshold flavour, and is held too; the repairs buffer its
# output net where needed.
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} { continue }
  set box [$inst getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set held 0
set resized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set on_m7 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} { set on_m7 1 }
    }
  }
  set loads [$net getITerms]
  if {!$on_m7 || [llength $loads] != 1} { continue }
  set buffer [[lindex $loads 0] getInst]
  if {![[$buffer getMaster] isCoreAutoPlaceable] || [$buffer isFixed]
      || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> flavour
  set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  if {[$buffer getMaster] ne $small} {
    $buffer swapMaster $small
    incr resized
  }
  lassign [$bterm getFirstPinLocation] found x y
  set height [[$buffer getMaster] getHeight]
  set width [[$buffer getMaster] getWidth]
  if {$y > ([$die yMin] + [$die yMax]) / 2} {
    set y_new [expr {$spine_top - $height}]
  } else {
    set y_new $spine_bottom
  }
  $buffer setLocation [expr {max([$die xMin], $x - $width / 2)}] $y_new
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  incr held
}
utl::info FLW 66 "Input buffers of $held north and south pins moved to the spine's edge and held with their port nets, $resized of them made BUFx2."
detailed_placement

# SETUP REPAIR
# The stock flow repairs timing only after the clock tree. Setup is repaired here already, on the
# placed design with ideal clocks, so that placement is judged with its sizing done. Hold waits for
# the tree, since the partitions' clock insertion is not yet balanced.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_wns
report_tns
