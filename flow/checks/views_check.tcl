# ============================================================================
# views_check.tcl: Liberty view of a level against its layout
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
  error "views_check: $name is not set"
}

proc input_file {name} {
  set path [input $name]
  if {![file isfile $path]} {
    error "views_check: $name $path does not exist"
  }
  return $path
}

set level      [input VIEWS_LEVEL]
set corner     [input VIEWS_CORNER]
set limit      [input VIEWS_LIMIT]
set report_dir [input REPORT_DIR]
set threads    [input VIEWS_THREADS 1]
set drive      [input VIEWS_DRIVE sdc]
set session    [input VIEWS_SESSION layout]
set script     [file normalize [info script]]
file mkdir $report_dir

set liberty       [input_file VIEWS_LIBERTY]
set liberty_min   [input_file VIEWS_LIBERTY_MIN]
set sdc_file      [input_file VIEWS_SDC]
set tile_settings [input_file TILE_SETTINGS]
set tile_netlist  [input_file TILE_NETLIST]
set tile_spef     [input_file TILE_SPEF]
if {$level eq "top"} {
  set top_settings [input_file TOP_SETTINGS]
  set top_netlist  [input_file TOP_NETLIST]
  set top_spef     [input_file TOP_SPEF]
} elseif {$level ne "tile"} {
  error "views_check: VIEWS_LEVEL must be tile or top, not $level"
}
set design [expr {$level eq "top" ? "portree_mlse" : "mlse_tile"}]

set started [clock seconds]
proc step {text} {
  puts "views_check: [expr {[clock seconds] - $::started}] s, $text"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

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

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file join [file dirname $script] level_libraries.tcl]

set libraries [lindex [level_libraries $tile_settings $corner] 0]
if {$level eq "top"} {
  foreach lib [lindex [level_libraries $top_settings $corner] 0] {
    if {$lib ni $libraries} {
      lappend libraries $lib
    }
  }
}
foreach lib $libraries {
  read_liberty $lib
}
step "[llength $libraries] libraries read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model was written from a session with the clocks alone. The level's
# constraints give the clocks, drivers and loads, and the commands that the
# model cannot carry are skipped, in both sessions alike. Port delays are
# replaced by the zero arrivals of the model's own measurement.
set skipped_commands {
  set_case_analysis set_timing_derate set_clock_uncertainty set_input_delay set_output_delay
  set_false_path set_multicycle_path set_max_delay set_min_delay
}

# The model's arcs are measured from ideal ports. With the constraints'
# drivers, each session adds a driver's delay into its own load to every
# input and clock arc, and the difference keeps what the model cannot follow,
# the driver's slew and the port net's resistance. With ideal ports, the
# difference is the model's own error.
if {$drive eq "ideal"} {
  lappend skipped_commands set_driving_cell set_drive set_input_transition set_load
} elseif {$drive ne "sdc"} {
  error "views_check: VIEWS_DRIVE must be sdc or ideal, not $drive"
}

