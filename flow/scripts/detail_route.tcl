# ============================================================================
# detail_route.tcl: detailed routing
# ============================================================================

set stage_corners {SS FF}
source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# The guides are those of the database, written by global routing. A level
# may cap the iterations from its make rule.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

set violations [detailed_route_num_drvs]
set handle [open $stage_dir/reports/summary.txt w]
puts $handle [format "%-24s %10d" "routing violations" $violations]
close $handle

write_db $stage_dir/routed.odb
