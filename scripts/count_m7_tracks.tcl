proc fail {message} {
  puts stderr "M7 TRACKS FAILED: $message"
  exit 1
}

# INPUTS
set path build/snoop_filter/results/asap7/snoop_filter/base/6_final.odb
if {[info exists ::env(M7_TRACKS_DB)]} {
  set path $::env(M7_TRACKS_DB)
}
set table_format text
if {[info exists ::env(M7_TRACKS_FORMAT)]} {
  set table_format $::env(M7_TRACKS_FORMAT)
}
if {$table_format ni {text rst}} {
  fail "M7_TRACKS_FORMAT must be text or rst, not '$table_format'"
}
if {![file isfile $path]} {
  fail "no database at '$path'"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
  fail "cannot read '$path': $message"
}
set block [[$db getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# M7 TRACKS
set m7 [[$db getTech] findLayer M7]
if {$m7 eq "NULL"} {
  fail "no layer M7 in the technology"
}
if {[$m7 getDirection] ne "VERTICAL"} {
  fail "M7 runs [$m7 getDirection], not VERTICAL"
}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  fail "M7 needs exactly one pattern of vertical tracks"
}
lassign [$grid getGridPatternX 0] first track_count pitch
set half_width [expr {[$m7 getWidth] / 2}]

# RESERVATION
# The NoC reservation is drawn as M7 blockages over the die's full height.
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blockages [list [$box xMin] [$box xMax]]
  }
}
if {![llength $blockages]} {
  fail "no full-height M7 blockage of the NoC reservation in [$block getName]"
}

# REGIONS
# A region is {name x_min y_min x_max y_max first_track last_track}. The spine is the band of the
# core between the two partition rows, so the channel and margins beside the partitions belong
# to no region.
set regions {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "filter_slice"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $partitions]} {
  fail "no filter_slice partition in [$block getName]"
}
set partitions [lsort -index 0 $partitions]

set middle [expr {[$core yMin] + [$core dy] / 2}]
set south_tops {}
set north_bottoms {}
foreach partition $partitions {
  lassign $partition name x_min y_min x_max y_max
  if {$y_min < $middle} {
    lappend south_tops $y_max
  } else {
    lappend north_bottoms $y_min
  }
}
if {![llength $south_tops] || ![llength $north_bottoms]} {
  fail "the partitions do not stand in two rows"
}
set south [tcl::mathfunc::max {*}$south_tops]
set north [tcl::mathfunc::min {*}$north_bottoms]
if {$south >= $north} {
  fail "no spine between the partition rows"
}

foreach outline [concat $partitions [list [list spine [$core xMin] $south [$core xMax] $north]]] {
  lassign $outline name x_min y_min x_max y_max
  set low [expr {max(0, int(ceil(double($x_min - $first) / $pitch)))}]
  set high [expr {min($track_count - 1, int(floor(double($x_max - $first) / $pitch)))}]
  lappend regions [list $name $x_min $y_min $x_max $y_max $low $high]
}

set marks [dict create]
foreach region $regions {
  lassign $region name x_min y_min x_max y_max low high
  dict set marks $name reserved {}
  dict set marks $name signal {}
  dict set marks $name pad {}
  dict set marks $name near {}
  dict set marks $name columns {}
  for {set index $low} {$index <= $high} {incr index} {
    set x [expr {$first + $index * $pitch}]
    foreach blockage $blockages {
      lassign $blockage left right
      if {$x - $half_width >= $left && $x + $half_width <= $right} {
        dict set marks $name reserved $index 1
        break
      }
    }
  }
}

# M9 STRAPS
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no net $net_name in [$block getName]"
  }
}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list $net_name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# Pads are grouped into stack columns by the M9 strap above them, of either net, since the
# spine's stacks from its M5 pairs stop at M8.
proc column_of {x} {
  foreach strap $::straps {
    lassign $strap net left bottom right top
    if {$x >= $left && $x <= $right} {
      return "$net [expr {($left + $right) / 2}]"
    }
  }
  return "none $x"
}

# SHAPES ON M7
# A shape takes every track whose wire it overlaps within the region's height. A pad also closes
# the tracks whose wire would stand closer to it than the spacing for the pad's width. Those are
# counted apart from the tracks that the pad overlaps.
proc tracks_over {low high left right} {
  set from [expr {max($low, int(floor(double($left - $::half_width - $::first) / $::pitch)))}]
  set to [expr {min($high, int(ceil(double($right + $::half_width - $::first) / $::pitch)))}]
  set indices {}
  for {set index $from} {$index <= $to} {incr index} {
    set x [expr {$::first + $index * $::pitch}]
    if {$x + $::half_width > $left && $x - $::half_width < $right} {
      lappend indices $index
    }
  }
  return $indices
}

proc mark {kind left bottom right top} {
  foreach region $::regions {
    lassign $region name x_min y_min x_max y_max low high
    if {$bottom >= $y_max || $top <= $y_min} {
      continue
    }
    set taken [tracks_over $low $high $left $right]
    foreach index $taken {
      dict set ::marks $name $kind $index 1
    }
    if {$kind ne "pad" || ![llength $taken]} {
      continue
    }
    set space [$::m7 getSpacing [expr {min($right - $left, $top - $bottom)}] [expr {$top - $bottom}]]
    set near [tracks_over $low $high [expr {$left - $space}] [expr {$right + $space}]]
    foreach index $near {
      dict set ::marks $name near $index 1
    }
    set column [column_of [expr {($left + $right) / 2}]]
    foreach {key indices} [list touch $taken near $near] {
      foreach index $indices {
        dict set ::marks $name columns $column $key $index 1
      }
    }
  }
}

