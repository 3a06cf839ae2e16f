# Each clock gate has an unconditional CLK to GCLK arc and two falling arcs under ENA and SE.
# Once test_mode holds SE at 1, OpenSTA takes the condition as true and drops the unconditional
# arc, so GCLK gets no rising edge and the gated registers go untimed. A run-time copy of a SEQ
# view without the two conditional arcs is written instead, which leaves rising delays as they
# are. Returns the number of clock gates and of arcs removed.
proc clock_gate_view {source target} {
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
  return [list $gates $removed]
}
