# ============================================================================
# top_floorplan.tcl: top outline, tiles, SRAMs, keep-outs and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
apply_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

# Synthesis gives a module one tie cell and a buffer for each constant
# output. The aligner's buffers on the tiles' ws_engine[2] pins were placed
# with the aligner, and in run r24 they fed tiles up to 325 um away at up to
# 1,252 ps of slew. Those buffers are removed, so that the tie cell drives
# the loads and the global-route stage gives each load a tie cell of its
# own. A buffer that drives a port stays.
set tie_masters [list [lindex $synth_tie_high 0] [lindex $synth_tie_low 0]]
set buffer_master [lindex $synth_buffer 0]
set tie_buffers 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ni $tie_masters} {
    continue
  }
  set tie_net [[$tie getFirstOutput] getNet]
  foreach iterm [$tie_net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne $buffer_master} {
      continue
    }
    set output_net [[$buffer getFirstOutput] getNet]
    if {[llength [$output_net getBTerms]]} {
      continue
    }
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $tie_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr tie_buffers
  }
}
puts "constants: $tie_buffers buffers removed after tie cells"

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline from the tile's size
# ----------------------------------------------------------------------------

set tile_master [$db findMaster $tile_name]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Channels grow to the next grid step, unless that passes the 12 um limit
set pitch_x [snap_up [expr {$tile_width + $channel_um}] $tile_grid_x_um]
set pitch_y [snap_up [expr {$tile_height + $channel_um}] $tile_grid_y_um]
if {$pitch_y - $tile_height > $channel_max_um} {
  set pitch_y [expr {$pitch_y - $tile_grid_y_um}]
}
set array_x [snap_up $west_strip_um $tile_grid_x_um]
set array_y [snap_up $south_strip_um $tile_grid_y_um]
set array_urx [expr {$array_x + ($tile_columns - 1) * $pitch_x + $tile_width}]
set array_ury [expr {$array_y + ($tile_rows - 1) * $pitch_y + $tile_height}]

set die_width [snap_up [expr {$array_urx + $east_strip_um}] $tile_grid_x_um]
set die_height [snap_up [expr {$array_ury + $north_strip_um}] $tile_grid_y_um]
set core_urx [expr {$die_width - $core_margin_um}]
set core_ury [expr {$die_height - $core_margin_um}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um $core_urx $core_ury] \
  -site $site
source $tracks_script

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile t sits in row t div 4 (south first) and column t mod 4 (west first)
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_name} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != $tile_columns * $tile_rows} {
  error "floorplan: [llength $tiles] tiles found"
}

foreach name $tiles {
  set index [string range $name [string last _ $name]+1 end]
  set column [expr {$index % $tile_columns}]
  set row [expr {$index / $tile_columns}]
  place_macro -macro_name $name -orientation R0 \
    -location [list [expr {$array_x + $column * $pitch_x}] [expr {$array_y + $row * $pitch_y}]]
}

# ----------------------------------------------------------------------------
# Channel memory and reorder buffers
# ----------------------------------------------------------------------------

proc place_sram {name x y} {
  place_macro -macro_name $name -orientation $::sram_orientation -location [list $x $y]
}

proc sram_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

lassign [sram_size $channel_memory] memory_width memory_height
set memory_x [snap [expr {$core_urx - $sram_east_gap_um - $memory_width}] $tile_grid_x_um]
set memory_y [snap_up [expr {$core_margin_um + $sram_halo_um}] $tile_grid_y_um]
place_sram $channel_memory $memory_x $memory_y

