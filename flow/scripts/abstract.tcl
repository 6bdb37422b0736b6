# ============================================================================
# abstract.tcl: layout view and timing model, one corner
# ============================================================================

source $::env(FLOW_SETTINGS)
set stage_dir $::env(STAGE_DIR)
set corner $::env(ABSTRACT_CORNER)
file mkdir $stage_dir/reports

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# One corner per session. With several loaded, every model takes the slow
# clock-to-output, which hides hold misses at the top.
set timing_libs {}
foreach group [concat $lib_groups $lib_groups_fast_vt $lib_groups_slow_vt] {
  set family [lindex [split $group _] 0]
  lappend timing_libs $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_[dict get $lib_dates $family].lib.gz
}
foreach lib [list $seq_lib $seq_lib_fast_vt $seq_lib_slow_vt] {
  lappend timing_libs [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_lib {
  lappend timing_libs [string map [list _SS. _${corner}.] $lib]
}

suppress_message STA 1212

# A macro that comes with an early model, as the tile does for the top,
# times its early paths with it
foreach lib $timing_libs {
  set early [file rootname $lib]_min.lib
  if {[file isfile $early]} {
    read_liberty -max $lib
    read_liberty -min $early
  } else {
    read_liberty $lib
  }
}

read_db $::env(ABSTRACT_DB)

# ----------------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------------

# The model carries no port driver, derate or uncertainty, because the top
# applies its own to every arc of the tile.
foreach {clock period} $abstract_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}

# The clocks are asynchronous. Timed as related, with no common period, the
# paths to the top's outputs were measured 263 core_clk periods off.
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
}

source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed block brings its clock tree into the arcs, with the parasitics
# that its final stage extracted. A placed one is timed
# with an ideal clock.
if {$routed} {
  read_spef [file rootname $::env(ABSTRACT_DB)].spef
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The writer takes every input at one slew and gives each check and
# clock-to-output arc for that slew alone. At the top of run r19 a tile's
# scan_in pin saw 374 ps, at which the buffer behind it is 46 ps slower than
# at an ideal slew, and its core_clk pin 45.8 to 60.4 ps, which delays the
# tile's clock-to-output by 15.6 ps. So the model is written on a grid of
# data and clock slews, and each check becomes a table of both slews and
# each clock-to-output arc a table of the clock's slew and the load. The
# slews are in ps, the unit of the kit's Liberty.
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  error "abstract: the time unit is not 1 ps"
}

set data_slews  [list 5 40 100 200 $abstract_pin_max_transition_ps]
set clock_slews {5 30 60 90}

# Every table of a check or a clock-to-output arc, by pin, clock, arc type
# and table name
proc model_tables {text} {
  set tables {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
                 $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      if {$type in {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
        dict set tables [list $pin $clock $type $table] [lmap value [split $values ,] { string trim $value }]
      }
      set table ""
    }
  }
  return $tables
}

set data_inputs [all_inputs -no_clocks]
set clock_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_inputs [get_ports [get_full_name $source]]
  }
}

set grid {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    set_input_transition $clock_slew $clock_inputs
    set slew_model $stage_dir/reports/${design}_${corner}_${clock_slew}_${data_slew}.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $slew_model
    set handle [open $slew_model r]
    set slew_text [read $handle]
    close $handle
    set tables [model_tables $slew_text]
    if {[dict size $grid] && [dict keys $tables] ne [dict keys [dict get $grid [list [lindex $clock_slews 0] [lindex $data_slews 0]]]]} {
      error "abstract: the model at $clock_slew ps clock and $data_slew ps data slew has other arcs"
    }
    if {![dict size $grid]} {
      set text $slew_text
    }
    dict set grid [list $clock_slew $data_slew] $tables
  }
}

# The model lists the supply ports as plain inputs. They are removed, so that
# its signal pins are those of the RTL and the LEF.
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text

# ----------------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------------

# write_timing_model gives each clock-to-output arc the late table alone.
# The early analysis is faster, since it takes the low end of the
# capacitance range that the kit gives every input pin, in the clock tree
# as on the data path. The early model is the same file with those tables
# moved by the early minus late arrival and slew measured at each load of
# the table, and the top reads it with read_liberty -min.
proc model_output_arcs {text} {
  set arcs {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  set index {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
      set index [lmap value [split $values ,] { string trim $value }]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      if {$type in {rising_edge falling_edge} && $table ne ""} {
        dict set arcs [list $pin $clock $type $table] [list $index [split $values ,]]
      }
      set table ""
    }
  }
  return $arcs
}

