# Usage: BUMP_DB=top.odb openroad -exit -no_splash scripts/bump_sources.tcl
# Prints the [power] sources of signoff/snoop_filter.common.toml.

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMP ARRAY
# Flip-chip bumps on a 40 um grid from (20, 20) um, VDD and VSS alternating in both directions.
# Each bump's pad covers 16 um square, so every M9 strap of its rail under the pad is fed at five
# points along the pad's height.
set pitch 40.0
set pad 16.0
set bumps {VDD {} VSS {}}
for {set column 0} {20.0 + $column * $pitch < [$die xMax] / double($micron)} {incr column} {
  for {set row 0} {20.0 + $row * $pitch < [$die yMax] / double($micron)} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {20.0 + $column * $pitch}] [expr {20.0 + $row * $pitch}]]
  }
}

# STRAPS
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    error "no M9 straps on $name"
  }
}

# FEED POINTS
puts "# Written by scripts/bump_sources.tcl from $::env(BUMP_DB)"
puts "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach bump [dict get $bumps $name] {
    lassign $bump bump_x bump_y
    foreach strap [dict get $straps $name] {
      lassign $strap x_min x_max y_min y_max
      set centre [expr {($x_min + $x_max) / 2.0 / $micron}]
      if {abs($centre - $bump_x) > $pad / 2} {
        continue
      }
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        set y [expr {$bump_y + $offset}]
        if {$y * $micron >= $y_min && $y * $micron <= $y_max} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no feed points on $name"
  }
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
