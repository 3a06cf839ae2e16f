source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# THRESHOLD SWAP ON THE ROUTED TOP
# A cell of the ASAP7 library has the same layout in its three threshold flavours, so a driver
# swapped from RVT to LVT (or from LVT to SLVT) keeps its place, its pins and every wire. The
# routed top needs no new routing, only a new GDS. This stage swaps the driver of every
# standard-cell pin whose slew at SS, on sign-off's own extraction, lies over ECO_SLEW_TARGET, and
# fails if the swap turns a met setup or hold check into a miss. Pins left over ECO_SLEW_LIMIT (the
# specification's limit) that no swap can mend are listed and left to sign-off. A top without such a
# pin passes through unchanged.

read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PROJECT_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set target $::env(ECO_SLEW_TARGET)
set limit $::env(ECO_SLEW_LIMIT)
# Standard-cell pins only: the partitions' and SRAMs' pins have no slew limit in their views and
# sign-off does not judge them. The slew property is the worst over both corners, which is SS's.
proc pins_over {threshold} {
  set over {}
  set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]
  foreach pin [get_pins -of_objects $cells] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "swap: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

set swapped {}
for {set round 1} {$round <= 2} {incr round} {
  set over [pins_over $target]
  puts "swap: round $round, [llength $over] pins over $target ps at SS"
  if {![llength $over]} {
    break
  }
  set drivers {}
  foreach entry $over {
    lassign $entry name slew
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    } else {
      set driver ""
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver [get_cells -of_objects $candidate]
      }
    }
    if {$driver eq ""} {
      puts "swap: $name [format %.1f $slew] ps has no cell driver"
      continue
    }
    dict set drivers [get_full_name $driver] $name
  }
  foreach driver [dict keys $drivers] {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set faster [faster_master $master]
    if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
      puts "swap: $driver ($master) has no faster flavour"
      continue
    }
    set pin [get_pins [dict get $drivers $driver]]
    set slew_before [get_property $pin slew_max]
    replace_cell [get_cells $driver] [lindex [get_lib_cells $faster] 0]
    puts [format "swap: %s %s -> %s, %s %.1f -> %.1f ps" $driver $master $faster \
      [get_full_name $pin] $slew_before [get_property $pin slew_max]]
    lappend swapped $driver
  }
}

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "swap: after, worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
puts "swap: [llength $swapped] cells swapped"

# A pin that no swap can mend (one driven from a port, or by a partition) is listed for sign-off
# to judge; the stage fails only where it made timing worse.
set left [pins_over $limit]
foreach entry $left {
  puts [format "swap: left over the limit of %s ps: %s %.1f ps" $limit {*}$entry]
}
set misses {}
if {$hold_before >= 0 && $hold_after < 0} {
  lappend misses "hold turned to a miss ([format %.1f $hold_after] ps)"
}
if {$setup_before >= 0 && $setup_after < 0} {
  lappend misses "setup turned to a miss ([format %.1f $setup_after] ps)"
}
if {[llength $misses]} {
  error "swap: [join $misses {; }]"
}

# The database goes on as DEF, which flow/snoop_filter/eco_abstract.tcl reads against the
# partition's present abstract, as for the routing ECO.
write_def $::env(RESULTS_DIR)/6_1_eco.def
set core [[ord::get_db_block] getCoreArea]
set core_file [open $::env(RESULTS_DIR)/6_1_eco.core w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
