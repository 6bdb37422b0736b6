# ============================================================================
# finish.tcl: fill, extraction, final timing and hand-off files
# ============================================================================

set stage_corners {SS FF}
set stage_slow_vt 1
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/net_names.tcl
rename_instance_nets

# ----------------------------------------------------------------------------
# Database and hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
foreach corner $stage_corners {
  read_spef -corner $corner $stage_dir/$design.spef
}

set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_summary $stage_dir/reports/summary.txt
report_checks -path_delay max -group_path_count 10 -scenes SS -fields {slew cap fanout} \
  -format full_clock_expanded > $stage_dir/reports/setup.txt
report_checks -path_delay min -group_path_count 10 -scenes FF \
  -format full_clock_expanded > $stage_dir/reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical.txt
report_clock_skew > $stage_dir/reports/clock_skew.txt

# Add-compare-select loop, metric register to metric register, where the
# level has engines
set metric_registers [get_cells -quiet {u_engine_*/path_metric*_reg}]
if {[llength $metric_registers]} {
  report_checks -path_delay max -from $metric_registers -to $metric_registers -scenes SS \
    -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} > $stage_dir/reports/acs_loop.txt
}
check_antennas -report_file $stage_dir/reports/antennas.txt
report_design_area
write_sdc $stage_dir/$design.sdc

# LEF and layout files that the GDS merge reads, with the kit's layer map
set handle [open $stage_dir/gds_inputs.txt w]
puts $handle "tech $platform_dir/KLayout/asap7.lyt"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lef] {
  puts $handle "lef $lef"
}
foreach gds $gds_files {
  puts $handle "gds $gds"
}
puts $handle "allow_empty $gds_allow_empty"
close $handle
