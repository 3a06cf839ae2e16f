set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# SPLIT STACK PADS
# The deck allows M6 at most 0.64 um high and M7 at most 0.64 um wide. A via stack from the spine's
# M5 straps to M8 leaves an M6 pad as high as the M8 strap (1.54 um), and a stack from a partition's
# M6 pins to M9 an M7 pad as wide as the M9 strap. Each such via is replaced by groups of at most
# four cuts on the same 0.114 um cut pitch, one cut position left empty between groups, so that the
# pads stand apart. The groups lie inside the old via.
set ::cut_pitch 114
set ::cut_size 32
set ::max_pad 640

# A via whose cuts overlap into bars (pdngen's wide power rule) cannot be cut into groups. Its
# groups copy a plain via of the partitions' pin stacks instead.
proc ::eco_template {block via} {
  set params [$via getViaParams]
  if {[$params getXCutSpacing] > 0 && [$params getYCutSpacing] > 0} {
    return $via
  }
  set prefix [lindex [split [$via getName] _] 0]
  foreach other [$block getVias] {
    if {![$other hasParams]} {
      continue
    }
    set other_params [$other getViaParams]
    if {[string match "${prefix}_*_288_*" [$other getName]] && [$other_params getXCutSpacing] > 0 \
      && [$other_params getXCutSize] == $::cut_size && [$other_params getYCutSize] == $::cut_size} {
      return $other
    }
  }
  # No plain via of that size was drawn (Rev B): the bar via gets square cuts, its M6 pad keeps
  # its length, and the M7 pad takes the enclosure of a plain via of the same cut layer.
  foreach other [$block getVias] {
    if {![$other hasParams]} {
      continue
    }
    set other_params [$other getViaParams]
    if {[string match "${prefix}_*" [$other getName]] && [$other_params getXCutSpacing] > 0 \
      && [$other_params getYCutSpacing] > 0 && [$other_params getXCutSize] == $::cut_size} {
      set name "plain_[$via getName]"
      set plain [$block findVia $name]
      if {$plain ne "NULL"} {
        return $plain
      }
      $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + ([$params getXCutSize] - $::cut_size) / 2}]
      $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + ([$params getYCutSize] - $::cut_size) / 2}]
      $params setXCutSize $::cut_size
      $params setYCutSize $::cut_size
      $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
      $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
      $params setXTopEnclosure [$other_params getXTopEnclosure]
      $params setYTopEnclosure [$other_params getYTopEnclosure]
      set plain [odb::dbVia_create $block $name]
      set rule [$via getViaGenerateRule]
      if {$rule ne "NULL"} {
        $plain setViaGenerateRule $rule
      }
      $plain setViaParams $params
      return $plain
    }
  }
  error "no plain via beside [$via getName] to copy"
}

# Groups of at most four cuts that fit the old span, as {count offset} pairs in dbu.
proc ::eco_groups {span} {
  set positions [expr {($span - $::cut_size) / $::cut_pitch + 1}]
  set best {}
  set best_cuts 0
  for {set size 4} {$size >= 1} {incr size -1} {
    set groups [expr {($positions + 1) / ($size + 1)}]
    if {$groups * $size > $best_cuts} {
      set best_cuts [expr {$groups * $size}]
      set best [list $groups $size]
    }
  }
  lassign $best groups size
  set used [expr {$groups * $size + $groups - 1}]
  set first [expr {-($used - 1) * $::cut_pitch / 2.0}]
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    set centre [expr {$first + ($group * ($size + 1) + ($size - 1) / 2.0) * $::cut_pitch}]
    lappend result [list $size [expr {round($centre)}]]
  }
  return $result
}

set ::made_vias [dict create]
proc ::eco_via {block template rows columns} {
  set name "eco_[$template getName]_${rows}x${columns}"
  if {[dict exists $::made_vias $name]} {
    return [dict get $::made_vias $name]
  }
  set params [$template getViaParams]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  set rule [$template getViaGenerateRule]
  if {$rule ne "NULL"} {
    $via setViaGenerateRule $rule
  }
  $via setViaParams $params
  dict set ::made_vias $name $via
  return $via
}

# A via drawn as rectangles, without parameters, keeps the cuts of one group, and its metal is cut
# back to them with the old enclosure.
proc ::eco_cropped_via {block via tall middle count low high} {
  set name "eco_[$via getName]_[expr {$tall ? "y" : "x"}]${middle}_$count"
  if {[dict exists $::made_vias $name]} {
    return [dict get $::made_vias $name]
  }
  set half [expr {(($count - 1) * $::cut_pitch + $::cut_size) / 2}]
  set group_low [expr {$middle - $half}]
  set group_high [expr {$middle + $half}]
  set new [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    set box_low [expr {$tall ? $y_min : $x_min}]
    set box_high [expr {$tall ? $y_max : $x_max}]
    if {[string match V* [$layer getName]]} {
      set box_middle [expr {($box_low + $box_high) / 2}]
      if {$box_middle < $group_low || $box_middle > $group_high} {
        continue
      }
      set new_low $box_low
      set new_high $box_high
    } else {
      set new_low [expr {$group_low - max(0, $low - $box_low)}]
      set new_high [expr {$group_high + max(0, $box_high - $high)}]
    }
    if {$tall} {
      odb::dbBox_create $new $layer $x_min $new_low $x_max $new_high
    } else {
      odb::dbBox_create $new $layer $new_low $y_min $new_high $y_max
    }
  }
  dict set ::made_vias $name $new
  return $new
}