# Each reorder buffer is centred on its tile row, and the south one is moved
# up where it would meet the channel memory's keep-out
set lowest [expr {$memory_y + $memory_height + 2 * $sram_halo_um}]
foreach name $reorder_buffers row {0 1} {
  lassign [sram_size $name] buffer_width buffer_height
  set centre [expr {$array_y + $row * $pitch_y + $tile_height / 2}]
  set buffer_y [snap_up [expr {max($centre - $buffer_height / 2, $lowest)}] $tile_grid_y_um]
  set buffer_x [snap [expr {$core_urx - $sram_east_gap_um - $buffer_width}] $tile_grid_x_um]
  place_sram $name $buffer_x $buffer_y
  set lowest [expr {$buffer_y + $buffer_height + 2 * $sram_halo_um}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Hard blockages cover every macro and its halo
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [dbu [expr {[$master getName] eq $tile_name ? $tile_halo_um : $sram_halo_um}]]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Channels between and above the tiles are soft, so that only repeaters and
# repair buffers are legalized there
set channels {}
for {set column 1} {$column < $tile_columns} {incr column} {
  set x [expr {$array_x + $column * $pitch_x}]
  lappend channels [list [expr {$x - $pitch_x + $tile_width}] $array_y $x $array_ury]
}
for {set row 1} {$row < $tile_rows} {incr row} {
  set y [expr {$array_y + $row * $pitch_y}]
  lappend channels [list $array_x [expr {$y - $pitch_y + $tile_height}] $array_urx $y]
}
lappend channels [list $array_x $array_ury $array_urx $core_ury]

foreach channel $channels {
  lassign $channel llx lly urx ury
  set blockage [odb::dbBlockage_create $block [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each unit's cells are fenced for global placement into the strip that its
# data flow gives it, and the fences are lifted after it. A unit's cells are
# found by their hierarchical names: every cell of a unit that synthesis
# kept as a module, and the flops of the others. Each other cell joins the
# unit that reaches it first, breadth-first over nets of few pins, and the
# cells left then over nets of any size. Placement
# gave up on a top-level region of a few unfenced cells, so none is left
# out. Each cell keeps its unit as a property, which the clock tree and the
# picture read.
set units [dict keys $unit_regions]
set unit_of {}
set seeds {}
foreach inst [$block getInsts] {
  foreach unit $units {
    if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
      dict set unit_of [$inst getName] $unit
      lappend seeds $inst
      break
    }
  }
}

proc spread_units {frontier max_pins} {
  upvar unit_of unit_of
  set seen {}
  while {[llength $frontier]} {
    set reached {}
    foreach inst $frontier {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] > $max_pins} {
          continue
        }
        dict set seen $net 1
        foreach pin [$net getITerms] {
          set other [$pin getInst]
          if {[dict exists $unit_of [$other getName]] || [[$other getMaster] isBlock]} {
            continue
          }
          dict set unit_of [$other getName] $unit
          lappend reached $other
        }
      }
    }
    set frontier $reached
  }
}

spread_units $seeds $region_net_pins
spread_units [lmap name [dict keys $unit_of] {$block findInst $name}] 1000000

# Cells that meet no unit's cell, such as tie cells at tile pins and the
# top chains' scan outputs before stitching, join the glue unit
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $unit_of [$inst getName]]} {
    dict set unit_of [$inst getName] $region_glue_unit
  }
}

# A reset copy joins the unit that holds most of the cells that it drives,
# so that it stands beside the logic that it resets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set follows 0
  foreach pattern $region_follow_loads {
    if {[string match $pattern $name]} {
      set follows 1
    }
  }
  if {!$follows} {
    continue
  }
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {[$load isInputSignal] && [dict exists $unit_of $load_name]} {
        dict incr votes [dict get $unit_of $load_name]
      }
    }
  }
  if {[dict size $votes]} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    dict set unit_of $name [lindex $ranked 0]
  }
}

set unit_area {}
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unit_of $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [dict get $unit_of $name]
  set master [$inst getMaster]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict lappend members $unit $inst
  odb::dbStringProperty_create $inst unit $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Strips as {left bottom right top axis}, the west and east ones running up
# the die and the south one along it
set strips [dict create \
  west  [list $core_margin_um $core_margin_um [expr {$array_x - $tile_halo_um}] $core_ury y] \
  south [list [expr {$array_x - $tile_halo_um}] $core_margin_um [expr {$array_urx + $tile_halo_um}] \
           [expr {$array_y - $tile_halo_um}] x] \
  east  [list [expr {$array_urx + $tile_halo_um}] $core_margin_um $core_urx $core_ury y]]

# Macro boxes with their halos
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {[$master getName] eq $tile_name ? $tile_halo_um : $sram_halo_um}]
    set macro [$inst getBBox]
    lappend keepouts [list [expr {[um [$macro xMin]] - $halo}] [expr {[um [$macro yMin]] - $halo}] \
      [expr {[um [$macro xMax]] + $halo}] [expr {[um [$macro yMax]] + $halo}]]
  }
}

