# Detailed routing

set ::clock_tree_built 1
source flow/corners.tcl

# Route on the global routes' guides, within the level's layers
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -save_guide_updates -verbose 1

# Check antennas, although the kit's technology LEF has no rules for them
check_antennas -report_file $report_dir/5_2_antenna.rpt
write_db $::env(OUTPUT)
