# ============================================================================
# flat_timing.tcl: flat timing and clock insertion through the tiles
# ============================================================================

# sta passes no arguments to its script, so the inputs come from the
# environment, as checks_layout.mk sets it

suppress_msg 1212

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "flat_timing: $name is not set"
}

proc input_file {name} {
  set path [input $name]
  if {![file isfile $path]} {
    error "flat_timing: $name $path does not exist"
  }
  return $path
}

set level       [input CHECK_LEVEL flat]
set corner      [input CHECK_CORNER]
set sdc_mode    [input CHECK_MODE func]
set report_dir  [input REPORT_DIR]
set no_parasitics [expr {[input NO_PARASITICS 0] eq "1"}]
file mkdir $report_dir

set tile_settings [input_file TILE_SETTINGS]
set tile_netlist  [input_file TILE_NETLIST]
if {$level eq "flat"} {
  set top_settings [input_file TOP_SETTINGS]
  set top_netlist  [input_file TOP_NETLIST]
  set sdc_file     [input_file TOP_SDC]
} else {
  set sdc_file     [input_file TILE_SDC]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Every section keeps its own lines and failures. The lines of the reading
# steps open each section's result file, since its figures rest on them.
set reading {}
set results {}
set failures 0
set total_failures 0

proc judge {passed text} {
  set line [format "%-6s%s" [expr {$passed ? "ok" : "FAIL"}] $text]
  lappend ::results $line
  if {!$passed} {
    incr ::failures
    incr ::total_failures
  }
  puts $line
}

proc note {text} {
  set line [format "%-6s%s" "" $text]
  lappend ::results $line
  puts $line
}

proc begin_section {} {
  set ::results $::reading
  set ::failures [llength [lsearch -all $::reading FAIL*]]
}

proc write_section {path title} {
  set handle [open $path w]
  puts $handle [join $::results "\n"]
  puts $handle "$title: [expr {$::failures ? "$::failures failed" : "passed"}]"
  close $handle
}

set started [clock seconds]
proc step {text} {
  puts "flat_timing: [expr {[clock seconds] - $::started}] s, $text"
}

# Output of a command as text, also when it fails: the tool's messages and
# puts both pass through the redirection
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] level_libraries.tcl]

lassign [level_libraries $tile_settings $corner] libraries clock_port
if {$level eq "flat"} {
  foreach lib [lindex [level_libraries $top_settings $corner] 0] {
    if {$lib ni $libraries} {
      lappend libraries $lib
    }
  }
}