proc read_constraints {} {
  set ::skipped {}
  foreach command $::skipped_commands {
    rename ::$command ::views_saved_$command
    proc ::$command args [list dict incr ::skipped $command]
  }
  set ::sdc_mode func
  set failed [catch {read_sdc $::sdc_file} message]
  foreach command $::skipped_commands {
    rename ::$command {}
    rename ::views_saved_$command ::$command
  }
  if {$failed} {
    error "views_check: $::sdc_file: $message"
  }

  sta::set_use_default_arrival_clock 1
  set first 1
  foreach clock [all_clocks] {
    if {$first} {
      set_output_delay 0 -clock $clock [all_outputs]
    } else {
      set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set first 0
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Arc figures
# ----------------------------------------------------------------------------

# The figures are those that the model writer takes: for an input, the worst
# data arrival from a zero arrival at the port against the capturing clock's
# arrival and the check margin; for an output, the arrival after the
# launching clock edge. Keys are {port kind edge clock}, where kind is setup,
# hold, output max or min, or combinational max or min from another port.
proc data_inputs {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend ports $port
    }
  }
  return $ports
}

proc is_port_end {end} {
  return [expr {[$end is_output_delay] || ![$end is_check]}]
}

proc merge {figures key value delay} {
  upvar $figures found
  if {![dict exists $found $key]} {
    dict set found $key $value
  } elseif {$delay eq "max"} {
    dict set found $key [expr {max($value, [dict get $found $key])}]
  } else {
    dict set found $key [expr {min($value, [dict get $found $key])}]
  }
}

proc measure_arcs {} {
  set figures {}
  set inputs [data_inputs]

  # Port to port
  set through {}
  foreach delay {max min} {
    foreach end [find_timing_paths -from $inputs -to [all_outputs] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1] {
      dict set through [get_full_name [$end pin]] 1
    }
  }
  set passing {}
  if {[dict size $through]} {
    foreach port $inputs {
      set name [get_full_name $port]
      foreach delay {max min} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $delay \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set key [list [get_full_name [$end pin]] "from $name $delay" $edge]
            merge figures $key [ps [$end data_arrival_time]] $delay
            dict set passing $name 1
          }
        }
      }
    }
  }
  step "[dict size $through] outputs reached from [dict size $passing] inputs"

  # Input to register. The paths come in order of slack, which is the order
  # of the figures for one capturing clock edge. A port that also reaches an
  # output takes every path, since those to outputs may come ahead.
  foreach port $inputs {
    set name [get_full_name $port]
    set count [expr {[dict exists $passing $name] ? 100000 : 8}]
    foreach delay {max min} check {setup hold} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                       -group_path_count $count -endpoint_path_count 1] {
          if {[is_port_end $end]} {
            continue
          }
          set arrival [$end data_arrival_time]
          set clock [$end target_clk_delay]
          set margin [$end margin]
          set value [expr {$check eq "setup" ? $arrival - $clock + $margin : $clock - $arrival + $margin}]
          set target [$end target_clk_edge]
          set key [list $name $check $edge "[get_name [$target clock]] [$target transition]"]
          merge figures $key [ps $value] max
        }
      }
    }
  }
  step "[llength $inputs] inputs timed"

  # Register to output
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [lmap time [$clock waveform] { ps $time }] rise_time fall_time
    foreach launch {rise fall} time [list $rise_time $fall_time] {
      foreach delay {max min} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${launch}_from $clock -${edge}_to [all_outputs] \
                         -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            set key [list [get_full_name [$end pin]] "output $delay" $edge \
                       "$clock_name [expr {$launch eq "rise" ? "^" : "v"}]"]
            merge figures $key [expr {[ps [$end data_arrival_time]] - $time}] $delay
          }
        }
      }
    }
  }
  step "outputs timed"
  return $figures
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc link_layout {} {
  read_verilog $::tile_netlist
  if {$::level eq "top"} {
    read_verilog $::top_netlist
  }
  captured {
    set linked [link_design $::design]
  }
  if {$linked ne "1"} {
    error "views_check: $::design does not link"
  }

  # The same tile SPEF serves every copy, read under the copy's path
  set ::spef_reads {}
  if {$::level eq "top"} {
    lappend ::spef_reads [list $::top_spef {}]
    foreach inst [get_cells -quiet -filter "ref_name == mlse_tile" *] {
      lappend ::spef_reads [list $::tile_spef [get_full_name $inst]]
    }
  } else {
    lappend ::spef_reads [list $::tile_spef {}]
  }
  set ::spef_warnings 0
  foreach entry $::spef_reads {
    lassign $entry spef path
    set text [captured {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }]
    incr ::spef_warnings [regexp -all -line {^(Warning|Error)} $text]
  }
  step "$::design linked with [llength $::spef_reads] SPEF reads"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The level's cell placed once in a wrapper with the same port names, so that
# the same constraints apply to it. It runs in a session of its own, since a
# session that has read the level's netlist links the cell's name to it.
proc link_model {} {
  read_liberty -max $::liberty
  read_liberty -min $::liberty_min
  set cell [sta::find_liberty_cell $::design]
  if {$cell eq "NULL"} {
    error "views_check: $::liberty has no cell $::design"
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set range ""
    if {[$port has_members]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend ports [list [$port name] [get_property $port direction] $range]
  }
  $iterator finish

  set wrapper $::report_dir/${::design}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${::design}_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range$name;"
  }
  set connections [lmap port $ports { string cat . [lindex $port 0] ( [lindex $port 0] ) }]
  puts $handle "  $::design u_level ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  captured {
    set linked [link_design ${::design}_wrapper]
  }
  if {$linked ne "1" || [get_property [get_cells u_level] is_hierarchical]} {
    error "views_check: ${::design}_wrapper does not link to the cell of $::liberty"
  }
  step "model of $::design linked"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set model_figures $report_dir/model_figures.tcl

if {$session eq "model"} {
  link_model
  read_constraints
  set handle [open $model_figures w]
  puts $handle [list $skipped [measure_arcs]]
  close $handle
  exit 0
}

link_layout
read_constraints
set layout_skipped $skipped
set layout [measure_arcs]

file delete $model_figures
exec env VIEWS_SESSION=model sta -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr
set handle [open $model_figures r]
lassign [read $handle] model_skipped model
close $handle

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set results {}
set failures 0

proc judge {passed text} {
  set line [format "%-6s%s" [expr {$passed ? "ok" : "FAIL"}] $text]
  lappend ::results $line
  if {!$passed} {
    incr ::failures
  }
  puts $line
}

proc note {text} {
  set line [format "%-6s%s" "" $text]
  lappend ::results $line
  puts $line
}

proc port_group {name} {
  regsub {\[\d+\]$} $name "" base
  return $base
}

note "$design at $corner with [expr {$drive eq "sdc" ? "the constraints' drivers and loads" : "ideal ports"}], $liberty and $liberty_min against $tile_netlist[expr {$level eq "top" ? " and $top_netlist" : ""}]"
set skipped_list [lmap {command count} $layout_skipped { string cat "$command $count" }]
note "skipped from $sdc_file: [expr {[llength $skipped_list] ? [join $skipped_list {, }] : "none"}]"

judge [expr {$spef_warnings == 0}] "parasitics: [llength $spef_reads] SPEF reads with $spef_warnings warnings"
judge [expr {$layout_skipped eq $model_skipped}] "constraints: both sessions skip the same commands"

set handle [open $report_dir/arcs.tsv w]
puts $handle [join {port kind edge clock layout model difference} "\t"]
set groups {}
set only_layout {}
set only_model {}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $layout] [dict keys $model]]]] {
  lassign $key port kind edge clock
  set in_layout [dict exists $layout $key]
  set in_model [dict exists $model $key]
  set layout_value [expr {$in_layout ? [format %.1f [dict get $layout $key]] : "-"}]
  set model_value [expr {$in_model ? [format %.1f [dict get $model $key]] : "-"}]
  if {!$in_layout} {
    lappend only_model $key
  } elseif {!$in_model} {
    lappend only_layout $key
  }
  set difference "-"
  if {$in_layout && $in_model} {
    set value [expr {[dict get $model $key] - [dict get $layout $key]}]
    set difference [format %.1f $value]
    set group [list [port_group $port] $kind]
    if {[lindex $kind 0] eq "from"} {
      set group [list [port_group $port] "from [port_group [lindex $kind 1]] [lindex $kind 2]"]
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list $key $value 1]
    } else {
      lassign [dict get $groups $group] worst_key worst count
      if {abs($value) > abs($worst)} {
        set worst_key $key
        set worst $value
      }
      dict set groups $group [list $worst_key $worst [incr count]]
    }
  }
  puts $handle [join [list $port $kind $edge $clock $layout_value $model_value $difference] "\t"]
}
close $handle

