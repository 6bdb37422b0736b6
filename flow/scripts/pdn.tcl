# ============================================================================
# pdn.tcl: tile power grid, rails and M5 straps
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
# Standard cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the tile's supply pins, joined from above by the top grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset $strap_offset_um

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ----------------------------------------------------------------------------
# Sample buffer grid
# ----------------------------------------------------------------------------

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}

# Straps cross the buffer's M4 rails, which carry its supply
define_pdn_grid -name sample_buffer -voltage_domains CORE -macro -instances $macro_names \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sample_buffer -layers [list M4 $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/pdn.odb
