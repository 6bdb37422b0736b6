# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------

# The flops of each clock in scan_clock_chains form a chain of their own, so
# that no chain shifts from one clock to another. The rest share the others.
set clock_flops {}
foreach clock $scan_clock_chains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_flops [get_full_name $cell] $clock
  }
}

# Where scan_by_clock_group is set, a flop's clock group is the clock gate
# whose output net reaches its clock pin, or else its unit, since the clock
# tree gives each unit's ungated flops a tree of their own
set group_chains [expr {[info exists scan_by_clock_group] && $scan_by_clock_group}]
set flop_gates {}
if {$group_chains} {
  foreach gate [get_cells -hierarchical * -filter is_clock_gate] {
    set gate_inst [sta::sta_to_db_inst $gate]
    foreach iterm [[[$gate_inst getFirstOutput] getNet] getITerms] {
      dict set flop_gates [[$iterm getInst] getName] [$gate_inst getName]
    }
  }
}

set twins [dict values $scan_flop_twins]
set groups {}
foreach clock $scan_clock_chains {
  dict set groups $clock {}
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set group ""
  if {$group_chains} {
    set unit [odb::dbStringProperty_find $inst unit]
    if {[dict exists $flop_gates [$inst getName]]} {
      set group [dict get $flop_gates [$inst getName]]
    } elseif {$unit ne "NULL"} {
      set group [$unit getValue]
    }
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
  set clock ""
  if {[dict size $clock_flops]} {
    set full_name [get_full_name [get_cells [$inst getName]]]
    if {[dict exists $clock_flops $full_name]} {
      set clock [dict get $clock_flops $full_name]
    }
  }
  if {$clock ne ""} {
    dict lappend groups $clock $flop
  } else {
    lappend flops $flop
  }
}

# Rows of one half band alternate in x, so that the chain snakes. With a
# height given, strips of that height take the place of the rows.
proc snake {flops upward {height ""}} {
  if {$height eq ""} {
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  }
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $height)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap entry $order {lindex $entry 2}]
}

# A band runs up its western half and back down its eastern half, so that
# the chain starts and ends near the scan pins on the south edge
proc band_chain {flops} {
  set middle [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$middle - 1}]] 1] \
                 [snake [lrange $flops $middle end] 0]]
}

# A clock group snakes up through strips of height sqrt(3 A / n) for its n
# flops over an area A, the strip height that keeps a path through spread
# points short
proc group_path {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [snake $flops 1 [expr {max($row, sqrt(3.0 * $width * $height / [llength $flops]))}]]
}

# Nearest group next, from the scan input on
proc group_chain {flops port} {
  set members {}
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set paths {}
  dict for {group group_flops} $members {
    dict set paths $group [group_path $group_flops]
  }

  set scan_input [[ord::get_db_block] findBTerm "$::scan_in_port\[$port\]"]
  set box [[lindex [$scan_input getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set chain {}
  while {[dict size $paths]} {
    set best ""
    dict for {group path} $paths {
      foreach candidate [list $path [lreverse $path]] {
        lassign [[lindex $candidate 0] getLocation] first_x first_y
        set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $group
          set best_distance $distance
          set best_path $candidate
        }
      }
    }
    lappend chain {*}$best_path
    dict unset paths $best
    lassign [[lindex $chain end] getLocation] x y
  }
  return $chain
}

# Clock chains first, then the remaining flops cut into chains of equal
# length, by clock group or else in bands from west to east
set chains {}
set port $scan_chain_first
foreach clock $scan_clock_chains {
  if {$group_chains} {
    lappend chains [group_chain [dict get $groups $clock] $port]
  } else {
    lappend chains [band_chain [lsort -integer -index 1 [dict get $groups $clock]]]
  }
  incr port
}
if {$group_chains} {
  set sequence [group_chain $flops $port]
} else {
  set sequence [lsort -integer -index 1 $flops]
}
set band_count [expr {$scan_chain_count - [llength $scan_clock_chains]}]
set total [llength $sequence]
for {set chain 0} {$chain < $band_count} {incr chain} {
  set first [expr {$chain * $total / $band_count}]
  set last [expr {($chain + 1) * $total / $band_count - 1}]
  if {$group_chains} {
    lappend chains [lrange $sequence $first $last]
  } else {
    lappend chains [band_chain [lrange $sequence $first $last]]
  }
}

# A chain never ends on a synchronizer's first stage, whose output must
# reach only the second stage
if {$scan_sync_first ne ""} {
  set adjusted {}
  foreach chain $chains {
    if {[string match $scan_sync_first [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend adjusted $chain
  }
  set chains $adjusted
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs low until the chains exist. The tie goes
# with its net once nothing else uses it. Where scan_output_gate is set,
# each chain ends in an AND with scan_mode, as the tiles' chains do in the
# RTL, so that the scan outputs are constant in func.
if {$scan_output_gate ne ""} {
  lassign $scan_output_gate gate_master gate_chain_pin gate_mode_pin gate_output_pin
  set mode_net [[$block findBTerm $scan_mode_port] getNet]
}
set listing [open $stage_dir/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [expr {$scan_chain_first + $chain}]
  set scan_input [$block findBTerm "$scan_in_port\[$port\]"]
  set scan_output [$block findBTerm "$scan_out_port\[$port\]"]

  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$port\]"]
    $scan_input connect $net
  }

  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
    puts $listing [format "%2d %5d %s" $port $position [$inst getName]]
    incr position
  }

  set tie_net [$scan_output getNet]
  if {$tie_net ne "NULL"} {
    $scan_output disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $tie
    }
  }

  if {$scan_output_gate eq ""} {
    $scan_output connect $net
  } else {
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$port"]
    [$gate findITerm $gate_chain_pin] connect $net
    [$gate findITerm $gate_mode_pin] connect $mode_net
    set out_net [odb::dbNet_create $block "$scan_out_port\[$port\]"]
    [$gate findITerm $gate_output_pin] connect $out_net
    $scan_output connect $out_net

    set pin_box [[lindex [$scan_output getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $gate setPlacementStatus PLACED
  }

  puts "scan: chain $port holds $position flops"
}
close $listing
