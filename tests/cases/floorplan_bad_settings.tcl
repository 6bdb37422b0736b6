# ============================================================================
# floorplan_bad_settings.tcl: tile settings the placed tile must fail
# ============================================================================

source flow/settings/mlse_tile.tcl

# Each value below misses a floorplan or scan target of the tile
set core_utilization      0.70
set macro_orientation     R90
set max_routing_layer     M7
set scan_chain_count      4
set engine_quadrants {
  u_engine_0  north_east
  u_engine_1  north_west
  u_engine_2  south_east
  u_engine_3  south_west
}
