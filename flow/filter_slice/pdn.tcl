# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 and M6 straps over the whole partition, the SRAMs
# included. The top reaches the M6 straps, which are the partition's supply pins, by via stacks.
# The M5 straps are 0.216 um wide, since with 0.12 um the drop from the pins to a clock leaf
# read 0.65% against the partition's 0.6% (signoff_slice_6).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars over the whole macro. M5 straps at half the core
# pitch cross them, and the core's M6 straps pass above.
set edge_straps [expr {[info exists ::env(SRAM_EDGE_STRAPS)] && $::env(SRAM_EDGE_STRAPS)}]
if {$edge_straps} {
  # A core strap ending 1.0 um from a macro stopped 0.011 um into the last rail below it, and
  # pdngen dropped the M2 to M5 vias there (PDN-0195), so that rail was fed every 27 um. With
  # 0.9 um above and below, the strap covers the rail. The rows keep their 1.0 um halo.
  set sram_halo {1.0 0.9 1.0 0.9}
} else {
  set sram_halo {1.0 1.0 1.0 1.0}
}
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# SRAM EDGE STRAPS
# pdngen removes a core strap that enters an SRAM's halo over the macro's whole column, so the
# rails beside the halo ran up to 5.4 um past their last via, and a clock buffer there read 0.63%
# of drop on VSS (signoff_slice_revb_1). Each halo side that faces rows gets a strap pair 0.1 um
# outside it, unless a core pair's near edge already lies 0.2 to 1.0 um from the halo. A new pair that
# would touch a core pair moves past it.
if {$edge_straps} {
  set strap_width 0.216
  set strap_gap 0.072
  set pair_width [expr {2 * $strap_width + $strap_gap}]
  set core_pitch 5.4
  set core_offset 0.3
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

  # Core pair k spans from its first strap's left edge to its second strap's right edge.
  proc core_pair {core_left core_offset core_pitch strap_width pair_width k} {
    set left [expr {$core_left + $core_offset + $core_pitch * $k - $strap_width / 2}]
    return [list $left [expr {$left + $pair_width}]]
  }

  set pair_lefts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set halo_left [expr {[[$inst getBBox] xMin] / double($dbu) - 1.0}]
    set halo_right [expr {[[$inst getBBox] xMax] / double($dbu) + 1.0}]

    # West side
    if {$halo_left - 1.0 > $core_left} {
      set left [expr {$halo_left - 0.1 - $pair_width}]
      set nearest [expr {floor(($left + $strap_width / 2 - $core_left - $core_offset) / $core_pitch)}]
      set fed 0
      foreach k [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
        lassign [core_pair $core_left $core_offset $core_pitch $strap_width $pair_width $k] pair_left pair_right
        if {$pair_right >= $halo_left - 1.0 && $pair_right <= $halo_left - 0.2} {
          set fed 1
        }
        if {$left - $strap_gap < $pair_right && $left + $pair_width + $strap_gap > $pair_left} {
          set left [expr {$pair_left - $strap_gap - $pair_width}]
        }
      }
      if {!$fed} {
        lappend pair_lefts $left
      }
    }

    # East side
    if {$halo_right + 1.0 < $core_right} {
      set left [expr {$halo_right + 0.1}]
      set nearest [expr {floor(($left + $strap_width / 2 - $core_left - $core_offset) / $core_pitch)}]
      set fed 0
      foreach k [list [expr {$nearest + 1}] $nearest [expr {$nearest - 1}]] {
        lassign [core_pair $core_left $core_offset $core_pitch $strap_width $pair_width $k] pair_left pair_right
        if {$pair_left >= $halo_right + 0.2 && $pair_left <= $halo_right + 1.0} {
          set fed 1
        }
        if {$left - $strap_gap < $pair_right && $left + $pair_width + $strap_gap > $pair_left} {
          set left [expr {$pair_right + $strap_gap}]
        }
      }
      if {!$fed} {
        lappend pair_lefts $left
      }
    }
  }
  foreach left [lsort -real -unique $pair_lefts] {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_gap -pitch $core_pitch \
      -offset [format %.3f [expr {$left + $strap_width / 2 - $core_left}]] -number_of_straps 1
  }
}
