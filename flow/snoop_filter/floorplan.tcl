set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# PARTITIONS
# Slice k stands in column k mod 2 (west, east) and row k div 2 (south, north). The four are
# alike, since every slice takes an equal share of the hashed traffic.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} {
    continue
  }
  if {![regexp {u_slice(\d+)} [$inst getName] -> number]} {
    error "no slice number in the partition instance [$inst getName]"
  }
  dict set slices $number $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
  error "expected partitions u_slice0 to u_slice3, found [lsort [dict keys $slices]]"
}

# The outline comes from the slice LEF. Margins of 4 um stand at every die edge and the channel
# between the two partitions of a row is 8 um, so the spine takes the rest of the height. The
# west edges are put on the M5 track pitch, so that the partitions' M5 pins meet the top's tracks.
set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set margin [expr {round(4.0 * $micron)}]
set channel [expr {round(8.0 * $micron)}]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
set column_x [list \
  [expr {round(double([$die xMin] + $margin) / $m5_pitch) * $m5_pitch}] \
  [expr {round(double([$die xMin] + $margin + $slice_width + $channel) / $m5_pitch) * $m5_pitch}]]
set row_y [list [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin - $slice_height}]]

# The slice master has its pins on the bottom edge. The north row is placed R0 and the south
# row mirrored (MX), so every partition's pin edge faces the spine.
set row_orientation {MX R0}
dict for {number inst} $slices {
  set column [expr {$number % 2}]
  set row [expr {$number / 2}]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -orientation [lindex $row_orientation $row]
  $inst setPlacementStatus FIRM
}

set spine_bottom [expr {[lindex $row_y 0] + $slice_height}]
set spine_top [lindex $row_y 1]

# TRACKER SRAMS
# The two SRAMs stand side by side, centred in the spine's height, 178 um from the die's west edge,
# where fewer nets cross the spine than at its west end. The pair and its halo fill the 44 um
# between the north and south update pin groups centred at 164 and 228 um, so those ports' registers
# stand under their pins (run top_grt_3). They block M1 to M4, so over them M6 alone carries the
# spine's east-west wires. The west one is mirrored
# (MY), so both pin edges (the master's left edge) face the 16 um channel between them, where the
# tracker's SRAM registers go. The bottoms are on the M4 pitch, so the SRAM pins meet the top's M4 tracks.
set trackers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend trackers $inst
  }
}
if {[llength $trackers] != 2} {
  error "expected two fakeregfile_64x64 tracker SRAMs, found [llength $trackers]"
}
set trackers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trackers]

set sram_master [[lindex $trackers 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_west [expr {round(178.0 * $micron)}]
set sram_channel [expr {round(16.0 * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
if {$spine_top - $spine_bottom < $sram_height + 2 * $halo_y} {
  error "the spine ([expr {($spine_top - $spine_bottom) / double($micron)}] um) is too low for the tracker SRAMs"
}
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set sram_y [expr {round(($spine_bottom + $spine_top - $sram_height) / 2.0 / $m4_pitch) * $m4_pitch}]
set sram_x [list $sram_west [expr {$sram_west + $sram_width + $sram_channel}]]
set sram_orientation {MY R0}

foreach inst $trackers x $sram_x orientation $sram_orientation {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($sram_y) / $micron}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SCAN FLOPS
# The partitions' own flops are already scan flops, so the swap touches the top's alone.
source $::env(SCAN_SWAP_TCL)
