# Static drop at the top with each partition's current spread over its area.
#
# openroad -exit scripts/check_ir_spread.tcl, with CHECK_DB (routed top), CHECK_POWER (the top's
# sign-off power per instance, power/instances.tsv), CHECK_SLICE_REPORT (the partition's sign-off
# report.json, for its power), CHECK_CONFIG (the top's sign-off configuration, for the feed points),
# CHECK_LIMITS (the top's limits, for ir_drop_pct), CHECK_NET (VDD or VSS), CHECK_MODEL (point or
# spread), CHECK_TILES (tiles along each side of a partition), CHECK_POWER_MAP (spread only) and
# CHECK_OUT (a file stem).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "IR spread check: $name is not set"
  }
  return $::env($name)
}

proc read_file {path what} {
  if {![file isfile $path]} {
    error "IR spread check: $what not found: '$path'"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set net_name [setting CHECK_NET]
set model [setting CHECK_MODEL]
set tiles [setting CHECK_TILES]
set out [setting CHECK_OUT]
if {$model ni {point spread}} {
  error "IR spread check: CHECK_MODEL is point or spread, not '$model'"
}
file mkdir [file dirname $out]

# INPUTS
read_file [setting CHECK_DB] "routed top"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file [setting CHECK_SLICE_REPORT] "partition report"] -> slice_mw]} {
  error "IR spread check: no power_mw in $::env(CHECK_SLICE_REPORT)"
}
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_file [setting CHECK_LIMITS] "limits"] -> limit_pct]} {
  error "IR spread check: no ir_drop_pct in $::env(CHECK_LIMITS)"
}
set config [read_file [setting CHECK_CONFIG] "sign-off configuration"]
if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $config -> source_list]} {
  error "IR spread check: no sources.$net_name in $::env(CHECK_CONFIG)"
}
set sources [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $source_list]
if {[llength $sources] == 0} {
  error "IR spread check: sources.$net_name lists no feed point"
}

# RESISTANCES
# The platform gives each layer's resistance per um of a wire of its least width, and each cut's
# in kOhm. The solver takes ohms per square and per cut. M8 and M9 take the values that the flow's
# grid sets (flow/snoop_filter/pdn.tcl).
set layer_rc [read_file $::env(PLATFORM_DIR)/setRC.tcl "platform RC"]
append layer_rc "\nset_layer_rc -layer M8 -resistance 8.4e-3\nset_layer_rc -layer M9 -resistance 8.9e-3\n"
set set_layers 0
foreach {- kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance ([0-9.eE+-]+)} $layer_rc] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "IR spread check: layer $name of the platform's RC is not in the technology"
  }
  if {$kind eq "layer"} {
    $layer setResistance [expr {1000.0 * $kohms * [$layer getWidth] / double($micron)}]
  } else {
    $layer setResistance [expr {1000.0 * $kohms}]
  }
  incr set_layers
}
if {$set_layers < 17} {
  error "IR spread check: only $set_layers layer resistances read from the platform"
}

# SUPPLIES
set volts 0.7
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# PARTITION TILES
# Each partition is cut into CHECK_TILES x CHECK_TILES tiles, each with the partition's supply pins
# that lie in it and the share of its power that its own placement puts there (CHECK_POWER_MAP,
# from scripts/partition_power_map.py), so that its current enters the top's grid where it is
# drawn. The partition's own grid, which also carries current between tiles, is left out, so the
# reading errs high. The point model keeps the partition whole, as one load, which is how the solver takes a
# hardened block: its whole current at one node.
proc pin_boxes {inst mterm_name} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $mterm_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      set x1 [expr {[$box xMin] + [$geometry xMin]}]
      set x2 [expr {[$box xMin] + [$geometry xMax]}]
      switch [$inst getOrient] {
        R0 {
          set y1 [expr {[$box yMin] + [$geometry yMin]}]
          set y2 [expr {[$box yMin] + [$geometry yMax]}]
        }
        MX {
          set y1 [expr {[$box yMin] + $height - [$geometry yMax]}]
          set y2 [expr {[$box yMin] + $height - [$geometry yMin]}]
        }
        default {
          error "IR spread check: [$inst getName] has orientation [$inst getOrient]"
        }
      }
      lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

set loads {}
set tiled [lmap inst [$block getInsts] {
  if {![string match *_tile_* [[$inst getMaster] getName]]} continue
  set inst
}]
if {[llength $tiled] > 0} {
  set loads [read_file $out.loads "tile loads"]
}

