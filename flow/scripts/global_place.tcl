#==============================================================================
# global_place.tcl  Global placement, scan chains and design repair
#==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set sdc_mode func
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

# Pins move along their groups to the placed logic, then the cells follow
global_placement -skip_io -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right
place_pin_groups
global_placement -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Engine fences guide global placement only
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

#------------------------------------------------------------------------------
# Port buffers and repair
#------------------------------------------------------------------------------

# The scan enable is constant in both modes, yet it switches and fans out
# to every flop, so repair takes it as a live input.
unset_case_analysis [get_ports $scan_enable_port]

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

#------------------------------------------------------------------------------
# Legal placement
#------------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area

write_db $stage_dir/placed.odb
