# ============================================================================
# load.tcl: settings, libraries and database of a stage
# ============================================================================

source $::env(FLOW_SETTINGS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# SLVT, RVT, the smallest sizes and the flops without scan twins stay out
# of repair. RVT is read only from the ECO stage on.
proc apply_dont_use {} {
  foreach pattern $::repair_dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Functional constraints and placement parasitics. The SDC and the kit's RC
# script are evaluated at global level, where they keep their variables.
proc read_func_constraints {} {
  uplevel #0 {
    set sdc_mode func
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
  }
}

# Clock pin on an M5 track at the centre of the south edge, the other ports
# in their groups
proc place_pin_groups {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]

  set clock_x [expr {round($width / 2 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $::clock_port -layer $::pin_layer_vertical \
    -location [list $clock_x 0] -pin_size {0.024 0.24} -force_to_die_boundary

  foreach {edge from to patterns} $::pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set length [expr {$edge in {west east} ? $height : $width}]
    set start [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
    set side [dict get {west left east right south bottom north top} $edge]
    set_io_pin_constraint -pin_names $names -region $side:$start-$end
  }

  # The pin placer keeps its own pins apart but not from the clock pin: in
  # run r19 it put fab_clk on the next M5 track, and the router could not
  # clear the spacing marker between the two pins
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
    -corner_avoidance $::pin_corner_gap_um -min_distance 0.096 \
    -exclude bottom:[format %.3f [expr {$clock_x - 0.5}]]-[format %.3f [expr {$clock_x + 0.5}]]
}

# Setup is repaired in the functional mode, where the scan controls are
# constant. Hold is repaired with them live, so that the scan paths into SI
# get their hold buffers too, and the mode is then restored.
#
# The ports in repair_hold_inputs have no hold check in the functional mode
# but one in shift, where they feed the chains' first flops. Their exception
# is lifted for the repair and set again after it.
proc scan_controls_live {} {
  foreach port $::repair_live_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[llength $::repair_hold_inputs]} {
    unset_path_exceptions -hold -from [get_ports $::repair_hold_inputs]
  }
}

proc scan_controls_constant {} {
  if {[llength $::repair_hold_inputs]} {
    set_false_path -hold -from [get_ports $::repair_hold_inputs]
  }
  foreach port $::repair_live_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

proc repair_shift_hold {margin} {
  scan_controls_live
  repair_timing -hold -hold_margin $margin
  scan_controls_constant
}

# repair_design leaves some buffers over the slew limit: in runs r19 and r22
# the window-start buffers in the aligner that drive two tiles across the die
# (553 ps at SS against 320 ps). Each buffer whose output still breaks the
# limit takes the next size of the ladder until it meets the limit less the
# margin, or is the largest. Returns the buffers sized.
proc size_up_slew_drivers {sizes margin_percent} {
  set report [file join $::stage_dir reports slew_drivers.txt]
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set sized {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set step [lsearch -exact $sizes [get_property $cell ref_name]]
    if {$step < 0} {
      set step [expr {[regexp {^BUFx[12]_} [get_property $cell ref_name]] ? -1 : [llength $sizes]}]
    }
    while {$step < [llength $sizes] - 1
           && [get_property $pin slew_max] > $limit * (1.0 - $margin_percent / 100.0)} {
      incr step
      replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $step]] 0]
      dict set sized [get_full_name $cell] [lindex $sizes $step]
    }
  }
  dict for {name master} $sized {
    puts [format "slew driver %s sized to %s" $name $master]
  }
  return [dict size $sized]
}

# An SRAM's clock pins get a buffer of their own beside them, fed from the
# net that feeds the nearest driver of the given leaf nets
proc buffer_sram_clock {name pins leaf_nets buffer_cell} {
  set block [ord::get_db_block]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate $leaf_nets {
    lassign [[$candidate getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no leaf net found for $name"
  }

  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master clock_sram_[llength [$block getInsts]]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set output [odb::dbNet_create $block [$buffer getName]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  puts "$name clock pins on [$buffer getName], fed from [$feed getName]"
}

# Slack at each corner and the instance count of a stage
proc write_summary {path} {
  set handle [open $path w]
  foreach {label side corner} {"setup WNS" max SS "setup TNS" max SS "hold WNS" min FF "hold WNS" min SS} {
    if {[info exists ::stage_corners]} {
      if {$corner ni $::stage_corners} {
        continue
      }
      set scene [list -scene $corner]
    } elseif {$corner eq "SS"} {
      set scene {}
    } else {
      continue
    }
    if {[string match *TNS $label]} {
      set value [sta::total_negative_slack {*}$scene -$side]
    } else {
      set value [sta::worst_slack {*}$scene -$side]
    }
    puts $handle [format "%-24s %10.1f ps" "$label ($corner)" $value]
  }
  puts $handle [format "%-24s %10d" "instances" [llength [[ord::get_db_block] getInsts]]]
  close $handle
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Stages up to placement time at SS alone. From the clock tree on, a stage
# sets stage_corners to {SS FF}, so that hold is repaired at the fast corner,
# and the repairs on routes to {SS TT FF}, since hold at the top missed at
# the typical corner too.
# The SRAMs have a typical view only, which serves every corner. RVT is read
# from the ECO stage on, where hold paths may be swapped to it.
proc corner_libraries {corner} {
  set groups [concat $::lib_groups $::lib_groups_fast_vt]
  set sequential [list $::seq_lib $::seq_lib_fast_vt]
  if {[info exists ::stage_slow_vt]} {
    lappend groups {*}$::lib_groups_slow_vt
    lappend sequential $::seq_lib_slow_vt
  }
  set libs {}
  foreach group $groups {
    set family [lindex [split $group _] 0]
    lappend libs $::lib_dir/asap7sc7p5t_${group}_${corner}_nldm_[dict get $::lib_dates $family].lib.gz
  }
  foreach lib $sequential {
    lappend libs [string map [list _SS_ _${corner}_] $lib]
  }
  foreach lib $::macro_lib {
    lappend libs [string map [list _SS. _${corner}.] $lib]
  }
  return $libs
}

# Timing groups on output pins of the kit Liberty, read correctly
suppress_message STA 1212

# A macro model with an early model beside it, as the tile has, times min
# paths with the early one and max paths with the other
proc read_corner_library {lib corner_option} {
  set early [file rootname $lib]_min.lib
  if {[file isfile $early]} {
    read_liberty {*}$corner_option -max $lib
    read_liberty {*}$corner_option -min $early
  } else {
    read_liberty {*}$corner_option $lib
  }
}

# Kit libraries come first, so that the session's units are ps and fF
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [corner_libraries $corner] {
      read_corner_library $lib [list -corner $corner]
    }
  }
} else {
  foreach lib [corner_libraries SS] {
    read_corner_library $lib {}
  }
}

# ----------------------------------------------------------------------------
# Layout views or the previous stage's database
# ----------------------------------------------------------------------------

if {[info exists ::env(STAGE_INPUT_DB)] && $::env(STAGE_INPUT_DB) ne ""} {
  read_db $::env(STAGE_INPUT_DB)
  apply_dont_use
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lef] {
    read_lef $lef
  }
}
