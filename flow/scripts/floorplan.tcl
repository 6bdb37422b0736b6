# ============================================================================
# floorplan.tcl: tile outline, sample buffer, taps and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_inst $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $scan_flop_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The width steps by 8 sites (9 M5 tracks) and the height by two rows, so
# that the rows, straps and pin tracks repeat evenly in every tile.
set row_height 0.27
set width_step 0.432
set height_step 0.54
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect_ratio) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
                [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]] \
  -site $site
source $tracks_script

set handle [open $stage_dir/reports/outline.txt w]
puts $handle [format "%-24s %10.1f um2" "cells, flops as scan" $cell_area]
puts $handle [format "%-24s %10.1f um2" "macro" $macro_area]
puts $handle [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $handle [format "%-24s %10.3f x %.3f um" "die" $die_width $die_height]
close $handle

# ----------------------------------------------------------------------------
# Sample buffer
# ----------------------------------------------------------------------------

set macro_master [$macro_inst getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_x [expr {$core_margin_um + $macro_edge_gap_um}]
set macro_y [expr {$core_margin_um + round(($core_height - $macro_height) / 2 / $row_height) * $row_height}]

place_macro -macro_name [$macro_inst getName] -location [list $macro_x $macro_y] \
  -orientation $macro_orientation

# ----------------------------------------------------------------------------
# Engine regions
# ----------------------------------------------------------------------------

# Each engine's cells are fenced into its quadrant east of the sample buffer
# for global placement. Channels between the quadrants and the strip beside
# the buffer take the shared logic, and the fences are lifted after global
# placement so that repair and clock buffers can enter the engines.
set west [expr {$macro_x + $macro_width + $macro_halo_um}]
set east [expr {$core_margin_um + $core_width}]
set middle_x [expr {($west + $east) / 2}]
set south $core_margin_um
set north [expr {$core_margin_um + $core_height}]
set middle_y [expr {($south + $north) / 2}]
set half_channel [expr {$engine_channel_um / 2}]
set quadrants [dict create \
  south_west [list $west $south [expr {$middle_x - $half_channel}] [expr {$middle_y - $half_channel}]] \
  north_west [list $west [expr {$middle_y + $half_channel}] [expr {$middle_x - $half_channel}] $north] \
  south_east [list [expr {$middle_x + $half_channel}] $south $east [expr {$middle_y - $half_channel}]] \
  north_east [list [expr {$middle_x + $half_channel}] [expr {$middle_y + $half_channel}] $east $north]]

foreach {engine quadrant} $engine_quadrants {
  set region [odb::dbRegion_create $block $engine]
  $region setRegionType EXCLUSIVE
  lassign [lmap value [dict get $quadrants $quadrant] {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $engine]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$engine/" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $engine holds $members cells in the $quadrant quadrant"
}

# ----------------------------------------------------------------------------
# Taps and keep-out
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_pin_groups

write_db $stage_dir/floorplan.odb
