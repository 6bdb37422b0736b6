# ============================================================================
# top_pdn.tcl: top power grid from rails to the M9 mesh
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip and mesh grid
# ----------------------------------------------------------------------------

# M7 pairs on the register files' centre line
#
# The east register files are narrower than the M7 pitch. In run r19 no VDD
# strap crossed them, so their supply ran along M6 to the nearest M7 strap
# and they dropped 24.3 mV against 11.3 mV on VSS. The M7 grid is therefore
# shifted so that a pair of straps (VSS at the offset, VDD one width and
# spacing east of it) stands over their centre, at least half a pitch in
# from the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pdn_aligned_macro} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength [lsort -unique $centres]] != 1} {
  error "expected the $pdn_aligned_macro instances on one centre line, found: $centres"
}
set pair_half [expr {($m7_width_um + $m7_spacing_um) / 2.0}]
set m7_offset_um [expr {fmod([lindex $centres 0] - $pair_half - $core_x, $m7_pitch_um)}]
if {$m7_offset_um < $m7_pitch_um / 2.0} {
  set m7_offset_um [expr {$m7_offset_um + $m7_pitch_um}]
}
puts [format "M7 offset %.3f um, pair centred at %.3f um" $m7_offset_um [lindex $centres 0]]

# Rails and M5 straps stop at the macros' keep-outs. M6 to M9 run over the
# tiles, whose own layers end at M5. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset $strap_offset_um
add_pdn_stripe -grid core -layer M6 -width $m6_width_um -spacing $m6_spacing_um \
  -pitch $m6_pitch_um -offset [expr {$m6_pitch_um / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width_um -spacing $m7_spacing_um \
  -pitch $m7_pitch_um -offset $m7_offset_um
add_pdn_stripe -grid core -layer M8 -width $m8_width_um -spacing $m8_spacing_um \
  -pitch $m8_pitch_um -offset [expr {$m8_pitch_um / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width_um -spacing $m9_spacing_um \
  -pitch $m9_pitch_um -offset [expr {$m9_pitch_um / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The M6 straps land on the tiles' M5 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_name \
  -halo [lrepeat 4 $tile_halo_um]
add_pdn_connect -grid tiles -layers [list $strap_layer M6]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# M5 straps cross the SRAMs' M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_names \
  -halo [lrepeat 4 $sram_halo_um]
add_pdn_stripe -grid srams -layer $strap_layer -width $sram_strap_width_um -spacing $sram_strap_spacing_um \
  -pitch $sram_strap_pitch_um -offset $strap_offset_um
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer M6]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail's bumps sit where its M9 and M8 straps cross, on the bump pitch.
# Each rail's rows of bumps are centred on the die, as many as fit with
# every pad on its strap, and the VSS bumps stand half a pitch east of the
# VDD bumps, so that the pads of the two rails interleave. A bump's pad feeds the
# rail's M9 strap along its length, so each bump gives the sign-off
# configuration a row of power sources on that strap, one every
# bump_point_um.
set die_height [[$block getDieArea] dy]
set step [expr {round($bump_pitch_um / $m9_pitch_um)}]
set pitch [expr {round($bump_pitch_um * $dbu)}]
set half_pad [expr {round($bump_pad_um / 2.0 * $dbu)}]
set point_step [expr {round($bump_point_um * $dbu)}]
set handle [open $stage_dir/reports/bumps.toml w]
puts $handle "# Power sources of the top, written by its power grid stage: each bump is"
puts $handle "# a $bump_pad_um um pad on a $bump_pitch_um um grid of its rail, fed along the M9 strap under it"
puts $handle "\[power\]"
foreach net_name {VDD VSS} first_column [list 0 [expr {$step / 2}]] {
  set columns {}
  set rows {}
  set strap_bottom 0
  set strap_top $die_height
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        set strap_bottom [expr {max($strap_bottom, [$box yMin])}]
        set strap_top [expr {min($strap_top, [$box yMax])}]
      } elseif {$layer eq "M8"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set rows [lsort -integer -unique $rows]

  # Rows whose pad fits on the straps, and the centred set of them
  set fitting {}
  foreach row $rows {
    if {$row - $half_pad >= $strap_bottom && $row + $half_pad <= $strap_top} {
      lappend fitting $row
    }
  }
  set count [expr {([lindex $fitting end] - [lindex $fitting 0]) / $pitch + 1}]
  set spread [expr {($count - 1) * $pitch}]
  set ideal [expr {($die_height - $spread) / 2}]
  set start ""
  foreach row $fitting {
    if {$row + $spread <= [lindex $fitting end] && ($start eq "" || abs($row - $ideal) < abs($start - $ideal))} {
      set start $row
    }
  }

  set points {}
  set bumps 0
  for {set column $first_column} {$column < [llength $columns]} {incr column $step} {
    set x [lindex $columns $column]
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$start + $index * $pitch}]
      for {set offset [expr {-$half_pad}]} {$offset <= $half_pad} {incr offset $point_step} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {($y + $offset) / double($dbu)}]]
      }
      incr bumps
    }
  }
  puts "$net_name: $bumps bumps, [llength $points] power sources"
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $handle

write_db $stage_dir/pdn.odb
