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
  -pitch $m7_pitch_um -offset [expr {$m7_pitch_um / 2}]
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
add_pdn_stripe -grid srams -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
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
# The list gives the sign-off configuration's power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $stage_dir/reports/bumps.toml w]
foreach net_name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "M8"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set step [expr {round($bump_pitch_um / $m9_pitch_um)}]
  set columns [lsort -integer -unique $columns]
  set rows [lsort -integer -unique $rows]
  set points {}
  for {set column 0} {$column < [llength $columns]} {incr column $step} {
    for {set row 0} {$row < [llength $rows]} {incr row $step} {
      lappend points [format {["M9", %.3f, %.3f]} \
        [expr {[lindex $columns $column] / double($dbu)}] [expr {[lindex $rows $row] / double($dbu)}]]
    }
  }
  puts $handle "sources.$net_name = \[[join $points {, }]\]"
}
close $handle

write_db $stage_dir/pdn.odb
