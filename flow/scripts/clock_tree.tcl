# ============================================================================
# clock_tree.tcl: clock tree, port budgets and repair at SS and FF
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl

read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer


set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_detached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    if {[sta::is_clock [sta::find_pin [$iterm getName]]]} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
}
puts "clock pins detached for the tree: [expr {[llength $detached] / 2}]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# Tree buffers, and the delay buffers that balance the tree against the
# tiles' internal latency
proc is_clock_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# Each detached pin joins the nearest buffered net of the tree that grew from
# its own net, never a net behind a clock gate
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend pending $output
      }
    }
  }
  return $found
}

# A leaf net drives registers, not only further buffers
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

foreach {iterm net} $detached {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate [tree_nets $net] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || ![is_leaf_net $candidate]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no buffered clock net found for [$iterm getName]"
  }
  $iterm connect $best
  puts "[$iterm getName] joins [$best getName]"
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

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
