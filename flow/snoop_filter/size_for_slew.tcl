# DRIVER SIZING FOR SLEW
# repair_design sizes a driver by its cell's table slew at the whole load lumped together, and
# buffers a net only where a load pin has a slew limit of its own. A driver of a long, resistive
# wire whose loads have no limit (the update lines from the spine to the four partitions' pins,
# the APB read-data port buffers 157 um from their south pins) therefore keeps its size, although
# timing reads the slew of the driver's waveform at its pin, which the wire's resistance slows:
# on top_eco_8, INVx3 _73550_ reads 235 ps in the table and 343 ps at its pin, and repair_design
# found the violation and left the cell as it was (runs/top_slew.rst).
#
# size_for_slew gives each combinational driver whose pin slew, as timing reads it, exceeds LIMIT
# (ns) less MARGIN percent, outside the clock network, the smallest cell of its own family and threshold voltage that meets
# that, measured by timing after each swap, or the one with the lowest slew where none does. Cells
# only grow. Passes repeat, at most PASSES, since a larger cell loads its own driver more. The
# caller legalises the placement. Returns the names of the resized instances.
#
# A driver whose net reaches a port of the top is judged against the target divided by
# PORT_FACTOR, since global routing's estimate of those long port wires reads their slew low
# (see the caller). Each port driver's reading is logged.

proc ::slew_candidates {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
    return {}
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|DECAP|FILLER|TAP)} $family]} {
    return {}
  }
  set names {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || $name in $names} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend names $name
    }
  }
  set sized {}
  foreach name $names {
    lappend sized [list $name [get_property [lindex [get_lib_cells */$name] 0] area]]
  }
  return [lsort -real -index 1 $sized]
}

proc ::pin_slew_ns {pin} {
  # Timing reports slew in the session's time unit (ps with this platform's cells).
  return [expr {[get_property $pin slew_max] * [sta::unit_scale time] / 1e-9}]
}

proc ::drives_port {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0}]
}

proc size_for_slew {limit margin {passes 3} {port_factor 1.0}} {
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set port_target [expr {$target / $port_factor}]
  set resized {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set over {}
    set port_drivers 0
    foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical] || [get_property $cell is_memory] || [get_property $cell is_macro]
          || [sta::is_clock $pin]} {
        continue
      }
      set slew [pin_slew_ns $pin]
      set pin_target $target
      if {[drives_port $pin]} {
        set pin_target $port_target
        incr port_drivers
        if {$pass == 1} {
          utl::info FLW 44 "Slew sizing: port driver [get_full_name $pin] ([get_name [get_lib_cells -of_objects $cell]]) [format %.3f $slew] ns."
        }
      }
      if {$slew > $pin_target} {
        lappend over [list $pin $slew $pin_target]
      }
    }
    utl::info FLW 40 "Slew sizing pass $pass: [llength $over] driver pins over [format %.3f $target] ns, or over [format %.3f $port_target] ns for the $port_drivers port drivers."
    if {[llength $over] == 0} {
      break
    }
    set changed 0
    foreach item [lsort -real -decreasing -index 1 $over] {
      lassign $item pin slew pin_target
      set cell [get_cells -of_objects $pin]
      set instance [get_full_name $cell]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set best $master
      set best_slew [pin_slew_ns $pin]
      foreach candidate [slew_candidates $master] {
        lassign $candidate name candidate_area
        if {$candidate_area <= $area} {
          continue
        }
        replace_cell $cell $name
        set candidate_slew [pin_slew_ns $pin]
        if {$candidate_slew < $best_slew} {
          set best $name
          set best_slew $candidate_slew
        }
        if {$candidate_slew <= $pin_target} {
          break
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        incr changed
        if {$instance ni $resized} {
          lappend resized $instance
        }
        utl::info FLW 41 "Slew sizing: $instance $master to $best, [format %.3f $slew] to [format %.3f $best_slew] ns."
      } else {
        utl::warn FLW 42 "Slew sizing: $instance ($master) stays at [format %.3f $slew] ns, no larger cell of its family meets [format %.3f $pin_target] ns."
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $resized
}
