# ============================================================================
# eco.tcl: timing and design-rule repair on the routed database
# ============================================================================

set stage_corners {SS TT FF}
set stage_slow_vt 1
source $::env(FLOW_SCRIPTS)/load.tcl

# A database floorplanned before a cell library joined the settings gets
# its LEF here, so that the swaps below find every master
foreach lef $cell_lefs {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own, since it rewrites the router's
# wires in the database that it reads. Nets that the repair changes get
# placement estimates, which the extracted values of every other net
# replace here.
source $::env(FLOW_SCRIPTS)/net_names.tcl
rename_instance_nets
set spef $stage_dir/routed.spef
exec env SPEF_OUTPUT=$spef STAGE_DIR=$stage_dir/extract \
  openroad -threads [thread_count] -exit -no_init -log $stage_dir/extract.log \
  $::env(FLOW_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr

# A swapped cell leaves its nets' delays stale, and a state that the
# repairs refuse (EST-0104), so the parasitics are read again after each
# round of swaps
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::stage_corners {
    read_spef -corner $corner $::spef
  }
}

set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]
read_parasitics
write_summary $stage_dir/reports/summary_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $stage_dir/reports/electrical_before.txt

# Each cell's outline and place, and each net's pins, before the repair.
# Masters that differ only in threshold voltage share outline and pins.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] {}]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A net whose pins the steps below change is read from the SPEF no more, and
# keeps a placement estimate like every net that the repair changes
proc write_spef_without {source target names} {
  set unwanted {}
  foreach name $names {
    dict set unwanted $name 1
  }
  set indices {}
  set skip 0
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $unwanted [string map {\\ {}} $name]]} {
      dict set indices $index 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set skip [expr {[dict exists $indices $key] || [dict exists $unwanted [string map {\\ {}} $key]]}]
    }
    if {!$skip} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $in
  close $out
  return [dict size $indices]
}

set extracted_spef $spef
set spef_left_out {}
proc leave_out_of_spef {names} {
  lappend ::spef_left_out {*}$names
  set ::spef $::stage_dir/routed_kept.spef
  set found [write_spef_without $::extracted_spef $::spef $::spef_left_out]
  puts "eco: $found of [llength $::spef_left_out] changed nets left out of the SPEF"
  read_parasitics
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# The tree builder gave one aligner leaf of run r23 three flops 21 to 46 um
# north of its buffer, under a cluster diameter of 50 um and again of 30 um
# (run r24), and the farthest flop's clock pin read 75.0 ps of slew at TT.
# A sink farther than the cluster diameter from its leaf buffer moves to the
# nearest leaf buffer of the same tree within that distance. Returns each
# move as the sink pin, its leaf net and the new leaf net.
proc far_leaf_sink_moves {reach_um} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] && [$net getFirstOutput] ne "NULL"} {
      dict lappend leaves $tree [list $net [inst_centre [[$net getFirstOutput] getInst]]]
    }
  }
  set moves {}
  dict for {tree nets} $leaves {
    foreach leaf $nets {
      lassign $leaf net driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [inst_centre [$iterm getInst]]
        set distance [distance_um $sink $driver]
        if {$distance <= $reach_um} {
          continue
        }
        set best ""
        set best_distance $reach_um
        foreach other $nets {
          set other_distance [distance_um $sink [lindex $other 1]]
          if {$other_distance <= $best_distance} {
            set best [lindex $other 0]
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          puts [format "eco: %s stays on %s, %.1f um away, with no leaf within %.0f um" \
            [$iterm getName] [$net getName] $distance $reach_um]
          continue
        }
        puts [format "eco: %s moves from %s (%.1f um) to %s (%.1f um)" [$iterm getName] \
          [$net getName] $distance [$best getName] $best_distance]
        lappend moves [list $iterm $net $best]
      }
    }
  }
  return $moves
}

set moved_leaves {}
set leaf_moves [far_leaf_sink_moves $cts_cluster_diameter]
if {[llength $leaf_moves]} {
  global_route -start_incremental
  foreach move $leaf_moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
    lappend moved_leaves [$from getName] [$to getName]
  }
  global_route -end_incremental
  leave_out_of_spef [lsort -unique $moved_leaves]
}

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------

