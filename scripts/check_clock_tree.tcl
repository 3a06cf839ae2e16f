source scripts/verdict.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CLOCK_CHECK_LEVEL]
set corner [setting CLOCK_CHECK_CORNER]
set work [setting CLOCK_CHECK_WORK]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set check "CLOCK TREE ($level, $corner)"
if {$level ni {filter_slice snoop_filter} || $corner ni {slow fast} || $work eq ""} {
  verdict clock_check_setting 0 "level '$level', corner '$corner', work folder '$work'"
  finish $check
}
set corner_tag [dict get {slow SS fast FF} $corner]
file mkdir $work

# LIMITS
# The specification's clock margins in ps. A file named by CLOCK_CHECK_LIMITS may replace any of
# them, one name and value a line.
set limits {slice_skew 60.0 top_skew 80.0 partition_offset 25.0}
set limit_file [setting CLOCK_CHECK_LIMITS]
if {$limit_file ne ""} {
  if {![present clock_limits $limit_file]} {
    finish $check
  }
  set input [open $limit_file]
  set lines [split [read $input] \n]
  close $input
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> name value] || ![dict exists $limits $name]
        || ![string is double -strict $value]} {
      verdict clock_limits 0 "unparsed line in $limit_file: '$line'"
      finish $check
    }
    dict set limits $name [expr {double($value)}]
  }
  puts "Limits from $limit_file: $limits"
}

# INPUTS
set inputs [list \
  slice_database [setting CLOCK_CHECK_SLICE_DB] \
  slice_netlist [setting CLOCK_CHECK_SLICE_NETLIST] \
  slice_spef [file join [setting CLOCK_CHECK_SLICE_PARASITICS] $corner_tag.spef] \
  ${level}_constraints constraints/$level/func.sdc]
if {$level eq "snoop_filter"} {
  lappend inputs \
    top_database [setting CLOCK_CHECK_TOP_DB] \
    top_netlist [setting CLOCK_CHECK_TOP_NETLIST] \
    top_spef [file join [setting CLOCK_CHECK_TOP_PARASITICS] $corner_tag.spef]
}
set library_dir $platform/lib/NLDM
foreach flavor {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend inputs liberty_${group}_$flavor $library_dir/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_$release
  }
}
set memories {fakeram_256x64 fakeregfile_64x64}
foreach memory $memories {
  lappend inputs liberty_$memory $library_dir/$memory.lib
}
set ready 1
foreach {name path} $inputs {
  set ready [expr {[present $name $path] && $ready}]
}
if {!$ready} {
  finish $check
}
foreach {name path} $inputs {
  if {[string match *_spef $name] || [string match *_database $name]} {
    puts "Input $name: $path"
  }
}

# LIBERTY
# The flat timing's views: the release dates are those of the platform's own lists, since the
# kit holds a second SIMPLE view at FF.
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [dict get $inputs liberty_${group}_$flavor]
  }
}

# As in the flat timing, a copy of each SEQ view without the clock gates' two conditional arcs is
# read, so that a gated register's clock takes the same arcs here as there.
source [file join [file dirname [info script]] clock_gate_view.tcl]
foreach flavor {L R SL} {
  set source [dict get $inputs liberty_SEQ_$flavor]
  set target $work/[file tail $source]
  lassign [clock_gate_view $source $target] gates removed
  if {![verdict liberty_clock_gates_$flavor [expr {$gates > 0 && $removed == 2 * $gates}] \
      "$gates clock gates and $removed conditional arcs in [file tail $source], two a gate expected"]} {
    finish $check
  }
  read_liberty $target
}
foreach memory $memories {
  lappend inputs liberty_$memory $library_dir/$memory.lib
}
set ready 1
foreach {name path} $inputs {
  set ready [expr {[present $name $path] && $ready}]
}
if {!$ready} {
  finish $check
}
foreach {name path} $inputs {
  if {[string match *_spef $name] || [string match *_database $name]} {
    puts "Input $name: $path"
  }
}

# LIBERTY
# The flat timing's views: the release dates are those of the platform's own lists, since the
# kit holds a second SIMPLE view at FF.
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [dict get $inputs liberty_${group}_$flavor]
  }
}

# Each clock gate has an unconditional CLK to GCLK arc and two falling arcs under ENA and SE.
# As in the flat timing, a copy of each SEQ view without the two conditional arcs is read, so
# that a gated register's clock takes the same arcs here as there.
foreach flavor {L R SL} {
  set source [dict get $inputs liberty_SEQ_$flavor]
  set target $work/[file tail $source]
  set input [open $source]
  set output [open $target w]
  set in_gate 0
  set collecting 0
  set removed 0
  set gates 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*(\w+)\s*\)} $line -> cell]} {
      set in_gate [string match ICG* $cell]
      incr gates $in_gate
    }
    if {$in_gate && !$collecting && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set collecting 1
      set depth 0
      set held {}
    }
    if {!$collecting} {
      puts $output $line
      continue
    }
    lappend held $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set group [join $held \n]
      if {[regexp {\mwhen\s*:} $group] && [regexp {timing_type\s*:\s*combinational_fall} $group]} {
        incr removed
      } else {
        puts $output $group
      }
      set collecting 0
    }
  }
  close $input
  close $output
  if {![verdict liberty_clock_gates_$flavor [expr {$gates > 0 && $removed == 2 * $gates}] \
      "$gates clock gates and $removed conditional arcs in [file tail $source], two a gate expected"]} {
    finish $check
  }
  read_liberty $target
}
foreach memory $memories {
  read_liberty [dict get $inputs liberty_$memory]
}

