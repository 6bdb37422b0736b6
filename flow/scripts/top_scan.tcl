#==============================================================================
# top_scan.tcl  Scan twins for the top's own flops
#==============================================================================

source $::env(FLOW_SCRIPTS)/top_load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

#------------------------------------------------------------------------------
# Scan twins
#------------------------------------------------------------------------------

# Each flop is rebuilt under its own name with its D, CLK and QN nets, since
# odb refuses a master swap that adds pins. SE joins scan_en, and SI stays
# open until the chains are stitched after global placement. The reset
# synchronizers keep their plain flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set inst_name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $inst_name]} {
      set excluded 1
    }
  }
  if {$excluded || ![dict exists $scan_flop_twins $name]} {
    if {[[$inst getMaster] isSequential]} {
      lappend kept "$inst_name $name"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_twins $name]] $inst_name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

global_connect

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set handle [open $stage_dir/reports/scan_insert.txt w]
puts $handle [format "%-28s %6d" "flops swapped" $swapped]
puts $handle [format "%-28s %6d" "sequential cells kept" [llength $kept]]
foreach line [lsort $kept] {
  puts $handle "  $line"
}
close $handle

write_db $stage_dir/scan.odb