set sram_masters {}
foreach lib $libraries {
  puts "flat_timing: reading $lib"
  read_liberty $lib
  if {![string match asap7sc7p5t_* [file tail $lib]]} {
    lappend sram_masters [file rootname [file tail $lib]]
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Level flat links the top with every tile as the tile's routed netlist.
# Level tile links the tile alone, for its own clock tree.
set tile_name mlse_tile
set design [expr {$level eq "flat" ? "portree_mlse" : $tile_name}]

step "libraries read"
read_verilog $tile_netlist
if {$level eq "flat"} {
  read_verilog $top_netlist
}

captured {
  set linked [link_design $design]
}
if {$linked ne "1"} {
  error "flat_timing: $design does not link"
}

puts "flat_timing: $design, $corner, $sdc_mode, [llength $libraries] libraries"
note "$design at $corner in $sdc_mode"

# Only physical cells may stay without a timing view, and they have no pins
set physical_masters {TAPCELL_* FILLER* DECAP*}
set unknown {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  set known 0
  foreach pattern $physical_masters {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {$known && [llength [get_pins -quiet -of_objects $inst]] == 0} {
    incr physical
  } else {
    dict incr unknown $master
  }
}
judge [expr {[dict size $unknown] == 0}] \
  "link: every cell has a timing view ($physical tap, fill and decap cells without one)[expr {[dict size $unknown] ? ", not [dict keys $unknown]" : ""}]"

# Each tile of the flat design must be the routed netlist, not a black box
set tiles {}
if {$level eq "flat"} {
  foreach inst [get_cells -quiet -filter "ref_name == $tile_name" *] {
    lappend tiles [get_full_name $inst]
  }
  set tiles [lsort -dictionary $tiles]
  set hierarchical 1
  foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} {
      set hierarchical 0
    }
  }
  judge [expr {[llength $tiles] == 8 && $hierarchical}] \
    "link: [llength $tiles] tiles ([join $tiles { }]), each from $tile_netlist"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The same tile SPEF serves every copy, read under the copy's path
set spef_reads {}
if {$level eq "flat"} {
  lappend spef_reads [list TOP_SPEF {}]
  foreach tile $tiles {
    lappend spef_reads [list TILE_SPEF $tile]
  }
} else {
  lappend spef_reads [list TILE_SPEF {}]
}

proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set spef_warnings {}
foreach entry $spef_reads {
  lassign $entry variable path
  set spef [input $variable none]
  if {![file isfile $spef]} {
    if {$no_parasitics} {
      continue
    }
    error "flat_timing: $variable $spef does not exist, and timing without parasitics is no result"
  }
  set text [captured {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }]
  foreach line [split $text "\n"] {
    if {[string match "Warning*" $line] || [string match "Error*" $line]} {
      lappend spef_warnings $line
    }
  }
}

if {$no_parasitics} {
  judge 0 "parasitics: dry run without SPEF (NO_PARASITICS=1), no result"
} else {
  judge [expr {[llength $spef_warnings] == 0}] \
    "parasitics: [llength $spef_reads] SPEF reads with [llength $spef_warnings] warnings[expr {[llength $spef_warnings] ? ", first: [lindex $spef_warnings 0]" : ""}]"

  # A driver whose net has no load needs no parasitics (the unused SRAM
  # read bits, for example); every other one must be annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set handle [open $report_dir/annotation.txt w]
  puts -nonewline $handle $text
  close $handle

  set dangling 0
  set missing {}
  set partial 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "whole" && [regexp {^\s+(\S+)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && ![has_load $pin]} {
        incr dangling
      } else {
        lappend missing $name
      }
    }
  }
  judge [expr {[llength $missing] == 0 && $partial == 0}] \
    "parasitics: every driven net annotated ([llength $missing] not, $partial partly, $dangling drivers without loads)[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
}

set reading $results
step "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file

# The top's constraints derate only the top's SRAMs. The tiles' sample
# buffers take the same 10% as in the tile's own constraints.
if {$level eq "flat"} {
  set tile_srams [get_lib_cells -quiet */fakeregfile_128x64]
  set_timing_derate -early -cell_delay 0.90 $tile_srams
  set_timing_derate -late  -cell_delay 1.10 $tile_srams
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
step "constraints read"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The ten worst paths of each path group, written to a report, and the
# worst slack among them; empty when no path is timed
proc worst_paths {delay path args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  sta::redirect_file_begin $path
  sta::report_path_ends $ends
  sta::redirect_file_end
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

if {$level eq "flat"} {
  begin_section
  set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]

  # Sets the fields of the path reports below
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > /dev/null

  foreach delay {max min} check {setup hold} {
    set slack [worst_paths $delay $report_dir/${check}_paths.txt]
    step "$check paths"
    if {$slack eq ""} {
      judge 0 "$check: no timed path"
      continue
    }
    judge [expr {$slack >= 0}] [format "%-22s %9.1f ps" "$check worst slack" $slack]
    note [format "%-22s %9.1f ps" "$check total negative" [ps [sta::total_negative_slack_cmd $delay]]]
    note [format "%-22s %9d" "$check failing endpoints" [sta::endpoint_violation_count $delay]]

    set crossing [worst_paths $delay $report_dir/${check}_boundary_paths.txt -through $boundary]
    step "$check paths across tiles"
    if {$crossing eq ""} {
      judge 0 "$check: no timed path crosses a tile boundary"
    } else {
      note [format "%-22s %9.1f ps" "$check across tiles" $crossing]
    }
  }

  # Add-compare-select loop of every engine, metric register to metric
  # register, which must meet setup at SS in the functional mode
  if {$corner eq "SS" && $sdc_mode eq "func"} {
    set metric [get_cells -hierarchical *path_metric*_reg]
    step "add-compare-select loop"
    judge [expr {[llength $metric] == 1280}] \
      [format "%-22s %9d of 1280" "metric registers" [llength $metric]]
    set loop [worst_paths max $report_dir/acs_loop_paths.txt -from $metric -to $metric]
    if {$loop eq ""} {
      judge 0 "add-compare-select loop: no timed path"
    } else {
      judge [expr {$loop >= 0}] [format "%-22s %9.1f ps" "loop worst slack" $loop]
    }
  }
  write_section $report_dir/timing.txt "flat timing $corner $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

set insertion_limit 595.0
set skew_limit      100.0
set tile_pin_limit  300.0
set tile_tree_limit 240.0
set tile_skew_limit 25.0

# Sinks are the clock pins of every flop and of every SRAM port, with their
# early and late rising arrivals: {pin group early late}
proc clock_sinks {clock} {
  set sinks {}
  set srams {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] in $::sram_masters} {
      lappend srams $cell
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $::sram_masters} {
      lappend sinks [list $pin flops]
    }
  }
  foreach cell $srams {
    foreach pin [get_pins -of_objects $cell] {
      set clocks [lmap other [get_property $pin clocks] { get_full_name $other }]
      if {[get_property $pin direction] eq "input" && $clock in $clocks} {
        lappend sinks [list $pin srams]
      }
    }
  }
  set found {}
  foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
      set group [expr {$kind eq "srams" ? "tile srams" : "$tile flops"}]
    } else {
      set group "top $kind"
    }
    lappend found [list $name $group [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $found
}

proc spread {sinks} {
  set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]
  set first [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 3 }]]
  set late  [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]
  return [list $early $first $late]
}

