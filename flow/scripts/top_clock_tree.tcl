# ============================================================================
# top_clock_tree.tcl: top clock trunks, region trees and balance
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_groups.tcl

read_func_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width_um [expr {[$die dx] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM and tile clock pins off the net
# ----------------------------------------------------------------------------

set detached {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {$master ni $cts_detached_masters && $master ne $tile_name} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} {
      continue
    }
    if {$master eq $tile_name} {
      lappend tile_pins $iterm
    } else {
      lappend detached $iterm $net
    }
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [expr {[llength $detached] / 2}], tile clock pins: [llength $tile_pins]"

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm $clock_port] getNet]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x_um [expr {[$port_box xMin] / double($dbu)}]
set port_y_um [expr {[$port_box yMax] / double($dbu) + 2.0}]
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]

# A placed buffer from input_net to a new net of the same name as the buffer
proc trunk_buffer {name x_um y_um input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x_um * $::dbu)}] [expr {round($y_um * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# ----------------------------------------------------------------------------
# Group nets of the top's own sinks
# ----------------------------------------------------------------------------

# The top's flops lie in the units' regions round the tiles. Each unit gets
# a tree of its own, found by the unit that the floorplan gave each cell,
# and the clock gates a net of their own, so that the gated flops can be
# balanced against the free ones. One tree over all strips reached its flops
# 190 ps apart, and one over the tile reset copies in the channels broke
# the clock slew limit.
set clock_groups gates
foreach unit [dict keys $unit_regions] {
  lappend clock_groups [string range $unit 2 end]
}
set group_nets {}
foreach group $clock_groups {
  dict set group_nets $group [trunk_buffer clock_${group}_root $port_x_um $port_y_um $clock_net]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clock_*_root [$inst getName]]} {
    continue
  }
  if {[is_clock_gate $inst]} {
    set group gates
  } else {
    set unit [odb::dbStringProperty_find $inst unit]
    if {$unit eq "NULL"} {
      error "clock tree: [$inst getName] belongs to no unit"
    }
    set group [string range [$unit getValue] 2 end]
  }
  $iterm disconnect
  $iterm connect [dict get $group_nets $group]
}

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------

# An H-tree by hand to the eight tile pins: a root between the rows, one
# buffer for each row, and one for each pair of tiles, all in the channels
# and strips beside the pins
set rows {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows $y [list [expr {$x / double($dbu)}] $iterm]
}
set row_ys [lsort -integer [dict keys $rows]]
set pin_xs {}
dict for {y entries} $rows {
  foreach entry $entries {
    lappend pin_xs [lindex $entry 0]
  }
}
set middle_x_um [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set middle_y_um [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2.0 / $dbu}]
set tile_root_net [trunk_buffer clock_tile_root $middle_x_um $middle_y_um $clock_net]
set row_index 0
foreach y $row_ys {
  set buffer_y_um [expr {$y / double($dbu) - $tile_trunk_offset_um}]
  set row_net [trunk_buffer clock_tile_row_$row_index $middle_x_um $buffer_y_um $tile_root_net]
  set entries [lsort -real -index 0 [dict get $rows $y]]
  for {set first 0} {$first < [llength $entries]} {incr first 2} {
    set pair [lrange $entries $first [expr {$first + 1}]]
    set pair_x_um [expr {([lindex $pair 0 0] + [lindex $pair end 0]) / 2.0}]
    set pair_net [trunk_buffer clock_tile_pair_${row_index}_[expr {$first / 2}] $pair_x_um $buffer_y_um $row_net]
    foreach entry $pair {
      [lindex $entry 1] connect $pair_net
    }
  }
  incr row_index
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Listed nets only: the unit nets, every net behind a clock gate, and the
# fabric clock. The tile trunk above stays as built.
set tree_roots [dict values $group_nets]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_roots [[$inst findITerm GCLK] getNet]
  }
}
foreach port $tree_other_clock_ports {
  lappend tree_roots [[$block findBTerm $port] getNet]
}
# The builder splits the names at spaces, so they go as one plain string
set tree_root_names [join [lmap net $tree_roots {$net getName}] " "]

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -clk_nets $tree_root_names

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer of the units' trees, so that its pins
# arrive with the flops there. On a shared leaf the SRAM pins broke the
# clock slew limit. A leaf net is one that drives flops.
set leaf_nets {}
foreach group $clock_groups {
  if {$group eq "gates"} {
    continue
  }
  foreach net [tree_nets [dict get $group_nets $group]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
        lappend leaf_nets $net
        break
      }
    }
  }
}

set sram_pins {}
foreach {iterm net} $detached {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_pins {
  buffer_sram_clock $name $pins $leaf_nets $cts_sram_buffer
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

set tile_internal_ps [tile_internal_latency $tile_clock_latency]

# Each group has a root buffer and the sinks whose mean late arrival it sets
set group_roots [dict create tiles clock_tile_root]
set group_sinks [dict create tiles $tile_pins]
set group_offsets [dict create tiles $tile_internal_ps]
foreach group $clock_groups {
  dict set group_roots $group clock_${group}_root
  dict set group_sinks $group [group_tree_sinks clock_${group}_root]
  dict set group_offsets $group 0.0
}

show_clock_groups "clock groups before balance"

# Delay buffers go in front of each early group's root until its mean is
# within half a buffer of the latest group's
set target 0.0
foreach group [dict keys $group_roots] {
  set target [expr {max($target, [group_mean $group])}]
}
set delay_count 0
set group_steps {}
foreach group [dict keys $group_roots] {
  set step 0.0
  while {1} {
    set gap [expr {$target - [group_mean $group]}]
    if {$gap < max($step / 2.0, 4.0) || $delay_count >= $cts_delay_limit} {
      break
    }
    set before [group_mean $group]
    delay_group_root $group $cts_delay_buffer clock_delay_$delay_count
    estimate_parasitics -placement
    set step [expr {[group_mean $group] - $before}]
    dict set group_steps $group $step
    incr delay_count
  }
}
puts "clock delay buffers: $delay_count"
detailed_placement
estimate_parasitics -placement
show_clock_groups "clock groups after legalization"

# Every buffer of a chain is inserted at its root and measured there, and
# legalization then spreads the chain: in run r25 the configuration
# decoder's 14 buffers spread over 26.4 um and its group ended 27 ps after
# the target. A group later than the target by half a step loses the
# buffer next to its root until it is not, and the chains are legalized
# again.
set removed_delays 0
dict for {group step} $group_steps {
  set root [$block findInst [dict get $group_roots $group]]
  while {[group_mean $group] - $target >= max($step / 2.0, 4.0)} {
    set root_input [$root findITerm [expr {[is_clock_gate $root] ? "CLK" : "A"}]]
    set chain_net [$root_input getNet]
    set delay [[$chain_net getFirstOutput] getInst]
    if {![string match *clock_delay_* [$delay getName]]} {
      break
    }
    set source_net [[$delay findITerm A] getNet]
    $root_input disconnect
    $root_input connect $source_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $chain_net
    estimate_parasitics -placement
    incr removed_delays
  }
}
puts "clock delay buffers removed after legalization: $removed_delays"
detailed_placement
estimate_parasitics -placement
show_clock_groups "clock groups after balance"

source $::env(FLOW_SCRIPTS)/clock_repair.tcl
