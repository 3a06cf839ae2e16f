# M8 STRAPS OVER THE PARTITIONS
# pdngen leaves the core grid's M8 out over the partitions, and with M8 stripes in the partitions'
# own grid it drops their M6 to M9 stacks. These straps are therefore drawn here, after pdngen. They
# join the M9 straps across each partition, so that a bump feeds the straps beside its own as well.
# Each lies midway between two of the partition's M6 pin pairs (5.4 um apart), clear of the stacks:
# its centre is 3.549 um above the partition's lower edge in an upright one and 0.771 um in a
# mirrored one, then every 5.4 um, VDD and VSS alternating. No signal uses M8.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set half_width [expr {round(1.0 * $micron)}]
set step [expr {round(5.4 * $micron)}]

set crossing_via ""
foreach via [$block getVias] {
  if {[string match "via8_9_1600_1600_*" [$via getName]]} {
    set crossing_via $via
    break
  }
}
if {$crossing_via eq ""} {
  error "no 1.6 x 1.6 um M8 to M9 via from pdngen to reuse"
}

set m9_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

set straps 0
set vias 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {[$inst getOrient] eq "MX" ? 0.771 : 3.549}]
  set y [expr {[$box yMin] + round($first * $micron)}]
  set index 0
  while {$y + $half_width <= [$box yMax]} {
    set name [expr {$index % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m8 [$box xMin] [expr {$y - $half_width}] [$box xMax] \
      [expr {$y + $half_width}] STRIPE
    incr straps
    foreach strap [dict get $m9_straps $name] {
      lassign $strap x_min x_max y_min y_max
      if {$x_min >= [$box xMin] && $x_max <= [$box xMax] && $y_min <= $y && $y_max >= $y} {
        odb::dbSBox_create $swire $crossing_via [expr {($x_min + $x_max) / 2}] $y STRIPE
        incr vias
      }
    }
    incr index
    incr y $step
  }
}
puts "Partition straps: $straps M8 straps and $vias M8 to M9 vias over the partitions"
