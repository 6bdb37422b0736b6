# ============================================================================
# report.tcl: placed tile timing, cells and checks at SS
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_func_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $stage_dir/reports
set failures {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Setup and hold, ideal clocks
# ----------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/hold_paths.txt

# Add-compare-select loop, metric register to metric register
set metric_registers [get_cells {u_engine_*/path_metric*_reg}]
report_checks -path_delay max -from $metric_registers -to $metric_registers \
  -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/acs_loop.txt
set acs_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max \
  -from $metric_registers -to $metric_registers] 0] slack]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unconstrained endpoints, ports without delays, unclocked registers, loops
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
set handle [open $reports/check_timing.txt w]
foreach error $timing_errors {
  puts $handle [lindex $error 0]
  foreach object [lrange $error 1 end] {
    puts $handle "  $object"
  }
  lappend failures "constraints: [lindex $error 0]"
}
close $handle

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set kinds {flop clock_gate buffer logic tie tap macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set fast_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {[string match *_SL $name]} {
    incr fast_vt
  }
}

set cells [expr {$count(flop) + $count(clock_gate) + $count(buffer) + $count(logic) + $count(tie)}]
set placed_area 0.0
foreach kind $kinds {
  set placed_area [expr {$placed_area + $area($kind)}]
}
set utilization [expr {100.0 * $placed_area / $core_area}]

# ----------------------------------------------------------------------------
# Sample buffer legality
# ----------------------------------------------------------------------------

set legal_orients {R0 R180 MX MY}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $legal_orients} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "supply: $open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid is not in one piece ($message)"
  }
}

# ----------------------------------------------------------------------------
# Bit slices
# ----------------------------------------------------------------------------

set moved 0
set handle [open $::env(SLICE_SITES) r]
while {[gets $handle line] >= 0} {
  regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr moved
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {abs([microns $at_x] - $x) > 0.0005 || abs([microns $at_y] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    incr moved
  }
}
close $handle
if {$moved} {
  lappend failures "slices: $moved registers are missing or off their sites"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $reports/summary.txt w]
puts $handle [format "%-28s %10.1f ps" "setup WNS" $wns]
puts $handle [format "%-28s %10.1f ps" "setup TNS" $tns]
puts $handle [format "%-28s %10.1f ps" "ACS loop slack" $acs_slack]
puts $handle [format "%-28s %10.1f ps" "hold WHS, ideal clocks" $whs]
puts $handle [format "%-28s %10d" "slew, load, fanout misses" $electrical]
puts $handle ""
puts $handle [format "%-28s %10s %12s" "cells" "count" "area um2"]
foreach kind $kinds {
  puts $handle [format "%-28s %10d %12.1f" $kind $count($kind) $area($kind)]
}
puts $handle [format "%-28s %10d" "cells without taps, macro" $cells]
puts $handle [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $fast_vt / $cells}]]
puts $handle ""
puts $handle [format "%-28s %10.3f x %.3f um" "core" [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "%-28s %10.1f %%" "utilization" $utilization]
puts $handle ""
puts $handle [format "%-28s %10d" "failures" [llength $failures]]
foreach failure $failures {
  puts $handle "  $failure"
}
close $handle

# ----------------------------------------------------------------------------
# Instance boxes for the layout picture
# ----------------------------------------------------------------------------

set handle [open $stage_dir/instances.tsv w]
set die [$block getDieArea]
puts $handle "die\t-\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
}
close $handle

if {[llength $failures]} {
  error "report: [llength $failures] failures, see $reports/summary.txt"
}