proc write_sinks {path sinks} {
  set handle [open $path w]
  puts $handle [format "%-64s %-16s %9s %9s" pin group early late]
  foreach sink [lsort -index 3 -real -decreasing $sinks] {
    lassign $sink name group early late
    puts $handle [format "%-64s %-16s %9.1f %9.1f" $name $group $early $late]
  }
  close $handle
}

proc group_table {sinks} {
  set groups {}
  foreach sink $sinks {
    dict lappend groups [lindex $sink 1] $sink
  }
  note [format "%-16s %7s %9s %9s %9s" group sinks "early" "late" "late"]
  note [format "%-16s %7s %9s %9s %9s" "" "" "min, ps" "min, ps" "max, ps"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    lassign [spread $members] early first late
    note [format "%-16s %7d %9.1f %9.1f %9.1f" $group [llength $members] $early $first $late]
  }
}

# Flat: the insertion is the late arrival at each sink, with the constraints'
# 5% derate. The skew counts that derate too, as the latest late arrival
# minus the earliest early arrival over all sinks.
if {$level eq "flat" && $corner eq "SS" && $sdc_mode eq "func"} {
  begin_section
  note "clock arrivals from the ports, propagated through the tiles"
  foreach clock {core_clk fab_clk} {
    set sinks [clock_sinks $clock]
    write_sinks $report_dir/${clock}_sinks.txt $sinks
    if {![llength $sinks]} {
      judge 0 "$clock reaches no flop or SRAM"
      continue
    }
    lassign [spread $sinks] early first late
    note "$clock, [llength $sinks] sinks"
    group_table $sinks
    judge [expr {$late <= $insertion_limit}] \
      [format "%-22s %9.1f ps, limit %.0f" "$clock insertion" $late $insertion_limit]
    judge [expr {$late - $early <= $skew_limit}] \
      [format "%-22s %9.1f ps, limit %.0f" "$clock skew" [expr {$late - $early}] $skew_limit]
    note [format "%-22s %9.1f ps" "$clock late spread" [expr {$late - $first}]]
  }

  # A tile's clock pin is a hierarchical pin with no arrival of its own, so
  # the figure is the arrival at the cells that the pin's net reaches inside
  # the tile. It includes the short wire from the pin to those cells.
  foreach tile $tiles {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/$clock_port]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend entry [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $entry]} {
      judge 0 "$tile: no cell on its clock pin"
      continue
    }
    judge [expr {[tcl::mathfunc::max {*}$entry] <= $tile_pin_limit}] \
      [format "%-22s %9.1f ps, limit %.0f (%d cells)" "$tile clock pin" \
         [tcl::mathfunc::max {*}$entry] $tile_pin_limit [llength $entry]]
  }

  write_section $report_dir/clock.txt "flat clock $corner $sdc_mode"
}

# Tile alone: latency from the tile's clock pin to every flop and SRAM pin,
# and the skew as the spread of late arrivals. The 5% derate then scales
# both ends alike, so this is the nominal skew that the tile's budget counts.
if {$level eq "tile"} {
  begin_section
  set start [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
  set sinks {}
  foreach sink [clock_sinks $clock_port] {
    lassign $sink name group early late
    lappend sinks [list $name [string map {"top " "tile "} $group] [expr {$early - $start}] [expr {$late - $start}]]
  }
  write_sinks $report_dir/${clock_port}_sinks.txt $sinks
  if {![llength $sinks]} {
    judge 0 "$clock_port reaches no flop or SRAM"
  } else {
    lassign [spread $sinks] early first late
    group_table $sinks
    judge [expr {$late <= $tile_tree_limit}] \
      [format "%-22s %9.1f ps, limit %.0f" "latest sink" $late $tile_tree_limit]
    judge [expr {$late - $first <= $tile_skew_limit}] \
      [format "%-22s %9.1f ps, limit %.0f" "skew" [expr {$late - $first}] $tile_skew_limit]
    note [format "%-22s %9.1f ps" "skew with derate" [expr {$late - $early}]]
  }
  write_section $report_dir/clock_tile.txt "tile clock $corner $sdc_mode"
}

exit [expr {$total_failures ? 1 : 0}]