# Share of the partition's power in each tile, in the partition's own frame.
set shares [dict create]
if {$model eq "spread"} {
  foreach line [split [read_file [setting CHECK_POWER_MAP] "partition power map"] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[scan $line "%d %d %f" column row share] != 3} {
      error "IR spread check: unreadable power map line '$line'"
    }
    dict set shares $column,$row $share
  }
  if {[dict size $shares] != $tiles * $tiles} {
    error "IR spread check: the power map has [dict size $shares] tiles, expected [expr {$tiles * $tiles}]"
  }
}
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} continue
  set inst
}]
if {[llength $partitions] + [llength $tiled] / ($tiles * $tiles) != 4} {
  error "IR spread check: [llength $partitions] partitions and [llength $tiled] tiles found, expected 4 partitions"
}
foreach inst $partitions {
  set name [$inst getName]
  if {$model eq "point"} {
    lappend loads $name [expr {$slice_mw / 1000.0}]
    continue
  }
  set box [$inst getBBox]
  set lib [[$inst getMaster] getLib]
  set pins [dict create VDD [pin_boxes $inst VDD] VSS [pin_boxes $inst VSS]]

  set tile_w [expr {[$box getDX] / $tiles}]
  set tile_h [expr {[$box getDY] / $tiles}]
  set pin_count 0
  for {set column 0} {$column < $tiles} {incr column} {
    for {set row 0} {$row < $tiles} {incr row} {
      set x0 [expr {[$box xMin] + $column * $tile_w}]
      set y0 [expr {[$box yMin] + $row * $tile_h}]
      set tile_name "${name}_tile_${column}_$row"
      set master [odb::dbMaster_create $lib $tile_name]
      $master setType BLOCK
      $master setWidth $tile_w
      $master setHeight $tile_h
      foreach supply {VDD VSS} {
        set mterm [odb::dbMTerm_create $master $supply INOUT [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]]
        set mpin [odb::dbMPin_create $mterm]
        foreach pin [dict get $pins $supply] {
          lassign $pin layer x1 y1 x2 y2
          set x1 [expr {max($x1, $x0)}]
          set x2 [expr {min($x2, $x0 + $tile_w)}]
          set y1 [expr {max($y1, $y0)}]
          set y2 [expr {min($y2, $y0 + $tile_h)}]
          if {$x2 > $x1 && $y2 > $y1} {
            odb::dbBox_create $mpin $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]
            incr pin_count
          }
        }
      }
      $master setFrozen
      set tile [odb::dbInst_create $block $master $tile_name]
      $tile setLocation $x0 $y0
      $tile setPlacementStatus FIRM
      [$tile findITerm VDD] connect [$block findNet VDD]
      [$tile findITerm VSS] connect [$block findNet VSS]
      set own_row [expr {[$inst getOrient] eq "MX" ? $tiles - 1 - $row : $row}]
      lappend loads $tile_name [expr {$slice_mw / 1000.0 * [dict get $shares $column,$own_row]}]
    }
  }
  if {$pin_count == 0} {
    error "IR spread check: $name has no supply pin shapes"
  }
  odb::dbInst_destroy $inst
}

# The timer keeps the partitions it has seen, so the tiled top is solved in a fresh session.
if {$model eq "spread" && [llength $partitions] > 0} {
  set channel [open $out.loads w]
  puts $channel $loads
  close $channel
  write_db $out.tiles.odb
  set ::env(CHECK_DB) $out.tiles.odb
  set status [catch {exec openroad -exit -no_splash -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} result options]
  if {$status == 0} {
    exit 0
  }
  set code [lindex [dict get $options -errorcode] end]
  exit [expr {[string is integer -strict $code] && $code == 2 ? 2 : 1}]
}

# POWER PER INSTANCE
# The list names instances without the database's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set power_text [read_file [setting CHECK_POWER] "power per instance"]
set counted 0
foreach line [lrange [split $power_text "\n"] 1 end] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "IR spread check: unreadable power line '$line'"
  }
  lassign $fields name cell - - - watts
  if {$cell eq "filter_slice"} {
    continue
  }
  if {![dict exists $instances $name]} {
    error "IR spread check: $name of the power list is not in the database"
  }
  set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
  incr counted
}
foreach {name watts} $loads {
  set_pdnsim_inst_power -inst $name -power $watts
}
puts "IR spread check: $counted cells from the power list, [llength $partitions] partitions at $slice_mw mW each, model $model"

# FEED POINTS
# The net's own pins become plain wires, and each feed point becomes a pin: a 2 um square on the
# strap under it.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_spread_source]
}
set pin [odb::dbBPin_create $port]
foreach {- layer x y} $sources {
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $micron}] [expr {$y - $micron}] \
    [expr {$x + $micron}] [expr {$y + $micron}]
}
$pin setPlacementStatus FIRM

# ANALYSIS
analyze_power_grid -net $net_name -voltage_file $out.voltage.csv
set worst ""
set worst_place ""
foreach line [lrange [split [read_file $out.voltage.csv "voltage file"] "\n"] 1 end] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line ,] inst terminal layer x y voltage
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  if {$worst eq "" || $drop > $worst} {
    set worst $drop
    set worst_place "$inst $x $y"
  }
}
if {$worst eq ""} {
  error "IR spread check: the voltage file lists no terminal"
}
set pct [expr {100.0 * $worst / $volts}]
set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "IR spread check %s %s (%s): worst drop %.2f mV, %.2f%% of %.2f V at %s, limit %.2f%%" \
  $verdict $net_name $model [expr {1000 * $worst}] $pct $volts $worst_place $limit_pct]
# A drop over the limit exits 2, so that a run that could not judge (exit 1) stands apart.
if {$verdict ne "PASS"} {
  exit 2
}
