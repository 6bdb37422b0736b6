# ============================================================================
# clock_tree.tcl: clock tree, port budgets and repair at SS and FF
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_groups.tcl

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

# A leaf net drives registers, not only further buffers
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer, so that its pins arrive with the
# flops. Its two pins load a leaf ten times more than a flop, which on a
# shared leaf broke the clock slew limit.
set sram_pins {}
foreach {iterm net} $detached {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $net
}
dict for {name pins} $sram_pins {
  set leaf_nets {}
  foreach net [tree_nets [lindex $pins 1]] {
    if {[$net getFirstOutput] ne "NULL" && [is_leaf_net $net]} {
      lappend leaf_nets $net
    }
  }
  buffer_sram_clock $name [lmap {iterm net} $pins {set iterm}] $leaf_nets $cts_sram_buffer
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The builder balances the clock gates' branches against the free flops only
# coarsely, and the free leaves near the clock pin arrived up to 25 ps ahead
# of the gated ones. A leaf gets delay buffers in front of its driver for as
# long as its latest sink stays within a quarter step of the tile's latest
# sink before balance.
set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# Leaf nets: a tree buffer driving flops only. The nets into the clock
# gates and the SRAM stay as built.
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set sinks {}
  set pure 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![dict exists $register_pins $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
      set pure 0
      break
    }
    lappend sinks $iterm
  }
  if {$pure && [llength $sinks]} {
    dict set leaves [$driver getInst] $sinks
  }
}

proc leaf_latest {sinks} {
  return [tcl::mathfunc::max {*}[lmap iterm $sinks { late_arrival $iterm }]]
}

set latest 0.0
foreach iterm [dict keys $register_pins] {
  set latest [expr {max($latest, [late_arrival $iterm])}]
}
puts [format "clock leaves: %d, latest sink %.1f ps" [dict size $leaves] $latest]
if {![dict size $leaves]} {
  error "no clock leaf found"
}

# Delay passes, each step measured on its own leaf
set dbu [$block getDbUnitsPerMicron]
set delay_count 0
set steps {}
dict for {driver sinks} $leaves {
  dict set steps $driver $cts_delay_step_ps
}
for {set pass 0} {$pass < $cts_delay_passes} {incr pass} {
  set inserted {}
  dict for {driver sinks} $leaves {
    set before [leaf_latest $sinks]
    set after [expr {$before + [dict get $steps $driver]}]
    if {$after > $latest + $cts_delay_excess_ps || $delay_count >= $cts_delay_limit} {
      continue
    }
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $cts_delay_buffer -net [[$input getNet] getName] \
      -load_pins [list [$input getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
    lappend inserted $driver $before
    incr delay_count
  }
  if {![llength $inserted]} {
    break
  }
  estimate_parasitics -placement
  foreach {driver before} $inserted {
    set step [expr {[leaf_latest [dict get $leaves $driver]] - $before}]
    dict set steps $driver [expr {max($step, 1.0)}]
  }
}
puts "clock delay buffers: $delay_count"

source $::env(FLOW_SCRIPTS)/clock_repair.tcl