set via_boxes [dict create]
proc mark_via {via x y kind} {
  if {![dict exists $::via_boxes $via]} {
    dict set ::via_boxes $via [lmap box [$via getBoxes] {
      expr {[$box getTechLayer] eq $::m7 ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
    }]
  }
  foreach box [dict get $::via_boxes $via] {
    lassign $box left bottom right top
    mark $kind [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
  }
}

# Routed signal wires and vias
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $wire_path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          mark_via $via {*}[$shape getViaXY] signal
        } elseif {[$shape getTechLayer] eq $m7} {
          mark signal [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

# Supply stack pads
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        mark_via $via {*}[$box getViaXY] pad
      } elseif {[$box getTechLayer] eq $m7} {
        mark pad [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# COUNTS
proc track_of {x} {
  return [expr {round(double($x - $::first) / $::pitch)}]
}

set usage {}
set projections {}
foreach region $regions {
  lassign $region name x_min y_min x_max y_max low high
  set reserved [dict get $marks $name reserved]
  set signal [dict get $marks $name signal]
  set pad [dict get $marks $name pad]
  set near [dict get $marks $name near]
  set counts {reserved 0 signal 0 pad 0 both 0 free 0 near 0}
  for {set index $low} {$index <= $high} {incr index} {
    set on_signal [dict exists $signal $index]
    set on_pad [dict exists $pad $index]
    set on_reserved [dict exists $reserved $index]
    set on_free [expr {!$on_signal && !$on_pad && !$on_reserved}]
    dict incr counts reserved $on_reserved
    dict incr counts signal $on_signal
    dict incr counts pad $on_pad
    dict incr counts both [expr {$on_signal && $on_pad}]
    dict incr counts free $on_free
    dict incr counts near [expr {$on_free && [dict exists $near $index]}]
  }

  set columns [dict get $marks $name columns]
  set widths {}
  foreach {column tracks} $columns {
    dict incr widths [dict size [dict get $tracks touch]]
  }
  set width [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
  set range [lsort -integer [dict keys $widths]]
  if {[llength $range] > 1} {
    append width " ([lindex $range 0] to [lindex $range end])"
  }

  set crossing {VDD 0 VSS 0}
  set bare {}
  foreach strap $straps {
    lassign $strap net left bottom right top
    set centre [expr {($left + $right) / 2}]
    if {$centre >= $x_min && $centre <= $x_max && $bottom < $y_max && $top > $y_min} {
      dict incr crossing $net
      if {![dict exists $columns "$net $centre"]} {
        lappend bare $centre
      }
    }
  }
  lappend usage [list $name [expr {$high - $low + 1}] {*}[dict values $counts] [dict size $columns] \
    [dict get $crossing VDD] [dict get $crossing VSS] $width]

  # A stack under a strap without one is given the pads of the region's most common column,
  # moved to that strap, as every strap centre lies at the same phase of the track grid. The
  # spine's stacks stop at M8, so it gets no such estimate.
  if {$name eq "spine" || ![dict size $columns]} {
    continue
  }
  set patterns {}
  foreach {column tracks} $columns {
    lassign $column net centre
    if {$net ne "none"} {
      set pattern [lmap key {touch near} {
        lsort -integer [lmap index [dict keys [dict get $tracks $key]] {expr {$index - [track_of $centre]}}]
      }]
      dict incr patterns $pattern
    }
  }
  lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $patterns] 0] touch_pattern near_pattern
  set added {}
  set closed {}
  foreach centre $bare {
    foreach {pattern target} [list $touch_pattern added $near_pattern closed] {
      foreach offset $pattern {
        set index [expr {[track_of $centre] + $offset}]
        if {$index >= $low && $index <= $high} {
          dict set $target $index 1
        }
      }
    }
  }
  set now_free 0
  set now_signal 0
  foreach index [dict keys $added] {
    incr now_signal [dict exists $signal $index]
    incr now_free [expr {![dict exists $signal $index] && ![dict exists $pad $index]
      && ![dict exists $reserved $index]}]
  }
  set clear_now 0
  set clear_after 0
  for {set index $low} {$index <= $high} {incr index} {
    if {[dict exists $signal $index] || [dict exists $near $index] || [dict exists $reserved $index]} {
      continue
    }
    incr clear_now
    incr clear_after [expr {![dict exists $closed $index]}]
  }
  lappend projections [list $name [llength $bare] [dict size $added] $now_free $now_signal \
    $clear_now $clear_after]
}

# TABLES
proc table {title header rows} {
  if {$::table_format eq "rst"} {
    puts ".. list-table:: $title\n   :header-rows: 1\n"
    foreach row [concat [list $header] $rows] {
      puts "   * - [lindex $row 0]"
      foreach cell [lrange $row 1 end] {
        puts "     - $cell"
      }
    }
    puts ""
    return
  }
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  puts $title
  foreach row [concat [list $header] $rows] {
    puts [join [lmap width $widths cell $row {format "%*s" $width $cell}] "  "]
  }
  puts ""
}

puts "M7 tracks of [$block getName] in $path: $track_count tracks from [expr {double($first) / $micron}] um\
  every [expr {double($pitch) / $micron}] um, [llength $blockages] reservation blockages,\
  spine from y = [expr {double($south) / $micron}] to [expr {double($north) / $micron}] um\n"
table "M7 tracks by region and use" {region tracks reserved signal pads both free "free beside a pad" \
  "stack columns" "VDD straps" "VSS straps" "tracks per column"} $usage
table "Stacks under every M9 strap over the partitions" {region "straps without stacks" \
  "tracks under their pads" "of them free" "of them with signals" "clear of pads now" \
  "clear of pads after"} $projections
