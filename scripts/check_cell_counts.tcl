source scripts/verdict.tcl

# DERIVED SIZES
# Each level is held to the size that the specification derives unit by unit from the RTL at 48
# window entries, within 10%. The requirements' estimates are printed beside it for reference
# only, since the top's own logic is 2.7 times its estimate. The SRAM counts are exact.
set derived {filter_slice 24864 snoop_filter 44088}
set tolerance 0.10
set estimates {filter_slice 24000 snoop_filter 17000 unique 41000 block 113000}
set srams {filter_slice {fakeram_256x64 8} snoop_filter {fakeregfile_64x64 2 filter_slice 4}}

# A file named by CHECK_CELL_SIZES replaces derived sizes, one level and cell count a line.
if {[info exists ::env(CHECK_CELL_SIZES)] && $::env(CHECK_CELL_SIZES) ne ""} {
  set path $::env(CHECK_CELL_SIZES)
  if {[present cell_sizes $path]} {
    set input [open $path]
    foreach line [split [read $input] \n] {
      if {[regexp {^\s*(#.*)?$} $line]} {
        continue
      }
      if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> level cells]
          && [dict exists $derived $level] && $cells > 0} {
        dict set derived $level $cells
        puts "derived size of $level taken from $path: $cells"
      } else {
        verdict cell_sizes 0 "line not read in $path: '$line'"
      }
    }
    close $input
  }
}

# COUNTS
# Standard cells of the synthesized netlist, with fillers and taps left out if the database has
# any. Macros are counted by master.
proc count_cells {level path} {
  if {![present ${level}_netlist $path]} {
    return {}
  }
  if {[catch {read_block $path} block]} {
    verdict ${level}_netlist 0 "$path not read: $block"
    return {}
  }
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  set expected [dict get $::srams $level]
  verdict ${level}_macros [expr {[lsort -stride 2 $macros] eq [lsort -stride 2 $expected]}] \
    "[join [dict values [dict map {name count} $macros {list $count $name}]] {, }] (expected [join [dict values [dict map {name count} $expected {list $count $name}]] {, }])"
  if {$cells == 0} {
    verdict ${level}_cells 0 "$path holds no standard cell"
    return {}
  }
  return $cells
}

proc judge {level count} {
  set size [dict get $::derived $level]
  set deviation [expr {double($count) / $size - 1.0}]
  verdict ${level}_cells [expr {abs($deviation) <= $::tolerance}] [format \
    "%d cells, derived %d (%+.1f%%, tolerance %.0f%%), requirements about %d" \
    $count $size [expr {100.0 * $deviation}] [expr {100.0 * $::tolerance}] [dict get $::estimates $level]]
}

set slice [count_cells filter_slice $::env(CHECK_SLICE_DB)]
set top [count_cells snoop_filter $::env(CHECK_TOP_DB)]
if {$slice ne ""} {
  judge filter_slice $slice
}
if {$top ne ""} {
  judge snoop_filter $top
}

# BLOCK
# Both follow from the two levels, so they are printed and not judged again.
if {$slice ne "" && $top ne ""} {
  set slice_size [dict get $derived filter_slice]
  set top_size [dict get $derived snoop_filter]
  puts [format "unique logic: %d cells, derived %d, requirements about %d" \
    [expr {$slice + $top}] [expr {$slice_size + $top_size}] [dict get $estimates unique]]
  puts [format "block: %d cells, derived %d, requirements about %d" \
    [expr {4 * $slice + $top}] [expr {4 * $slice_size + $top_size}] [dict get $estimates block]]
}

finish "CELL COUNT"
