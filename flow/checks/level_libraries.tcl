# ============================================================================
# level_libraries.tcl: a level's Liberty files from its flow settings
# ============================================================================

# Each level's settings list its libraries. The kit's SRAM views are typical
# only and serve every corner. The tile's abstract views stay out, since a
# flat session reads the tile's own netlist. The settings name files of
# other stages through environment variables that these sessions do not
# set, so they are sourced with a copy of the environment that gives a
# placeholder for any variable that is missing. The result is the list of
# files and the level's clock port.
proc level_libraries {settings corner} {
  set handle [open $settings r]
  set text [string map {$::env( $::settings_env( $env( $::settings_env(} [read $handle]]
  close $handle

  set reader [interp create]
  $reader eval [list array set ::settings_env [array get ::env]]
  $reader eval {
    proc placeholder {name element operation} {
      if {![info exists ::settings_env($element)]} {
        set ::settings_env($element) unused
      }
    }
    trace add variable ::settings_env read placeholder
  }
  $reader eval $text
  set lib_dir [$reader eval {set lib_dir}]
  set dates [$reader eval {set lib_dates}]
  set libs {}
  foreach group [$reader eval {concat $lib_groups $lib_groups_fast_vt $lib_groups_slow_vt}] {
    set family [lindex [split $group _] 0]
    lappend libs $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_[dict get $dates $family].lib.gz
  }
  foreach lib [$reader eval {list $seq_lib $seq_lib_fast_vt $seq_lib_slow_vt}] {
    lappend libs [string map [list _SS_ _${corner}_] $lib]
  }
  foreach lib [$reader eval {set macro_lib}] {
    if {[string match $lib_dir/* $lib]} {
      lappend libs $lib
    }
  }
  set clock_port [$reader eval {set clock_port}]
  interp delete $reader
  return [list $libs $clock_port]
}
