# ============================================================================
# scan_insert.tcl: swap every flop for its scan twin
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# odb refuses a master swap that adds pins, so each flop is rebuilt under its
# own name with its D, CLK and QN nets. QN keeps its inversion, SE joins the
# scan enable, and SI stays open until the chains are stitched by location
# after global placement. Flops that match scan_exclude keep their masters.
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
  # The twin joins the original's placement fence and keeps its unit
  set group [$inst getGroup]
  set unit [odb::dbStringProperty_find $inst unit]
  if {$unit ne "NULL"} {
    set unit [$unit getValue]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_twins $name]] $inst_name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  if {$unit ne "NULL"} {
    odb::dbStringProperty_create $twin unit $unit
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $stage_dir/reports/scan_insert.txt w]
puts $handle [format "%-28s %6d" "flops swapped" $swapped]
puts $handle [format "%-28s %6d" "sequential cells kept" [llength $kept]]
foreach line [lsort $kept] {
  puts $handle "  $line"
}
close $handle

write_db $stage_dir/scan.odb
