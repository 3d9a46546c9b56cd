# Detailed routing

set ::clock_tree_built 1
source flow/corners.tcl

# Route on the global routes' guides, within the level's layers
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The router's last iteration is ROUTE_END_ITERATION, counted from 0 (empty: the router's own limit); the markers left are in the report.
set route_limit {}
if {$::env(ROUTE_END_ITERATION) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1 {*}$route_limit

# Check antennas, although the kit's technology LEF has no rules for them
check_antennas -report_file $report_dir/5_2_antenna.rpt
write_db $::env(OUTPUT)