# A port load above the extracted wire capacitance of the port's net
# replaces it in the delay calculation, so each load of the table is set
# as it stands, which is the total load that the model's table takes.
proc output_figures {loads} {
  set outputs [all_outputs]
  set figures {}
  foreach load $loads {
    set_load $load $outputs
    foreach clock [all_clocks] {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      lassign [$clock waveform] rise_time fall_time
      foreach launch {rise fall} time [list $rise_time $fall_time] type {rising_edge falling_edge} {
        foreach delay {min max} {
          foreach edge {rise fall} {
            foreach end [find_timing_paths -${launch}_from $clock -${edge}_to $outputs \
                           -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
              set port [$end pin]
              set arrival [sta::time_sta_ui [expr {[$end data_arrival_time] - $time}]]
              set slew [get_property $port slew_${delay}_$edge]
              dict set figures [list [get_full_name $port] $source $type $edge $load] $delay \
                [list $arrival $slew]
            }
          }
        }
      }
    }
  }
  set_load 0 $outputs
  return $figures
}

proc early_model {text} {
  set arcs [model_output_arcs $text]
  set loads {}
  dict for {key table} $arcs {
    foreach load [lindex $table 0] {
      if {$load ni $loads} {
        lappend loads $load
      }
    }
  }

  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set figures [output_figures $loads]

  # The late arrival measured here is reported against the written table,
  # as a check of the measurement
  set tables {}
  set check {0.0 - -}
  set largest 0.0
  dict for {key table} $arcs {
    lassign $key pin clock type name
    lassign $table index values
    set edge [expr {[string match *rise* $name] ? "rise" : "fall"}]
    set field [expr {[string match cell_* $name] ? 0 : 1}]
    set moved {}
    foreach load $index value $values {
      set figure_key [list $pin $clock $type $edge $load]
      if {![dict exists $figures $figure_key min] || ![dict exists $figures $figure_key max]} {
        error "abstract: no early and late path from $clock to $pin $edge at $load fF"
      }
      set early [lindex [dict get $figures $figure_key min] $field]
      set late [lindex [dict get $figures $figure_key max] $field]
      if {$field == 0} {
        if {abs($late - $value) > [lindex $check 0]} {
          set check [list [expr {abs($late - $value)}] $pin $load]
        }
        set largest [expr {max($largest, $late - $early)}]
      }
      lappend moved [format %.5f [expr {$value + $early - $late}]]
    }
    dict set tables $key $moved
  }

  set pin ""
  set clock ""
  set type ""
  set table ""
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
      set table $name
    } elseif {[regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail]} {
      set key [list $pin $clock $type $table]
      if {[dict exists $tables $key]} {
        set line $head[join [dict get $tables $key] ,]$tail
      }
      set table ""
    }
    lappend lines $line
  }
  return [list [join $lines "\n"] [dict size $tables] $check $largest]
}

# The early model is measured at the grid's first slews, at which the late
# tables were written. Each early table keeps, at every clock slew, the
# early less late difference measured there.
set_input_transition [lindex $data_slews 0] $data_inputs
set_input_transition [lindex $clock_slews 0] $clock_inputs
lassign [early_model $text] early_text early_tables early_check early_largest
set_input_transition 0 [concat $data_inputs $clock_inputs]

set late_tables [model_tables $text]
set early_shifts {}
dict for {key values} [model_tables $early_text] {
  dict set early_shifts $key [lmap early $values late [dict get $late_tables $key] { expr {$early - $late} }]
}

# ----------------------------------------------------------------------------
# Slew tables
# ----------------------------------------------------------------------------

