# ============================================================================
# clock_late_tile.sdc: top constraints with tile 3's clock 200 ps late
# ============================================================================

source constraints/portree_mlse.sdc

# Every wire from the top's clock tree to the first cells inside tile 3
# is given about 200 ps more than its extracted delay
set tile_clock [get_nets u_tile_3/core_clk]
foreach driver [sta::net_driver_pins $tile_clock] {
  set start [get_property $driver arrival_max_rise]
  foreach load [get_pins -of_objects $tile_clock -filter "direction == input"] {
    set wire [expr {[get_property $load arrival_max_rise] - $start}]
    set_assigned_delay -net -from $driver -to $load [expr {$wire + 200}]
  }
}
