# ============================================================================
# global_route.tcl: global routing and repair on its parasitics
# ============================================================================

set stage_corners {SS TT FF}
source $::env(FLOW_SCRIPTS)/load.tcl

set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]

# Layer values fitted to the extraction of an earlier routed run, where the
# kit's values read some long wires 50 ps apart from the routed ones
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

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
# Clock drivers
# ----------------------------------------------------------------------------

# The tree builder sized its buffers on placement estimates. A clock buffer
# whose sinks see more than the clock slew target on the global routes is
# sized up in place, one step of the ladder, which keeps every net as it is.
# This comes before the balance and the timing repairs, so that they see
# the final clock arrivals. Sized after the hold repair, as in run r23, the
# drivers, their legalization and routing took setup from -3.1 to -24.7 ps
# and hold at FF from +13.2 to +3.5 ps. A replaced cell leaves the
# parasitics in a state that the next repair refuses (EST-0104) unless a
# repair ran before it, so the design rules are repaired first.
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin

set block [ord::get_db_block]
set larger_sizes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set size [lsearch -exact $route_clock_buffer_sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $route_clock_buffer_sizes] - 1} {
    continue
  }
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  if {$slew > $route_clock_slew_ps} {
    set larger [lindex $route_clock_buffer_sizes [expr {$size + 1}]]
    puts [format "clock driver %s %s -> %s, sink slew %.1f ps" [$inst getName] [[$inst getMaster] getName] $larger $slew]
    dict set larger_sizes [$inst getName] $larger
  }
}

global_route -start_incremental
dict for {name larger} $larger_sizes {
  replace_cell $name [lindex [get_lib_cells */$larger] 0]
}
puts "clock drivers sized up: [dict size $larger_sizes]"
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
write_summary $stage_dir/reports/summary_after_clock_drivers.txt

# ----------------------------------------------------------------------------
# Clock groups on routed wires
# ----------------------------------------------------------------------------

# At the top the router takes the south row's tile trunk round the crowded
# south strip, which made it 60 ps later than the north row's after routing
# and which the clock stage's estimate does not see. The tile pairs are
# balanced again here, by delay buffers in front of the early pairs' roots.
if {$route_clock_groups} {
  source $::env(FLOW_SCRIPTS)/clock_groups.tcl
  set balanced [collect_clock_groups $tile_clock_latency]
  show_clock_groups "clock groups and gates on global routes"

  # Every group is balanced to one target: the tile pairs, each of the
  # top's clock gates and the top's region trees. The flat skew counts every
  # flop and SRAM of both levels with the 5% derate, which alone takes about
  # half of its 100 ps at these latencies. In run r19 only the pairs and the
  # gates were balanced, each to the latest of its kind, and the groups
  # spread over 457 to 553 ps.
  set target [balance_target $balanced $route_clock_derate]
  set delay_count [balance_groups $balanced $target $route_clock_delay_step_ps $cts_delay_buffer route_clock_delay_ \
    $route_clock_delay_limit \
    {global_route -start_incremental} {global_route -end_incremental; estimate_parasitics -global_routing}]
  show_clock_groups "clock groups and gates after balance"
  foreach name $gate_names {
    dict unset group_roots $name
    dict unset group_sinks $name
    dict unset group_offsets $name
  }

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "clock delay buffers after global routing: $delay_count"
  show_clock_groups "clock groups after balance"
}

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
write_summary $stage_dir/reports/summary_after_hold.txt

# Hold buffers can stand far from the loads they split off, so the design
# rules are repaired once more
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
write_summary $stage_dir/reports/summary_after_design_rules.txt

# Hold buffers took setup margin at the top, so setup is repaired once
# more, with the routes following.
# The legalization after it moved cells along the top's crowded west strip
# and left 58 pins over the slew limit, so the design rules come last.
# With a last hold repair here (probe x7) the stage ended with an aligner
# sample register driving 68.7 fF at 911 ps of slew and setup at -460.6 ps,
# so hold misses left here go to the ECO stage's swaps.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps
write_summary $stage_dir/reports/summary_after_last_setup.txt
detailed_placement
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
puts "slew drivers sized up: [size_up_slew_drivers $route_slew_buffer_sizes $route_electrical_margin]"
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_final.rpt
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
