#==============================================================================
# top_load.tcl  Settings, libraries and database of a top stage
#==============================================================================

source $::env(FLOW_SETTINGS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

#------------------------------------------------------------------------------
# Liberty at SS
#------------------------------------------------------------------------------

# Kit libraries first, so that the session's units are ps and fF. The tile
# model is the slow one, and the SRAMs have a typical view only.
set timing_libs {}
foreach group [concat $lib_groups $lib_groups_fast_vt] {
  set family [lindex [split $group _] 0]
  lappend timing_libs $lib_dir/asap7sc7p5t_${group}_SS_nldm_[dict get $lib_dates $family].lib.gz
}
lappend timing_libs $seq_lib $seq_lib_fast_vt {*}$macro_lib

suppress_message STA 1212

foreach lib $timing_libs {
  read_liberty $lib
}

#------------------------------------------------------------------------------
# Layout views and database
#------------------------------------------------------------------------------

if {[info exists ::env(STAGE_INPUT_DB)] && $::env(STAGE_INPUT_DB) ne ""} {
  read_db $::env(STAGE_INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lef] {
    read_lef $lef
  }
}

proc apply_dont_use {} {
  foreach pattern $::repair_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
}

if {[info exists ::env(STAGE_INPUT_DB)] && $::env(STAGE_INPUT_DB) ne ""} {
  apply_dont_use
}