judge [expr {[dict size $layout] > 0 && [dict size $model] > 0}] \
  "arcs: [dict size $layout] in the layout, [dict size $model] in the model"
judge [expr {[llength $only_layout] == 0}] \
  "arcs: [llength $only_layout] in the layout only[expr {[llength $only_layout] ? ", first [lindex $only_layout 0]" : ""}]"
judge [expr {[llength $only_model] == 0}] \
  "arcs: [llength $only_model] in the model only[expr {[llength $only_model] ? ", first [lindex $only_model 0]" : ""}]"

# Largest difference of each port group, model minus layout
note [format "%-22s %-16s %5s %9s   %s" group arc arcs "diff, ps" "worst arc"]
set worst 0.0
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] key difference count
  lassign $key port kind edge clock
  set worst [expr {max($worst, abs($difference))}]
  judge [expr {abs($difference) <= $limit}] [format "%-22s %-16s %5d %9.1f   %s %s %s" \
    [lindex $group 0] [join [lrange $group 1 end]] $count $difference $port $edge [lindex $clock 0]]
}
note [format "%-22s %9.1f ps, limit %.1f" "largest difference" $worst $limit]

set handle [open $report_dir/views.txt w]
puts $handle [join $results "\n"]
puts $handle "views $level $corner $drive: [expr {$failures ? "$failures failed" : "passed"}]"
close $handle
step "done"

exit [expr {$failures ? 1 : 0}]
