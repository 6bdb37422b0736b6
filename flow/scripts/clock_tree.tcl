# ============================================================================
# clock_tree.tcl: clock tree, port budgets and repair at SS and FF
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl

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

# Tree buffers, and the delay buffers that balance the tree against the
# tiles' internal latency
proc is_clock_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# Each detached pin joins the nearest buffered net of the tree that grew from
# its own net, never a net behind a clock gate
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && $output ni $found} {
        lappend pending $output
      }
    }
  }
  return $found
}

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
set sram_buffer_master [[ord::get_db] findMaster $cts_sram_buffer]
set sram_pins {}
foreach {iterm net} $detached {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $net
}
dict for {name pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate [tree_nets [lindex $pins 1]] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || ![is_leaf_net $candidate]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no buffered clock net found for $name"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_[llength [$block getInsts]]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set output [odb::dbNet_create $block [$buffer getName]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach {iterm net} $pins {
    $iterm connect $output
  }
  puts "$name clock pins on [$buffer getName], fed from [$feed getName]"
}

source $::env(FLOW_SCRIPTS)/clock_repair.tcl
