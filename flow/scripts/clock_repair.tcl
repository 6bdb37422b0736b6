# ============================================================================
# clock_repair.tcl: port budgets after the tree, repair and reports
# ============================================================================

# The SDC is read again with the tree built, so that each port budget counts
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

report_clock_skew > $stage_dir/reports/clock_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps
# Where the tree leaves more hold misses than repair may buffer (RSZ-0060),
# the stage goes on, and the misses stay in the reports of this stage and of
# the routed database
if {[catch {repair_shift_hold $cts_hold_margin_ps} message]} {
  puts "hold repair stopped: $message"
  foreach port $repair_live_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew > $stage_dir/reports/clock_skew.txt
report_clock_min_period > $stage_dir/reports/min_period.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $stage_dir/reports/setup.txt
report_checks -path_delay min -group_path_count 10 -scenes FF -format full_clock_expanded \
  > $stage_dir/reports/hold.txt
write_summary $stage_dir/reports/summary.txt
report_design_area

write_db $stage_dir/clock_tree.odb
