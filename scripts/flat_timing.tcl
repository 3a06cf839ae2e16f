proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

proc require {path what} {
  if {![file isfile $path]} {
    error "flat timing: $what not found: '$path'"
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set report_dir [setting FLAT_REPORT_DIR]
set parasitics [setting FLAT_PARASITICS spef]
file mkdir $report_dir

# INPUTS
set top_netlist [require [setting FLAT_TOP_NETLIST] "top netlist"]
set slice_netlist [require [setting FLAT_SLICE_NETLIST] "slice netlist"]
set sdc [require constraints/snoop_filter/$mode.sdc "$mode constraints"]
switch $parasitics {
  spef {
    set top_spef [require [setting FLAT_TOP_SPEF] "top SPEF"]
    set slice_spef [require [setting FLAT_SLICE_SPEF] "slice SPEF"]
  }
  none {
    puts "NOTE: no parasitics are read, so every wire counts as zero and the figures are estimates"
  }
  default {
    error "flat timing: FLAT_PARASITICS is spef or none, not '$parasitics'"
  }
}

# LIBERTY
# One corner a session: the kit's three threshold voltages and the two SRAM views. The release
# dates are those of the platform's own lists, since the kit holds a second SIMPLE view at FF.
switch $corner {
  slow { set corner_tag SS }
  fast { set corner_tag FF }
  default { error "flat timing: FLAT_CORNER is slow or fast, not '$corner'" }
}
set library_dir $platform/lib/NLDM
foreach flavor {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty [require $library_dir/asap7sc7p5t_${group}_${flavor}VT_${corner_tag}_nldm_$release "$group ${flavor}VT view"]
  }
}

source [file join [file dirname [info script]] clock_gate_view.tcl]
foreach flavor {L R SL} {
  set source [require $library_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner_tag}_nldm_220123.lib "SEQ ${flavor}VT view"]
  set target $report_dir/[file tail $source]
  lassign [clock_gate_view $source $target] gates removed
  if {$gates == 0 || $removed != 2 * $gates} {
    error "flat timing: $source has $gates clock gates and $removed conditional arcs, expected two a gate"
  }
  read_liberty $target
}
read_liberty [require $library_dir/fakeram_256x64.lib "table SRAM view"]
read_liberty [require $library_dir/fakeregfile_64x64.lib "tracker SRAM view"]

# NETLISTS
# The slice's netlist defines filter_slice, so the top's four copies link to it rather than
# to a timing view.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design snoop_filter
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  set cell [get_cells $slice]
  if {[get_property $cell ref_name] ne "filter_slice" || ![get_property $cell is_hierarchical]} {
    error "flat timing: $slice is not a hierarchical filter_slice"
  }
}

# PARASITICS
# The slice's SPEF is read once for each copy, under that copy's path. A driver without
# parasitics is a miss only where its net has a load: unused inputs and unused SRAM outputs drive
# nothing, so their nets hold no wire.
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [[[sta::find_pin $name] term] net]
  } elseif {[llength [set pin [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    error "flat timing: unannotated driver $name not found"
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

if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: unreadable parasitic annotation report"
  }
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
      lappend missing $name
    }
  }
  set annotation_file [open $report_dir/unannotated.txt w]
  puts $annotation_file $annotation
  close $annotation_file
  puts "Parasitics: $unannotated drivers unannotated and $partial partly, [llength $missing] of them with a load"
  if {[llength $missing]} {
    error "flat timing: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }
}

# CONSTRAINTS
# The mode SDCs place the port delays at the mean clock arrival, which they measure only once
# the tree is built. Placed netlists have no tree and keep ideal clocks.
set ::clock_tree_built [setting FLAT_CLOCK_TREE_BUILT 1]
read_sdc $sdc

# CHECKS
sta::redirect_string_begin
check_setup -verbose
set checks [sta::redirect_string_end]
set check_file [open $report_dir/check_setup.txt w]
puts $check_file $checks
close $check_file

# SUMMARY
set summary [open $report_dir/summary.txt w]
proc figure {line} {
  puts $::summary $line
  puts $line
}
figure "flat timing of snoop_filter, mode $mode, corner $corner, parasitics $parasitics"
figure "top netlist $top_netlist"
figure "slice netlist $slice_netlist"
if {$parasitics eq "spef"} {
  figure "top SPEF $top_spef"
  figure "slice SPEF $slice_spef"
}
figure "clock tree built $::clock_tree_built"
figure "check_setup: [expr {[string trim $checks] eq "" ? "clean" : "see check_setup.txt"}]"

foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  figure [format "%-5s WNS %9.1f ps  TNS %11.1f ps  violating endpoints %d" $check \
    [expr {min($worst, 0.0)}] $total $violations]
  figure [format "%-5s worst slack %9.1f ps" $check $worst]
}

# SLEW
# Sign-off judges pin slew at each level alone: at the top it skips the partitions' pins, whose
# view has no limit, and the partition's own run drives its inputs with a BUFx4. Only the joined
# netlists show the slew that a top wire brings to the first cell inside a partition. Every pin
# is held here to the kit's limit, which sign-off applies at 0.32 ns.
set slew_limit [setting FLAT_SLEW_LIMIT 320]
set_max_transition $slew_limit [current_design]
set slew_violations [sta::max_slew_violation_count]
# The slack comes in the library's unit (ps), unlike the path slacks above.
set slew_slack [sta::max_slew_check_slack]
report_check_types -max_slew -violators -digits 1 > $report_dir/slew_violators.txt
figure [format "slew  pins over %.0f ps %d  worst slack %9.1f ps" $slew_limit $slew_violations $slew_slack]

# PARTITION BOUNDARIES
# Every path into a slice crosses one of its input pins, and every path out one of its output
# pins. The clock pin carries no data and is left out.
set paths [open $report_dir/boundary_paths.txt w]
close $paths
foreach slice $slices {
  set inputs [get_pins $slice/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $slice/core_clk]]
  set outputs [get_pins $slice/* -filter "direction == output"]
  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      if {![llength $ends]} {
        figure [format "%-5s %-6s %-8s no constrained path" $check $direction $slice]
        continue
      }
      set end [lindex $ends 0]
      figure [format "%-5s %-6s %-8s slack %9.1f ps  %s -> %s" $check $direction $slice \
        [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
      report_checks -path_delay $side -through $pins -group_path_count 1 \
        -fields {fanout cap slew input_pins} -digits 1 >> $report_dir/boundary_paths.txt
    }
  }
}

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 \
  > $report_dir/hold_paths.txt

# VERDICT
# Figures without extracted parasitics or without the clock tree are estimates and never pass.
set misses {}
if {$parasitics ne "spef"} {
  lappend misses "no parasitics"
}
if {!$::clock_tree_built} {
  lappend misses "ideal clocks"
}
if {[string trim $checks] ne ""} {
  lappend misses "check_setup not clean"
}
foreach {check side} {setup max hold min} {
  if {[sta::endpoint_violation_count $side] > 0} {
    lappend misses "$check violated"
  }
}
if {$slew_violations > 0} {
  lappend misses "$slew_violations pins over the slew limit"
}
if {[llength $misses]} {
  figure "FLAT TIMING FAIL ($mode, $corner): [join $misses {, }]"
  close $summary
  exit 1
}
figure "FLAT TIMING PASS ($mode, $corner)"
close $summary