proc ::eco_layer_box {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return $box
    }
  }
  return ""
}

set cut_layers {V5 V6 V7}
set split 0
set m6 [$tech findLayer M6]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set replaced {}
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set cut_layer ""
      foreach box [$via getBoxes] {
        if {[string match V* [[$box getTechLayer] getName]]} {
          set cut_layer [[$box getTechLayer] getName]
        }
      }
      if {$cut_layer ni $cut_layers} {
        continue
      }
      set m6_box [::eco_layer_box $via M6]
      set m7_box [::eco_layer_box $via M7]
      set tall [expr {$m6_box ne "" && [$m6_box getDY] > $::max_pad}]
      set wide [expr {$m7_box ne "" && [$m7_box getDX] > $::max_pad}]
      if {!$tall && !$wide} {
        continue
      }
      lassign [$wire getViaXY] x y
      set low ""
      set high ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne $cut_layer} {
          continue
        }
        set box_low [expr {$tall ? [$box yMin] : [$box xMin]}]
        set box_high [expr {$tall ? [$box yMax] : [$box xMax]}]
        if {$low eq "" || $box_low < $low} {
          set low $box_low
        }
        if {$high eq "" || $box_high > $high} {
          set high $box_high
        }
      }
      lappend replaced [list $wire $via $x $y $tall $low $high]
    }
    foreach entry $replaced {
      lassign $entry wire via x y tall low high
      set shape [$wire getWireShapeType]
      set centre [expr {($low + $high) / 2}]
      odb::dbSBox_destroy $wire
      foreach group [::eco_groups [expr {$high - $low}]] {
        lassign $group count offset
        if {![$via hasParams]} {
          set new [::eco_cropped_via $block $via $tall [expr {$centre + $offset}] $count $low $high]
          odb::dbSBox_create $swire $new $x $y $shape
          continue
        }
        set params [$via getViaParams]
        set template [::eco_template $block $via]
        if {$tall} {
          set new [::eco_via $block $template $count [$params getNumCutCols]]
          odb::dbSBox_create $swire $new $x [expr {$y + $centre + $offset}] $shape
        } else {
          set new [::eco_via $block $template [$params getNumCutRows] $count]
          odb::dbSBox_create $swire $new [expr {$x + $centre + $offset}] $y $shape
        }
      }
      incr split
    }
  }
}

# The M6 patches that pdngen drew over the spine's stacks follow the split.
set patches 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set tall_patches {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire getDY] > $::max_pad && [$wire getDX] < $::max_pad} {
        lappend tall_patches $wire
      }
    }
    foreach wire $tall_patches {
      set x_min [$wire xMin]
      set x_max [$wire xMax]
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      set span [$wire getDY]
      set shape [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      foreach group [::eco_groups [expr {$span - 22}]] {
        lassign $group count offset
        set half [expr {(($count - 1) * $::cut_pitch + $::cut_size) / 2 + 11}]
        odb::dbSBox_create $swire $m6 $x_min [expr {$centre + $offset - $half}] $x_max \
          [expr {$centre + $offset + $half}] $shape
      }
      incr patches
    }
  }
}
puts "Grid mesh: $split stack vias and $patches M6 patches split into groups of at most four cuts"

# WIDER MESH
# The assumed bumps feed the M9 straps, and static drop at the top was mostly in the M8 and M9
# mesh (signoff_top_1). Neither layer carries signals, so every M8 strap of the spine and every M9
# strap grows from 1.6 to 2.0 um, the deck's widest, and a second pair of each runs midway between
# the pairs, so that VDD and VSS alternate every 3.072 um with 1.072 um between them (the deck asks
# 1.0 um beside wide metal). The added straps get no stacks, so M7 over the partitions stays free.
set strap_width [expr {round(2.0 * $micron)}]
set ::strap_space [expr {round(1.0 * $micron)}]
set shift [expr {round(6.144 * $micron)}]
# A strap must lie inside the core across its length, where the other layer's straps reach it.
set core [$block getCoreArea]

proc ::eco_via_boxes {wire} {
  lassign [$wire getViaXY] x y
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc ::eco_shapes {block layer} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          foreach box [::eco_via_boxes $wire] {
            lassign $box box_layer x_min y_min x_max y_max
            if {$box_layer eq $layer} {
              lappend shapes [list $net_name $x_min $y_min $x_max $y_max via]
            }
          }
        } elseif {[[$wire getTechLayer] getName] eq $layer} {
          lappend shapes [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
        }
      }
    }
  }
  return $shapes
}

