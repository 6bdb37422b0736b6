# ============================================================================
# top_report.tcl: placed top timing, cells, checks and picture
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_func_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
set failures {}

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/hold_endpoints.txt

# Paths into and out of the tiles, through their timing models
report_checks -path_delay max -to [get_pins u_tile_*/*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/tile_input_paths.txt
report_checks -path_delay max -through [get_pins u_tile_*/rs_*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/tile_output_paths.txt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose > $reports/check_setup.txt
set handle [open $reports/check_setup.txt r]
set check_text [string trim [read $handle]]
close $handle
if {$check_text ne ""} {
  lappend failures "check_setup reports problems"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set legal_orientations {R0 R180 MX MY}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] ni $legal_orientations} {
      lappend failures "[$inst getName] stands in [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend failures "[$inst getName] is not fixed"
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Taps and endcaps are left out of the top's count, as are the macros
set counts [dict create logic 0 flops 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {$name eq $tap_cell} {
    dict incr counts taps
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    dict incr counts flops
  } elseif {[string match BUF* $name] || [string match INVx* $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set cells [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts buffers]}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc worst_slack {delay {group ""}} {
  set options [list -path_delay $delay -group_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set slack ""
  foreach path [find_timing_paths {*}$options] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set handle [open $reports/summary.txt w]
puts $handle [format "%-32s %10.1f ps" "setup WNS" [worst_slack max]]
puts $handle [format "%-32s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach clock {core_clk fab_clk} {
  puts $handle [format "%-32s %10.1f ps" "setup WNS, $clock" [worst_slack max $clock]]
}
puts $handle [format "%-32s %10.1f ps" "hold WNS, ideal clocks" [worst_slack min]]
puts $handle [format "%-32s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
puts $handle [format "%-32s %10d" "cells, top" $cells]
puts $handle [format "%-32s %10d" "  flops" [dict get $counts flops]]
puts $handle [format "%-32s %10d" "  buffers and inverters" [dict get $counts buffers]]
puts $handle [format "%-32s %10d" "  other logic" [dict get $counts logic]]
puts $handle [format "%-32s %10d" "taps and endcaps" [dict get $counts taps]]
puts $handle [format "%-32s %10d" "macros" [dict get $counts macros]]
puts $handle [format "%-32s %10.1f um2" "cell area, top" $cell_area]
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle

# ----------------------------------------------------------------------------
# Instance boxes and units for the unit picture
# ----------------------------------------------------------------------------

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set handle [open $stage_dir/instances.tsv w]
set die [$block getDieArea]
puts $handle "die\t-\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]\t"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set unit [odb::dbStringProperty_find $inst unit]
  set unit [expr {$unit eq "NULL" ? "" : [$unit getValue]}]
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t$unit"
}
close $handle

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $stage_dir/$design.png

if {[llength $failures]} {
  error "report: [join $failures {; }]"
}
