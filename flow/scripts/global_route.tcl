# ============================================================================
# global_route.tcl: global routing and repair on its parasitics
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant of a module, which at the
# top drove 135 pins across the die at 755 ps of slew. Each load gets a tie
# cell of its own.
foreach tie [list $synth_tie_high $synth_tie_low] {
  repair_tie_fanout -separation $route_tie_separation_um [lindex [get_lib_pins */[join $tie /]] 0]
}
detailed_placement

# ----------------------------------------------------------------------------
# First routing
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $stage_dir/reports/congestion.rpt
estimate_parasitics -global_routing
write_summary $stage_dir/reports/summary_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
repair_timing -setup -setup_margin $route_setup_margin_ps
# Where the tree leaves more hold misses than repair may buffer (RSZ-0060),
# the stage goes on, and the misses stay in the reports of this stage and of
# the routed database
if {[catch {repair_shift_hold $route_hold_margin_ps} message]} {
  puts "hold repair stopped: $message"
  foreach port $repair_live_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# Hold buffers can stand far from the loads they split off, so the design
# rules are repaired once more
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_after_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_summary $stage_dir/reports/summary.txt
report_checks -path_delay max -group_path_count 10 -scenes SS -fields {slew cap fanout} \
  > $stage_dir/reports/setup.txt
report_checks -path_delay min -group_path_count 10 -scenes FF > $stage_dir/reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical.txt
report_design_area

write_guides $stage_dir/route.guide
write_db $stage_dir/global_route.odb
