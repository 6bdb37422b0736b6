# ============================================================================
# region_place.tcl: fenced global placement without macros
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# The placer counts every fixed cell and blockage of the die against each
# fence's free area, which at the top left every region with less than
# none. Macros, their keep-outs and the taps therefore leave this copy,
# which serves only to find the cells' places.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

global_placement -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

set handle [open $::env(REGION_PLACES) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] $x $y"
}
close $handle
