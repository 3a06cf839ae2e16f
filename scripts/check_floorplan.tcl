set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(SLICE_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# DATABASES
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(SLICE_FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(SLICE_PLACED)
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# STARTING UTILIZATION
# Standard cells, taps and SRAMs over the core, read after the scan swap and tap insertion. The
# limit is 51% for Rev A and 56% for the narrower Rev B (SLICE_UTILIZATION_LIMIT).
set limit $::env(SLICE_UTILIZATION_LIMIT)
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * [$floorplan_core dy])}]
verdict utilization [expr {$utilization <= $limit}] \
  [format "starting utilization %.2f%% (limit %.1f%%)" $utilization $limit]

# SRAM PLACEMENT
# Agents 0-3 form the top-left group and 4-7 the top-right one. Each group has two columns of two
# SRAMs, flush with the core's top and outer edges, with every pin edge on the 16 um channel and
# the lower SRAM of a column 1.056 um below the upper one.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {table\D*(\d+)} [$inst getName] -> agent]} {
    dict set tables $agent $inst
  }
}
verdict sram_count [expr {[lsort -integer [dict keys $tables]] eq {0 1 2 3 4 5 6 7}}] \
  "agent tables found: [lsort -integer [dict keys $tables]]"

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set channel [expr {16 * $micron}]
set row_gap [expr {round(1.056 * $micron)}]
dict for {agent inst} $tables {
  set box [$inst getBBox]
  set group [expr {$agent / 4}]
  set column [expr {($agent % 4) / 2}]
  set row [expr {$agent % 2}]
  set problems {}

  set pin_edges {}
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_edges [expr {[$pin xMin] <= [$box xMin] ? "left" : ([$pin xMax] >= [$box xMax] ? "right" : "inside")}]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
  set pin_edge [lsort -unique $pin_edges]
  set facing [expr {$column == 0 ? "right" : "left"}]
  if {$pin_edge ne $facing} {
    lappend problems "pin edge $pin_edge, channel on the $facing"
  }
  if {$off_track} {
    lappend problems "$off_track pins off the M4 tracks"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }

  set expected_top [expr {[$core yMax] - $row * ([$box getDY] + $row_gap)}]
  if {[$box yMax] != $expected_top} {
    lappend problems "top at [$box yMax], expected $expected_top"
  }
  set group_width [expr {2 * [$box getDX] + $channel}]
  set group_left [expr {$group == 0 ? [$core xMin] : [$core xMax] - $group_width}]
  set expected_left [expr {$group_left + $column * ([$box getDX] + $channel)}]
  if {[$box xMin] != $expected_left} {
    lappend problems "left edge at [$box xMin], expected $expected_left"
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "no keep-out"
  } else {
    set keepout_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
    set keepout_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
    if {[$halo xMin] < $keepout_x || [$halo xMax] < $keepout_x
        || [$halo yMin] < $keepout_y || [$halo yMax] < $keepout_y} {
      lappend problems "keep-out [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax] below the setting"
    }
  }
  verdict "sram_agent_$agent" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[$inst getOrient] at [$box xMin] [$box yMin], pins facing the channel"}]
}

# KEEP-OUTS
# No standard cell may lie in an SRAM or its keep-out.
set intruders {}
dict for {agent inst} $tables {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ne "CORE"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders [$cell getName]
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  "[llength $intruders] standard cells inside SRAM keep-outs [lrange $intruders 0 4]"

# SIGNAL PINS
# Every signal pin lies on the bottom edge, which faces the spine, on M5.
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M5" || [$shape yMin] != [$die yMin]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced [$bterm getName]
  }
}
verdict signal_pins [expr {![llength $misplaced]}] \
  "$pins signal pins, [llength $misplaced] not on M5 at the bottom edge [lrange $misplaced 0 4]"

# ROUTING LAYERS
# Signals route on M1 to M6, and nothing of the partition (pins, grid) reaches above M6.
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
verdict routing_layers [expr {$top_layer eq "M6" && ![llength $above]}] \
  "MAX_ROUTING_LAYER $top_layer, [llength [lsort -unique $above]] nets or pins above it"

# SUPPLIES
# Every supply pin of every cell and SRAM sits on a power or ground net.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off their nets [lrange $unconnected 0 4]"

# SCAN CHAINS
# Each chain is traced from scan_in[k] to scan_out[k] through buffers and inverters, and must
# pass every scan flop once. Inverters on the way count into the chain's inversions.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] {}
  }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set traced {}
set lengths {}
set parities {}
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sequence {}
  set inversions 0
  while {1} {
    set frontier [list [list $net 0]]
    set reached {}
    set at_output 0
    while {[llength $frontier]} {
      set frontier [lassign $frontier item]
      lassign $item current inverted
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set at_output 1
          incr inversions $inverted
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend reached [list $load $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend frontier [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
          }
        }
      }
    }
    if {[llength $reached] > 1} {
      lappend problems "chain $chain forks after [llength $sequence] flops"
      break
    }
    if {![llength $reached]} {
      if {!$at_output} {
        lappend problems "chain $chain ends after [llength $sequence] flops without reaching scan_out\[$chain\]"
      }
      break
    }
    lassign [lindex $reached 0] flop inverted
    if {[dict exists $traced [$flop getName]]} {
      lappend problems "[$flop getName] is on two chains or a loop"
      break
    }
    dict set traced [$flop getName] $chain
    lappend sequence [string map {\\ ""} [$flop getName]]
    incr inversions [expr {$inverted + 1}]
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths [llength $sequence]
  lappend parities [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
  dict set order $chain $sequence
}
set missing [expr {[dict size $flops] - [dict size $traced]}]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict scan_chains [expr {$chains == 4 && ![llength $problems] && $missing == 0 && $balanced}] \
  "$chains chains of $lengths flops ($parities), [dict size $flops] flops, $missing off every chain [join $problems {; }]"

# The recorded order is what the scan shift simulation reads, so it must match the netlist.
set recorded {}
set report [open $::env(SLICE_SCAN_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\d+)\s+\d+\s+(\S+)} $line -> chain name]} {
    dict lappend recorded $chain $name
  }
}
close $report
set matching 1
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne [dict get $order $chain]} {
    set matching 0
  }
}
verdict scan_report $matching "chain order in $::env(SLICE_SCAN_REPORT) against the netlist"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
