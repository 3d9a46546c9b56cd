# Detailed routing

set ::clock_tree_built 1
source flow/corners.tcl

# Route on the global routes' guides
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
  -save_guide_updates -verbose 1

# Check antennas, although the kit's technology LEF has no rules for them
check_antennas -report_file $report_dir/5_2_antenna.rpt
write_db $::env(OUTPUT)
