# ============================================================================
# clock_groups.tcl: clock tree queries, groups and delay buffers
# ============================================================================

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

# Buffers and inverters, including the builder's dummy loads
proc is_clock_buffer {inst} {
  set cell [sta::find_liberty_cell [master_name $inst]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [master_name $inst]]
}

# Nets of the tree grown from a root net, through buffers only
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set output [$output getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend pending $output
      }
    }
  }
  return $found
}

# Sink pins of a tree: every input on it that is not a clock buffer's
proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Sinks of a group's root buffer. The gates' group is balanced on the flops
# behind its clock gates.
proc group_tree_sinks {root_name} {
  set root [[ord::get_db_block] findInst $root_name]
  set sinks [tree_sinks [[$root getFirstOutput] getNet]]
  if {$root_name eq "clock_gates_root"} {
    set sinks [concat {*}[lmap gate $sinks {tree_sinks [[[$gate getInst] findITerm GCLK] getNet]}]]
  }
  return $sinks
}

# Root buffers of the top's own groups, by name
proc top_group_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(.+)_root$} $name -> group] && $group ne "tile"} {
      dict set roots $group $name
    }
  }
  return $roots
}

# The tile's internal latency, the middle of the late arrivals at its flops
# and SRAMs that the tile's views list at the slow corner
proc tile_internal_latency {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set latency {}
  foreach kind {min max} {
    if {![regexp -line "^late $kind +(\\S+)\$" $text -> value]} {
      error "no late $kind in $path"
    }
    lappend latency $value
  }
  set middle [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
  set ::tile_internal_half_range [expr {([lindex $latency 1] - [lindex $latency 0]) / 2.0}]
  puts [format "tile internal clock latency: %.1f to %.1f ps, middle %.1f ps" {*}$latency $middle]
  return $middle
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is a root buffer (group_roots), the sinks whose mean late arrival
# it sets (group_sinks) and an offset added to each sink's arrival
# (group_offsets), which for a tile pin is the tile's internal latency
proc group_arrivals {group} {
  set offset [dict get $::group_offsets $group]
  set arrivals {}
  foreach iterm [dict get $::group_sinks $group] {
    lappend arrivals [expr {[get_property [sta::find_pin [$iterm getName]] arrival_max_rise] + $offset}]
  }
  return $arrivals
}

proc group_mean {group} {
  set arrivals [group_arrivals $group]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc show_clock_groups {title} {
  puts $title
  foreach group [dict keys $::group_roots] {
    set arrivals [group_arrivals $group]
    set sinks [dict get $::group_sinks $group]
    set earliest [lsearch -exact -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
    set latest [lsearch -exact -real $arrivals [tcl::mathfunc::max {*}$arrivals]]
    puts [format "  %-22s %5d sinks, late arrival %6.1f to %6.1f ps, mean %6.1f ps, %s to %s" $group \
      [llength $arrivals] [lindex $arrivals $earliest] [lindex $arrivals $latest] \
      [group_mean $group] [[lindex $sinks $earliest] getName] [[lindex $sinks $latest] getName]]
  }
}

# One delay buffer in front of a group's root, beside it. The root is a
# buffer or a clock gate.
proc delay_group_root {group buffer_cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst [dict get $::group_roots $group]]
  set root_input [$root findITerm [expr {[is_clock_gate $root] ? "CLK" : "A"}]]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell $buffer_cell -net [[$root_input getNet] getName] \
    -load_pins [list [$root_input getName]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
}

# Each clock gate on the gates' tree as a group of its own, with the flops
# behind it as its sinks
proc add_gate_groups {} {
  set names {}
  set root [[ord::get_db_block] findInst clock_gates_root]
  if {$root eq "NULL"} {
    return $names
  }
  foreach iterm [tree_sinks [[$root getFirstOutput] getNet]] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
      continue
    }
    set name [$gate getName]
    lappend names $name
    dict set ::group_roots $name $name
    dict set ::group_sinks $name [tree_sinks [[$gate findITerm GCLK] getNet]]
    dict set ::group_offsets $name 0.0
  }
  return $names
}

# The top's groups: each tile pair, whose sinks are tile clock pins offset
# by the tile's internal latency, each region tree of the top and each clock
# gate on the gates' tree. Returns the groups to balance, and leaves the
# gates' names in gate_names.
proc collect_clock_groups {latency_file} {
  set ::group_roots {}
  set ::group_sinks {}
  set ::group_offsets {}
  set tile_internal [tile_internal_latency $latency_file]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_tile_pair_* $name]} {
      dict set ::group_roots $name $name
      dict set ::group_sinks $name [tree_sinks [[$inst getFirstOutput] getNet]]
      dict set ::group_offsets $name $tile_internal
    }
  }
  set pairs [dict keys $::group_roots]
  set regions {}
  dict for {group root} [top_group_roots] {
    dict set ::group_roots $group $root
    dict set ::group_sinks $group [group_tree_sinks $root]
    dict set ::group_offsets $group 0.0
    if {$group ne "gates"} {
      lappend regions $group
    }
  }
  set ::gate_names [add_gate_groups]
  return [concat $pairs $regions $::gate_names]
}

# Latency target for delay buffers that can only make a group later. Each
# candidate from the earliest to the latest group mean moves every earlier
# group's mean to it, and the target is the one with the least flat skew, the
# latest late arrival less the earliest early one under the given derate.
# A group with a tile pin offset spans the tile's internal latency range too.
proc balance_target {names derate} {
  set windows {}
  foreach name $names {
    set arrivals [group_arrivals $name]
    set mean [group_mean $name]
    set width [expr {[dict get $::group_offsets $name] != 0.0 ? $::tile_internal_half_range : 0.0}]
    lappend windows [list $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean - $width}] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $mean + $width}]]
  }
  set means [lmap window $windows {lindex $window 0}]
  set best ""
  for {set target [tcl::mathfunc::min {*}$means]} {$target <= [tcl::mathfunc::max {*}$means] + 0.5} {set target [expr {$target + 1.0}]} {
    set early 1e9
    set late -1e9
    foreach window $windows {
      lassign $window mean below above
      set moved [expr {max($mean, $target)}]
      set early [expr {min($early, $moved + $below)}]
      set late [expr {max($late, $moved + $above)}]
    }
    set skew [expr {(1.0 + $derate) * $late - (1.0 - $derate) * $early}]
    if {$best eq "" || $skew < [lindex $best 1] - 0.05} {
      set best [list $target $skew $late]
    }
  }
  puts [format "clock balance target %.1f ps: flat skew %.1f ps and latest arrival %.1f ps expected with %.0f%% derate" \
    {*}$best [expr {$derate * 100}]]
  return [lindex $best 0]
}

# Delay buffers in front of each early group's root until its mean is within
# half a buffer's delay of the target, the first buffer's delay being taken
# as the given step. The scripts before and after each buffer keep the
# parasitics current. A buffer unloads the net that feeds its group, which
# makes the other groups on that net earlier, so the groups are passed over
# again until none takes a buffer. Returns the buffers placed.
proc balance_groups {names target step buffer_cell prefix limit before after} {
  set count 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set placed 0
    foreach name $names {
      set delay $step
      while {$target - [group_mean $name] >= max($delay / 2.0, 4.0) && $count < $limit} {
        set mean [group_mean $name]
        uplevel #0 $before
        delay_group_root $name $buffer_cell $prefix$count
        uplevel #0 $after
        set delay [expr {[group_mean $name] - $mean}]
        incr count
        incr placed
      }
    }
    puts "clock balance pass $pass: $placed delay buffers"
    if {!$placed} {
      break
    }
  }
  return $count
}