# The design-rule repair below buffers and sizes on estimated wires, and in
# run r24 it left the pins over the slew limit that the extracted wires put
# there: reorder nets whose wire runs more than twice the distance between
# their pins (a 96 um hop with 42 fF, 371 ps at SS) and the tiles' constant
# ws_engine[2] pins, fed from a tie cell through a buffer 325 um away
# (1,252 ps). Each input pin over the limit on the extracted wires gets a
# tie cell of its own where its net is constant, and otherwise a buffer
# halfway between its driver and itself.
proc slew_violators {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [get_property $pin direction] eq "input" && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

proc tie_cell {inst} {
  return [expr {[[$inst getMaster] getName] in [list [lindex $::synth_tie_high 0] [lindex $::synth_tie_low 0]]}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The ties come first. Netlist edits leave the parasitics in a state that
# insert_buffer refuses (EST-0104), so the parasitics are read again before
# the repeaters.
set slew_ties 0
set slew_repeaters 0
set tie_loads {}
set repeater_loads {}
# The pins within the ECO's electrical margin of the limit are taken too:
# in run r24 two pins just under it before the second ECO pass were over it
# after (333.7 ps at wire2063/A). The margin is set on the design for this
# report alone, below the kit's input limit.
set_max_transition [expr {$abstract_pin_max_transition_ps * (1.0 - $eco_electrical_margin / 100.0)}] [current_design]
report_check_types -max_slew -violators > $stage_dir/reports/slew_margin.txt
set_max_transition $abstract_pin_max_transition_ps [current_design]
foreach name [slew_violators $stage_dir/reports/slew_margin.txt] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [tie_cell [$driver getInst]]} {
    continue
  }
  set source [$driver getInst]
  set source_net "NULL"
  if {[string match BUF* [[$source getMaster] getName]]} {
    set source_net [[$source findITerm A] getNet]
  }
  if {$source_net ne "NULL" && [$source_net getFirstOutput] ne "NULL"
      && [tie_cell [[$source_net getFirstOutput] getInst]]} {
    lappend tie_loads $name
  } else {
    lappend repeater_loads $name
  }
}

# A load of a constant net gets a tie cell of its own, placed at its pin
# and legalized with the other new cells. repair_tie_fanout would rebuild
# every tie net of the design (141 in run r24).
if {[llength $tie_loads]} {
  set changed {}
  global_route -start_incremental
  foreach name $tie_loads {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    set source [[$net getFirstOutput] getInst]
    set tie_master [[[[$source findITerm A] getNet] getFirstOutput] getInst]
    set tie [odb::dbInst_create $block [$tie_master getMaster] eco_tie_$slew_ties]
    set tie_net [odb::dbNet_create $block eco_tie_$slew_ties]
    lassign [iterm_xy $iterm] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie getFirstOutput] connect $tie_net
    lappend changed [$net getName]
    $iterm disconnect
    $iterm connect $tie_net
    puts "eco: $name gets a tie cell of its own in place of [$net getName]"
    incr slew_ties
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $net
    }
    set old_tie_net [[$tie_master getFirstOutput] getNet]
    if {[llength [$old_tie_net getITerms]] == 1 && ![llength [$old_tie_net getBTerms]]} {
      lappend changed [$old_tie_net getName]
      odb::dbNet_destroy $old_tie_net
      odb::dbInst_destroy $tie_master
    }
  }
  global_route -end_incremental
  leave_out_of_spef [lsort -unique $changed]
}

# A net's loads over the limit share one repeater, halfway from the driver
# to their centre. In run r24 they had one each (25 for 18 nets).
if {[llength $repeater_loads]} {
  set dbu [$block getDbUnitsPerMicron]
  set repeater_cell [lindex $route_slew_buffer_sizes 1]
  set net_loads {}
  foreach name $repeater_loads {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    dict lappend net_loads [[$iterm getNet] getName] $name
  }
  dict for {net_name names} $net_loads {
    set net [$block findNet $net_name]
    lassign [iterm_xy [$net getFirstOutput]] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach name $names {
      lassign [iterm_xy [sta::sta_to_db_pin [sta::find_pin $name]]] x y
      set load_x [expr {$load_x + $x / double([llength $names])}]
      set load_y [expr {$load_y + $y / double([llength $names])}]
    }
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    global_route -start_incremental
    insert_buffer -buffer_cell $repeater_cell -net $net_name -load_pins $names \
      -location [list $x $y] -buffer_name eco_repeater_$slew_repeaters -net_name eco_repeater_$slew_repeaters
    global_route -end_incremental
    puts [format "eco: %s gets a repeater at (%.1f, %.1f) for %s" $net_name $x $y [join $names {, }]]
    incr slew_repeaters
  }
  leave_out_of_spef [dict keys $net_loads]
}

