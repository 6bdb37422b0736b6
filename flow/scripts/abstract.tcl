# ============================================================================
# abstract.tcl: layout view and timing model, one corner
# ============================================================================

source $::env(FLOW_SETTINGS)
set stage_dir $::env(STAGE_DIR)
set corner $::env(ABSTRACT_CORNER)
file mkdir $stage_dir/reports

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# One corner per session. With several loaded, every model takes the slow
# clock-to-output, which hides hold misses at the top.
set timing_libs {}
foreach group [concat $lib_groups $lib_groups_fast_vt] {
  set family [lindex [split $group _] 0]
  lappend timing_libs $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_[dict get $lib_dates $family].lib.gz
}
foreach lib [list $seq_lib $seq_lib_fast_vt] {
  lappend timing_libs [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $macro_lib {
  lappend timing_libs [string map [list _SS. _${corner}.] $lib]
}

suppress_message STA 1212

foreach lib $timing_libs {
  read_liberty $lib
}

read_db $::env(ABSTRACT_DB)

# ----------------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------------

# The model carries no port driver, derate or uncertainty, because the top
# applies its own to every arc of the tile.
foreach {clock period} $abstract_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}

source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed block brings its clock tree into the arcs, with the parasitics
# that its final stage extracted. A placed one is timed
# with an ideal clock.
if {$routed} {
  read_spef [file rootname $::env(ABSTRACT_DB)].spef
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set model $stage_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The model lists the supply ports as plain inputs. They are removed, so that
# its signal pins are those of the RTL and the LEF.
set handle [open $model r]
set text [read $handle]
close $handle
regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text "" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# The layout view does not depend on the corner, so the slow session writes it.
# Every layer that the block uses is blocked whole, so the level above
# crosses it only on layers it leaves free.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}

set handle [open $stage_dir/reports/abstract_$corner.txt w]
puts $handle [format "%-16s %s" "database" $::env(ABSTRACT_DB)]
puts $handle [format "%-16s %s" "clock" [expr {$routed ? "propagated, extracted" : "ideal, placement estimate"}]]
close $handle