# A region stays clear of the macros: across its strip it keeps the wider
# side of any macro that it meets, since the fenced placement runs without
# the macros
proc clear_of_macros {box axis} {
  lassign $box left bottom right top
  foreach keepout $::keepouts {
    lassign $keepout macro_left macro_bottom macro_right macro_top
    if {$macro_left >= $right || $macro_right <= $left || $macro_bottom >= $top || $macro_top <= $bottom} {
      continue
    }
    if {$axis eq "y"} {
      if {$macro_left - $left >= $right - $macro_right} {
        set right $macro_left
      } else {
        set left $macro_right
      }
    } else {
      if {$macro_bottom - $bottom >= $top - $macro_top} {
        set top $macro_bottom
      } else {
        set bottom $macro_top
      }
    }
  }
  return [list $left $bottom $right $top]
}

# A region grows along its strip from its anchor, a step at a time, until
# its area holds the unit's cells at the region density. The shortest
# region still takes a few of the widest flops side by side.
set region_boxes {}
dict for {unit place} $unit_regions {
  lassign $place strip anchor
  lassign [dict get $strips $strip] left bottom right top axis
  set low [expr {$axis eq "x" ? $left : $bottom}]
  set high [expr {$axis eq "x" ? $right : $top}]
  set needed [expr {[dict get $unit_area $unit] / $region_density}]
  for {set length $region_min_um} {1} {set length [expr {$length + $region_step_um}]} {
    switch $anchor {
      start {set from $low}
      end {set from [expr {$high - $length}]}
      default {
        set centre [expr {$low + $anchor * ($high - $low)}]
        set from [expr {min(max($centre - $length / 2, $low), $high - $length)}]
      }
    }
    set to [expr {$from + $length}]
    set box [expr {$axis eq "x" ? [list $from $bottom $to $top] : [list $left $from $right $to]}]
    set box [clear_of_macros $box $axis]
    lassign $box box_left box_bottom box_right box_top
    if {($box_right - $box_left) * ($box_top - $box_bottom) >= $needed} {
      break
    }
    if {$length > $high - $low} {
      error "floorplan: $unit needs [format %.0f $needed] um2, more than its strip holds"
    }
  }
  foreach {other other_box} $region_boxes {
    lassign $other_box other_left other_bottom other_right other_top
    lassign $box box_left box_bottom box_right box_top
    if {$box_left < $other_right && $other_left < $box_right && $box_bottom < $other_top && $other_bottom < $box_top} {
      error "floorplan: the regions of $unit and $other overlap"
    }
  }
  lappend region_boxes $unit $box

  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "floorplan: %-22s %6d cells, %7.1f um2 in %s" $unit [llength [dict get $members $unit]] \
    [dict get $unit_area $unit] [lmap value $box {format %.1f $value}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $sram_halo_um \
  -halo_width_y $sram_halo_um

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The core clock enters at the south centre, in the channel between the
# second and third tile columns
place_pin_groups

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $stage_dir/reports/outline.txt w]
puts $handle [format "%-24s %9.3f x %.3f um" "die" $die_width $die_height]
puts $handle [format "%-24s %9.3f x %.3f um" "tile" $tile_width $tile_height]
puts $handle [format "%-24s %9.3f um" "channel, columns" [expr {$pitch_x - $tile_width}]]
puts $handle [format "%-24s %9.3f um" "channel, rows" [expr {$pitch_y - $tile_height}]]
puts $handle [format "%-24s %9.3f um" "west strip" $array_x]
puts $handle [format "%-24s %9.3f um" "south strip" $array_y]
puts $handle [format "%-24s %9.3f um" "east strip" [expr {$die_width - $array_urx}]]
puts $handle [format "%-24s %9.3f um" "north strip" [expr {$die_height - $array_ury}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle [format "%-40s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
}
foreach {unit box} $region_boxes {
  puts $handle [format "%-40s %-20s %9.3f %9.3f %9.3f %9.3f" $unit region {*}$box]
}
close $handle

write_db $stage_dir/floorplan.odb
