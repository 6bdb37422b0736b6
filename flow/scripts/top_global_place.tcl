#==============================================================================
# top_global_place.tcl  Global placement, top scan chains and repair
#==============================================================================

source $::env(FLOW_SCRIPTS)/top_load.tcl

set sdc_mode func
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# The fabric domain's flops form the first chain alone, so that no chain
# shifts from one clock to the other. The core flops are cut into bands from
# west to east, and each band's chain runs up its western half and back down
# its eastern half.
set twins [dict values $scan_flop_twins]
set fab_flops {}
foreach cell [all_registers -clock fab_clk -cells] {
  lappend fab_flops [get_full_name $cell]
}

set fab_chain {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[get_full_name [get_cells [$inst getName]]] in $fab_flops} {
    lappend fab_chain $flop
  } else {
    lappend core_flops $flop
  }
}

proc snake {flops upward} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap entry $order {lindex $entry 2}]
}

proc band_chain {flops} {
  set middle [expr {[llength $flops] / 2}]
  return [concat [snake [lrange $flops 0 [expr {$middle - 1}]] 1] \
                 [snake [lrange $flops $middle end] 0]]
}

set chains [list [band_chain [lsort -integer -index 1 $fab_chain]]]
set core_chains [expr {$scan_chain_count - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [band_chain [lrange $by_x $first $last]]
}

# A chain never ends on a synchronizer's first stage, whose output must
# reach only the second stage
set adjusted {}
foreach chain $chains {
  if {[string match $scan_sync_first [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend adjusted $chain
}
set chains $adjusted

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

# Each chain ends in an AND with scan_mode, as the tiles' chains do in the
# RTL, so that the scan outputs are constant in func. The RTL's tie on the
# port is removed with its net when nothing else uses it.
lassign $scan_output_gate gate_master gate_chain_pin gate_mode_pin gate_output_pin
set mode_net [[$block findBTerm $scan_mode_port] getNet]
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

  set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$port"]
  [$gate findITerm $gate_chain_pin] connect $net
  [$gate findITerm $gate_mode_pin] connect $mode_net
  set out_net [odb::dbNet_create $block "$scan_out_port\[$port\]"]
  [$gate findITerm $gate_output_pin] connect $out_net
  $scan_output connect $out_net

  set pin_box [[lindex [$scan_output getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $gate setPlacementStatus PLACED

  puts "scan: chain $port holds $position flops"
}
close $listing

#------------------------------------------------------------------------------
# Port buffers and repair
#------------------------------------------------------------------------------

# scan_en and scan_mode are constant in each mode, yet they switch between
# modes and scan_en reaches every flop, so repair takes them as live inputs
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports $scan_mode_port]

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $repair_wire_um
repair_timing -setup -setup_margin $repair_margin_ps

#------------------------------------------------------------------------------
# Legal placement
#------------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_design_area

write_db $stage_dir/placed.odb
