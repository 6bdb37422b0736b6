# ============================================================================
# global_place.tcl: global placement, scan chains and design repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Where pins_follow_placement is set, pins move along their groups to the
# placed logic, then the cells follow
if {$pins_follow_placement} {
  global_placement -skip_io -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right
  place_pin_groups
}
set routability {}
if {$place_routability} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set routability -routability_driven
}
set block [ord::get_db_block]
if {[info exists place_regions_apart] && $place_regions_apart} {
  # Fenced placement runs in a session of its own on a copy without the
  # macros, and the cells take the places that it found
  set places $stage_dir/region_places.txt
  exec env STAGE_INPUT_DB=$::env(STAGE_INPUT_DB) REGION_PLACES=$places STAGE_DIR=$stage_dir/regions \
    openroad -threads [thread_count] -exit -no_init -log $stage_dir/region_place.log \
    $::env(FLOW_SCRIPTS)/region_place.tcl >@ stdout 2>@ stderr
  set handle [open $places]
  while {[gets $handle line] >= 0} {
    lassign [split $line] name x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  close $handle
} else {
  global_placement -density $place_density {*}$routability \
    -pad_left $place_pad_left -pad_right $place_pad_right
}

# Fences guide global placement only
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# The scan controls are constant in each mode, yet they switch between modes
# and scan_en fans out to every flop, so repair takes them as live inputs.
foreach port $repair_live_ports {
  unset_case_analysis [get_ports $port]
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
if {$repair_wire_um eq ""} {
  repair_design
} else {
  repair_design -max_wire_length $repair_wire_um
}
if {$repair_margin_ps ne ""} {
  repair_timing -setup -setup_margin $repair_margin_ps
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area

write_db $stage_dir/placed.odb
