#==============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
#==============================================================================

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Scan flops by location
#------------------------------------------------------------------------------

set twins [dict values $scan_flop_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Rows of one half band alternate in x, so that the chain snakes
proc snake {flops upward} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 $order]
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap entry $order {lindex $entry 2}]
}

# Each chain takes a band of the tile from west to east, runs up its western
# half and back down its eastern half, so that it starts and ends near the
# scan pins on the south edge.
set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set band [lrange $by_x $first $last]
  set middle [expr {[llength $band] / 2}]
  lappend chains [concat [snake [lrange $band 0 [expr {$middle - 1}]] 1] \
                         [snake [lrange $band $middle end] 0]]
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set ties {}
set listing [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_input [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_output [$block findBTerm "$scan_out_port\[$chain\]"]

  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_input connect $net
  }

  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $listing [format "%d %5d %s" $chain $position [$inst getName]]
    incr position
  }

  # The RTL ties the scan outputs low until the chains exist
  set old [$scan_output getNet]
  if {$old ne "NULL"} {
    $scan_output disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  $scan_output connect $net
  puts "scan: chain $chain holds $position flops"
}
close $listing

foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}
