# ============================================================================
# slices.tcl: bit-ordered metric and survivor columns per engine
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Registers by query
# ----------------------------------------------------------------------------

# Names follow the packed arrays: path_metric[10 s + b] and survivor[32 s + k],
# for state s, metric bit b and survivor bit k.
proc slice_register {engine register index} {
  set inst [[ord::get_db_block] findInst "$engine/$register\\\[$index\\\]_reg"]
  if {$inst eq "NULL"} {
    error "slices: $engine/$register\[$index\] not found"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Engine centres
# ----------------------------------------------------------------------------

# Columns stand at the centre of the engine's placement fence
proc engine_centre {engine} {
  set region [[ord::get_db_block] findRegion $engine]
  if {$region eq "NULL"} {
    error "slices: no placement region for $engine"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Column placement
# ----------------------------------------------------------------------------

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return NULL
}

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc column_free {x y_bottom count width} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set y_top [expr {$y_bottom + $count * $height}]
  for {set y $y_bottom} {$y < $y_top} {incr y $height} {
    set row [row_at $y]
    if {$row eq "NULL"} {
      return 0
    }
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      return 0
    }
  }
  foreach box $::blocked {
    lassign $box llx lly urx ury
    if {$lly < $y_top && $ury > $y_bottom && $llx < $x + $width && $urx > $x} {
      return 0
    }
  }
  return 1
}

set column_rows [expr {$slice_metric_bits + $slice_survivor_bits}]
set gap [expr {round($slice_column_gap_um * $dbu)}]
set sites [open $stage_dir/slice_sites.txt w]
set placed 0

foreach engine [dict keys $engine_quadrants] {
  lassign [engine_centre $engine] centre_x centre_y
  set width [[[slice_register $engine path_metric 0] getMaster] getWidth]
  set pitch [expr {$width + $gap}]
  set span [expr {$slice_states * $pitch - $gap}]
  set y_bottom [expr {$core_lly + round(($centre_y - $core_lly) / double($row_height) - $column_rows / 2.0) * $row_height}]

  for {set state 0} {$state < $slice_states} {incr state} {
    set x [expr {$centre_x - $span / 2 + $state * $pitch}]
    set x [expr {$core_llx + (($x - $core_llx) / $site_width) * $site_width}]
    set tries 0
    while {![column_free $x $y_bottom $column_rows $width]} {
      set x [expr {$x + $site_width}]
      if {[incr tries] > 40} {
        error "slices: no free column for $engine state $state"
      }
    }

    for {set row 0} {$row < $column_rows} {incr row} {
      if {$row < $slice_metric_bits} {
        set inst [slice_register $engine path_metric [expr {$slice_metric_bits * $state + $row}]]
      } else {
        set inst [slice_register $engine survivor [expr {$slice_survivor_bits * $state + $row - $slice_metric_bits}]]
      }
      set y [expr {$y_bottom + $row * $row_height}]
      $inst setOrient [[row_at $y] getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend blocked [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      puts $sites [format "%-44s %9.3f %9.3f %s" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
      incr placed
    }
  }
}
close $sites

puts "slices: $placed registers placed in [expr {[llength $engine_quadrants] / 2 * $slice_states}] columns"
write_db $stage_dir/slices.odb