# ----------------------------------------------------------------------------
# Clock groups on extracted wires
# ----------------------------------------------------------------------------

# The top's groups were balanced on global routes, and in run r23 their
# extracted arrivals came 15 to 67 ps earlier than there, the south row's
# tile pairs most, which took the flat skew to 119.4 ps. They are balanced
# again here before any timing repair. The nets that fed the delayed roots
# now reach the new delay buffers.
set clock_delay_count 0
if {$route_clock_groups} {
  source $::env(FLOW_SCRIPTS)/clock_groups.tcl
  set balanced [collect_clock_groups $tile_clock_latency]
  show_clock_groups "clock groups and gates on extracted wires"
  set target [balance_target $balanced $route_clock_derate]
  set clock_delay_count [balance_groups $balanced $target $route_clock_delay_step_ps $cts_delay_buffer \
    eco_clock_delay_ $route_clock_delay_limit {global_route -start_incremental} {global_route -end_incremental}]
  show_clock_groups "clock groups and gates after balance"

  # A delay buffer on a unit's clock gate is placed in the unit's module, so
  # its name carries the unit's path, and the writer may add a number to it.
  # In run r24 the match without the path missed the gates' buffers, and
  # their source net was read from the SPEF with pins it no longer had.
  set fed_nets {}
  foreach inst [$block getInsts] {
    if {[string match *eco_clock_delay_* [$inst getName]]} {
      lappend fed_nets [[[$inst findITerm A] getNet] getName]
    }
  }
  if {[llength $fed_nets]} {
    leave_out_of_spef [lsort -unique $fed_nets]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup misses are first repaired by swapping the LVT cells of each failing
# path to SLVT, and hold misses by swapping them to RVT where the cell's
# setup slack leaves room. Cells of another threshold voltage keep their
# outline, pins and wires, so these repairs need no routing, and the
# buffering repairs below act only where they fell short.
proc swap_vt {cell from to} {
  if {![regsub "_ASAP7_75t_$from\$" [get_property $cell ref_name] "_ASAP7_75t_$to" name]} {
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  [sta::sta_to_db_inst $cell] swapMaster $master
  return 1
}

proc clock_gate_or_latch {cell} {
  set name [get_property $cell ref_name]
  foreach pattern {ICG* DHL* DLL*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc skipped_slow_vt {cell} {
  set name [get_property $cell ref_name]
  foreach pattern $::eco_slow_vt_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc setup_slack_after {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# The paths include their clock network, whose drivers keep their cells
proc drives_clock {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The cells of a round's paths are listed before any is swapped, since a
# swap leaves the found paths stale
proc swap_paths {kind margin setup_floor rounds} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$kind eq "setup"} {
      set ends [find_timing_paths -path_delay max -scenes SS -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1]
    }
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        # A port's pin gives the cells on its net, and is passed over
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1} {
          dict set candidates [get_full_name $cell] $cell
        }
      }
    }
    set endpoints [llength $ends]
    unset ends

    set count 0
    dict for {name cell} $candidates {
      if {[dict exists $swapped $name] || [drives_clock $cell]} {
        continue
      }
      if {[clock_gate_or_latch $cell]} {
        set done 0
      } elseif {$kind eq "setup"} {
        set done [swap_vt $cell L SL]
      } elseif {[skipped_slow_vt $cell] || [setup_slack_after $cell] < $setup_floor} {
        set done 0
      } else {
        set done [swap_vt $cell L R]
      }
      if {$done} {
        dict set swapped $name 1
        incr count
      }
    }
    if {!$count} {
      break
    }
    read_parasitics
    puts [format "eco: %s swap round %d, %d endpoints under %.1f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" \
      $kind $round $endpoints $margin $count [sta::worst_slack -scene SS -max] [sta::worst_slack -min]]
  }
  return [dict size $swapped]
}

set fast_vt_cells [swap_paths setup $eco_setup_margin_ps 0 $eco_vt_swap_rounds]
scan_controls_live
set slow_vt_cells [swap_paths hold $eco_hold_margin_ps $eco_hold_swap_setup_ps $eco_vt_swap_rounds]
scan_controls_constant
write_summary $stage_dir/reports/summary_swapped.txt

# From here on the global router follows every change
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal
if {[catch {repair_shift_hold $eco_hold_margin_ps} message]} {
  puts "hold repair stopped: $message"
  foreach port $repair_live_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# A replaced cell leaves a parasitics state that the repairs refuse
# (EST-0104), so the slew drivers are sized after them
set slew_drivers [size_up_slew_drivers $route_slew_buffer_sizes 0]

# Only new and resized cells move: the others are locked while they are
# legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed or moved loses its wires, so that the router
# connects it again
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [footprint $inst] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $changed_cells cells added, resized or moved, [dict size $touched] nets touched, $rewired wires removed"

global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion.rpt
write_summary $stage_dir/reports/summary_repaired.txt

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the repair did not touch. In run r23 it stopped
# so in iteration 2 on one flop, and, with the wires of that flop's nets
# removed, again in iteration 2 on another, after 1.2 hours each time. The
# routing stage, which starts with no wires, never met it. So on that error
# every signal wire is removed and the routing starts again from the global
# routes alone, in a session of its own: in run r25 a second detailed_route
# in the session that had stopped counted that routing's 1,657 markers in
# every iteration, though its wires were those of a new session. The
# procedure returns the database that the fresh session wrote, or an empty
# string when this session routed.
proc route_eco {attempts} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::stage_dir/reports/route_drc.rpt \
      -droute_end_iter $::route_end_iteration -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {$attempts < 2 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }

  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: no access point for $pin, wires of all $removed routed nets removed, routed again in a new session"
  set unrouted $::stage_dir/eco_unrouted.odb
  write_db $unrouted
  set route_dir $::stage_dir/route
  file mkdir $route_dir/reports
  exec env STAGE_DIR=$route_dir STAGE_INPUT_DB=$unrouted ROUTE_END_ITERATION=$::route_end_iteration \
    openroad -threads [thread_count] -exit -no_init -log $route_dir/route.log \
    $::env(FLOW_SCRIPTS)/detail_route.tcl >@ stdout 2>@ stderr
  return $route_dir/routed.odb
}

# The router keeps some markers on the tree's rule-spaced nets beside the
# rails in every iteration (143 on the tile, which its sign-off routing
# check then passed), so the ECO's routing stops after ten iterations and
# the sign-off routing check judges what is left. With nothing changed the
# routed wires stand as they are.
set route_end_iteration 10
set violations "not routed"
set routed_db ""
if {[dict size $touched]} {
  set routed_db [route_eco $eco_route_attempts]
  if {$routed_db eq ""} {
    set violations [detailed_route_num_drvs]
  } else {
    set handle [open [file dirname $routed_db]/reports/summary.txt]
    set text [read $handle]
    close $handle
    if {![regexp {routing violations\s+(\d+)} $text -> violations]} {
      error "eco: no violation count in the new session's routing summary"
    }
  }
}

set handle [open $stage_dir/reports/summary.txt w]
puts $handle [format "%-24s %10d" "clock sinks moved" [llength $leaf_moves]]
puts $handle [format "%-24s %10d" "slew pins on own ties" $slew_ties]
puts $handle [format "%-24s %10d" "slew repeaters" $slew_repeaters]
puts $handle [format "%-24s %10d" "clock delay buffers" $clock_delay_count]
puts $handle [format "%-24s %10d" "cells swapped to SLVT" $fast_vt_cells]
puts $handle [format "%-24s %10d" "cells swapped to RVT" $slow_vt_cells]
puts $handle [format "%-24s %10d" "slew drivers sized up" $slew_drivers]
puts $handle [format "%-24s %10d" "cells changed" $changed_cells]
puts $handle [format "%-24s %10d" "nets rerouted" [dict size $touched]]
puts $handle [format "%-24s %10s" "routing violations" $violations]
close $handle

if {$routed_db eq ""} {
  write_db $stage_dir/eco.odb
} else {
  file copy -force $routed_db $stage_dir/eco.odb
}