# A check's table runs over the constrained pin's slew in rows and the
# clock's in columns, a clock-to-output table over the clock's slew in rows
# and the load in columns
proc slew_tables {text grid shifts} {
  set data_slews [lsort -unique -real [lmap point [dict keys $grid] { lindex $point 1 }]]
  set clock_slews [lsort -unique -real [lmap point [dict keys $grid] { lindex $point 0 }]]
  set first_data [lindex $data_slews 0]
  set clock_index [join [lmap slew $clock_slews { format %.5f $slew }] {, }]
  set data_index [join [lmap slew $data_slews { format %.5f $slew }] {, }]

  set lines {}
  set count 0
  set change 0.0
  set pin ""
  set clock ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{$} $line -> indent name]} {
      set table $name
      set line "$indent$name\(constraint_slews) \{"
    } elseif {$type in {rising_edge falling_edge} &&
              [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{$} $line -> indent name]} {
      set table $name
      set line "$indent$name\(output_slews) \{"
    } elseif {$table ne "" && [regexp {^(\s*)index_1\(("[^"]*")\)(.*)$} $line -> indent loads tail]} {
      lappend lines "${indent}index_1(\"$clock_index\");"
      set line "${indent}index_2($loads)$tail"
    } elseif {$table ne "" && [regexp {^(\s*)values\("[^"]*"\)(.*)$} $line -> indent tail]} {
      set key [list $pin $clock $type $table]
      set rows {}
      if {[string match *constraint $table]} {
        foreach data_slew $data_slews {
          lappend rows [lmap clock_slew $clock_slews { lindex [dict get $grid [list $clock_slew $data_slew] $key] 0 }]
        }
      } else {
        set shift [expr {[dict exists $shifts $key] ? [dict get $shifts $key] : {}}]
        foreach clock_slew $clock_slews {
          set values [dict get $grid [list $clock_slew $first_data] $key]
          if {[llength $shift]} {
            set values [lmap value $values offset $shift { format %.5f [expr {$value + $offset}] }]
          }
          lappend rows $values
        }
      }
      set change [expr {max($change, abs([lindex $rows end 0] - [lindex $rows 0 0]))}]
      set line "${indent}values([join [lmap row $rows { string cat \" [join $row {, }] \" }] {, }])$tail"
      incr count
      set table ""
    }
    lappend lines $line
  }

  set templates [join [list \
    "  lu_table_template(constraint_slews) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"$data_index\");" \
    "    index_2(\"$clock_index\");" \
    "  \}" \
    "  lu_table_template(output_slews) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$clock_index\");" \
    "  \}"] "\n"]
  set text [join $lines "\n"]
  set at [string first "\n  cell (" $text]
  if {$at < 0} {
    error "abstract: no cell group in the model"
  }
  set text "[string range $text 0 $at]$templates\n[string range $text [expr {$at + 1}] end]"
  return [list $text $count $change]
}

lassign [slew_tables $text $grid {}] text slew_table_count slew_change
lassign [slew_tables $early_text $grid $early_shifts] early_text early_slew_table_count

# The writer gives the input pins no slew limit, so the level above would
# neither repair nor report the slew at them: at the top of run r19 a tile's
# scan_in pin saw 374 ps. Each input pin takes the limit of the kit's cell
# inputs.
set model $stage_dir/${design}_$corner.lib
foreach file [list $model $stage_dir/${design}_${corner}_min.lib] content [list $text $early_text] {
  regsub -all {(\n( *)direction : input;)} $content "\\1\n\\2max_transition : $abstract_pin_max_transition_ps;" content
  if {$file ne $model} {
    regsub {library \(([^)]+)\)} $content "library (\\1_min)" content
  }
  set handle [open $file w]
  puts -nonewline $handle $content
  close $handle
}

# The layout view does not depend on the corner, so the slow session writes it.
# Every layer that the block uses is blocked whole, so the level above
# crosses it only on layers it leaves free.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}

set handle [open $stage_dir/reports/abstract_$corner.txt w]
puts $handle [format "%-16s %s" "database" $::env(ABSTRACT_DB)]
puts $handle [format "%-16s %s" "clock" [expr {$routed ? "propagated, extracted" : "ideal, placement estimate"}]]
puts $handle [format "%-16s %d tables, late less early up to %.1f ps" "early model" $early_tables $early_largest]
puts $handle [format "%-16s %d tables on clock slews %s ps and data slews %s ps, largest change %.1f ps" "slew tables" \
  $slew_table_count [join $clock_slews {, }] [join $data_slews {, }] $slew_change]
puts $handle [format "%-16s %.2f ps from the written tables, largest at %s with %s fF" "late remeasured" {*}$early_check]
close $handle

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# The top balances its clock groups against the latency from the tile's
# clock pin to its flops and SRAMs. The model's clock tree path has neither
# derate nor a driven clock pin, and at the top of run r23 it read 30 to 38
# ps under the flat arrivals, so the latency is measured here under the
# tile's own constraints, as its flat clock check measures it. A placed
# tile has no tree, and its model an ideal clock, so its latency is zero.
# The top's views are written for integration alone, without a constraints
# file, and give no latency.
if {[info exists ::env(FLOW_SDC)]} {
  set clock_port [lindex $abstract_clocks 0]
  set latencies 0.0
  if {$routed} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set start [get_property [sta::get_port_pin [get_ports $clock_port]] arrival_max_rise]
    set latencies [lmap pin [all_registers -clock $clock_port -clock_pins] {
      expr {[get_property $pin arrival_max_rise] - $start}
    }]
  }
  set handle [open $stage_dir/${design}_${corner}_clock.txt w]
  puts $handle [format "%-16s %s" "clock pin" $clock_port]
  puts $handle [format "%-16s %d" "sinks" [expr {$routed ? [llength $latencies] : 0}]]
  puts $handle [format "%-16s %.1f" "late min" [tcl::mathfunc::min {*}$latencies]]
  puts $handle [format "%-16s %.1f" "late max" [tcl::mathfunc::max {*}$latencies]]
  close $handle
}