# NETLISTS
# At the top, the slice's netlist defines filter_slice, so every copy is linked to its gates.
read_verilog [dict get $inputs slice_netlist]
if {$level eq "snoop_filter"} {
  read_verilog [dict get $inputs top_netlist]
}
link_design $level

set slices {}
if {$level eq "snoop_filter"} {
  foreach cell [get_cells -quiet u_slice*] {
    if {[get_property $cell ref_name] eq "filter_slice" && [get_property $cell is_hierarchical]} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {![verdict partitions [expr {[llength $slices] == 4}] "linked filter_slice copies: [join $slices {, }]"]} {
    finish $check
  }
}

# PARASITICS
# Each slice copy reads the slice's SPEF under its own path. A driver without parasitics is a
# miss only where its net has a load, since unused inputs and SRAM outputs drive no wire.
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [[[sta::find_pin $name] term] net]
  } elseif {[llength [set pin [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  set port [get_ports -quiet [get_full_name $net]]
  return [expr {[llength $port] && [get_property $port direction] eq "output"}]
}

if {$level eq "filter_slice"} {
  read_spef [dict get $inputs slice_spef]
} else {
  read_spef [dict get $inputs top_spef]
  foreach slice $slices {
    read_spef -path $slice [dict get $inputs slice_spef]
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
    lappend missing $name
  }
}
set readable [regexp {Found \d+ unannotated drivers} $annotation]
if {![verdict parasitics [expr {$readable && ![llength $missing]}] \
    "[llength $missing] drivers with a load lack parasitics [lrange $missing 0 4]"]} {
  finish $check
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [dict get $inputs ${level}_constraints]
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Each arrival in ps is midway between the early and the late one, which takes the derates out
# and is the arrival that the port budgets count from. It counts from the clock's edge and so
# holds the delay of the port's driving cell. Flops named DFFL and SDFL and the DLL latch act
# on the falling edge, every other register on the rising one.
proc latency {pin edge clock} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [dict create count [llength $values] min $low max $high mean [expr {$sum / [llength $values]}] \
    skew [expr {$high - $low}]]
}

proc describe {figures} {
  return [format "%d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [dict get $figures count] \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean] [dict get $figures skew]]
}

# Registers are grouped by the partition copy that holds them, or as the top's own. Clock gates
# are no sinks of the tree, and SRAM clock pins are listed apart.
proc owner {name} {
  if {[regexp {^(u_slice[^/]*)/} $name -> slice] && $slice in $::slices} {
    return $slice
  }
  return own
}

set arrivals {}
set unclocked {}
set unreached {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in $memories} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
  foreach clock $clocks {
    set value [latency $pin $edge [get_name $clock]]
    if {$value eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict lappend arrivals [list [owner [get_full_name $pin]] [get_name $clock]] $value
  }
}
verdict clocked_registers [expr {![llength $unclocked] && ![llength $unreached] && [dict size $arrivals]}] \
  "[llength $unclocked] register clock pins reached by no clock and [llength $unreached] without an\
  arrival [lrange [concat $unclocked $unreached] 0 4]"

set sram_pins {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell ref_name] ni $memories} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $pin]
      lappend sram_pins [list $name [owner $name] [get_name $clock] [latency $pin rise [get_name $clock]]]
    }
  }
}

# REGISTER SKEW
set figures {}
dict for {key values} $arrivals {
  lassign $key group clock
  dict set figures $group $clock [summary $values]
}
if {![verdict own_registers [dict exists $figures own core_clk] "core_clk registers of $level outside any partition copy"]} {
  finish $check
}

if {$level eq "filter_slice"} {
  set margin [dict get $limits slice_skew]
} else {
  set margin [dict get $limits top_skew]
}
dict for {clock summary} [dict get $figures own] {
  verdict ${level}_${clock}_register_skew [expr {[dict get $summary skew] <= $margin}] \
    "[describe $summary] (margin $margin ps)"
}

# An SRAM is set against the register mean of its own clock in its own partition copy or the top.
foreach entry [lsort -index 0 -dictionary $sram_pins] {
  lassign $entry pin group clock arrival
  if {$arrival eq "" || ![dict exists $figures $group $clock]} {
    verdict sram_clock 0 "$pin on $clock has no arrival or no registers of its clock beside it"
    continue
  }
  puts [format "SRAM %s: %.1f ps, %+.1f ps from the register mean beside it" $pin $arrival \
    [expr {$arrival - [dict get $figures $group $clock mean]}]]
}
verdict sram_clock_pins [expr {[llength $sram_pins] > 0}] "[llength $sram_pins] SRAM clock pins listed"

# PARTITION REGISTERS
# Each copy's register mean against the mean of the top's own core_clk registers. A copy clocked
# late takes hold margin from the paths that the top launches into it, and one clocked early from
# the paths that it launches into the top.
if {$level eq "snoop_filter"} {
  set top_mean [dict get $figures own core_clk mean]
  set margin [dict get $limits partition_offset]
  foreach slice $slices {
    if {![dict exists $figures $slice core_clk]} {
      verdict ${slice}_registers 0 "no core_clk register arrivals in $slice"
      continue
    }
    set summary [dict get $figures $slice core_clk]
    set offset [expr {[dict get $summary mean] - $top_mean}]
    verdict ${slice}_register_mean [expr {abs($offset) <= $margin}] \
      [format "registers %s, %+.1f ps from the top's mean of %.1f ps (margin %.1f ps)" \
        [describe $summary] $offset $top_mean $margin]
  }
}

finish $check