# A new shape must keep the wide-metal space from every shape on its layer, but may overlap
# shapes of its own net. The strap that it replaces is left out.
proc ::eco_clear {shapes net box skip} {
  lassign $box x_min y_min x_max y_max
  foreach shape $shapes {
    lassign $shape shape_net a_min b_min a_max b_max wire
    if {$wire eq $skip} {
      continue
    }
    if {$shape_net eq $net && $a_min <= $x_max && $a_max >= $x_min && $b_min <= $y_max && $b_max >= $y_min} {
      continue
    }
    if {$a_min < $x_max + $::strap_space && $a_max > $x_min - $::strap_space && \
      $b_min < $y_max + $::strap_space && $b_max > $y_min - $::strap_space} {
      return 0
    }
  }
  return 1
}

# Straps on LAYER running along AXIS (x for M8, y for M9) that are long, so partition straps
# and stack pads stay as they are.
proc ::eco_long_straps {shapes length} {
  set straps {}
  foreach shape $shapes {
    lassign $shape net x_min y_min x_max y_max wire
    if {$wire ne "via" && max($x_max - $x_min, $y_max - $y_min) >= $length} {
      lappend straps $shape
    }
  }
  return $straps
}

set straps_added 0
set straps_widened 0
foreach {layer_name vertical} {M9 1 M8 0} {
  set layer [$tech findLayer $layer_name]
  set shapes [::eco_shapes $block $layer_name]
  set long [::eco_long_straps $shapes [expr {200 * $micron}]]
  set planned {}
  foreach strap $long {
    lassign $strap net x_min y_min x_max y_max wire
    if {$vertical} {
      set centre [expr {($x_min + $x_max) / 2}]
      set wide [list [expr {$centre - $strap_width / 2}] $y_min [expr {$centre + $strap_width / 2}] $y_max]
      set added [list [expr {$centre + $shift - $strap_width / 2}] $y_min [expr {$centre + $shift + $strap_width / 2}] $y_max]
    } else {
      set centre [expr {($y_min + $y_max) / 2}]
      set wide [list $x_min [expr {$centre - $strap_width / 2}] $x_max [expr {$centre + $strap_width / 2}]]
      set added [list $x_min [expr {$centre + $shift - $strap_width / 2}] $x_max [expr {$centre + $shift + $strap_width / 2}]]
    }
    lappend planned [list widen $net $wide $wire] [list add $net $added ""]
  }
  foreach plan $planned {
    lassign $plan kind net box wire
    lassign $box x_min y_min x_max y_max
    if {$vertical ? ($x_min < [$core xMin] || $x_max > [$core xMax]) : ($y_min < [$core yMin] || $y_max > [$core yMax])} {
      continue
    }
    if {![::eco_clear $shapes $net $box $wire]} {
      continue
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set strap [odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max STRIPE]
    if {$kind eq "widen"} {
      set index [lsearch -index 5 -exact $shapes $wire]
      set shapes [lreplace $shapes $index $index]
      odb::dbSBox_destroy $wire
      incr straps_widened
    } else {
      incr straps_added
    }
    lappend shapes [list $net $x_min $y_min $x_max $y_max $strap]
  }
}
puts "Grid mesh: $straps_widened straps widened to 2.0 um and $straps_added added on M8 and M9"

# M8 TO M9 VIAS
# Each crossing of an M8 and an M9 strap of one net gets the 1.6 um via that pdngen used, unless
# a via already stands there.
set crossing_via ""
foreach via [$block getVias] {
  if {[string match "via8_9_1600_1600_*" [$via getName]]} {
    set crossing_via $via
  }
}
if {$crossing_via eq ""} {
  error "no 1.6 x 1.6 um M8 to M9 via to reuse"
}
set half_via [expr {round(0.8 * $micron)}]
set crossings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8 {}
  set m9 {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lassign [$wire getViaXY] x y
        foreach box [::eco_via_boxes $wire] {
          if {[lindex $box 0] eq "V8"} {
            lappend vias [list $x $y]
            break
          }
        }
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      switch [[$wire getTechLayer] getName] {
        M8 { if {[$wire getDY] >= 2 * $half_via} { lappend m8 $box } }
        M9 { if {[$wire getDX] >= 2 * $half_via} { lappend m9 $box } }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach vertical $m9 {
    lassign $vertical v_x_min v_y_min v_x_max v_y_max
    set x [expr {($v_x_min + $v_x_max) / 2}]
    foreach horizontal $m8 {
      lassign $horizontal h_x_min h_y_min h_x_max h_y_max
      set y [expr {($h_y_min + $h_y_max) / 2}]
      if {$x - $half_via < $h_x_min || $x + $half_via > $h_x_max || $y - $half_via < $v_y_min || $y + $half_via > $v_y_max} {
        continue
      }
      set present 0
      foreach via $vias {
        lassign $via via_x via_y
        if {abs($via_x - $x) < 2 * $half_via && abs($via_y - $y) < 2 * $half_via} {
          set present 1
          break
        }
      }
      if {!$present} {
        odb::dbSBox_create $swire $crossing_via $x $y STRIPE
        lappend vias [list $x $y]
        incr crossings
      }
    }
  }
}
puts "Grid mesh: $crossings M8 to M9 vias added"
