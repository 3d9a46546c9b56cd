# Global routing and repair on its parasitics

set ::clock_tree_built 1
source flow/corners.tcl

# Route signals from M2 and clocks from M4 up to the level's top layer
# M1 carries the cells' pins and rails, so it is reached only through pin access.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The tile pins north of the crossbar group stand 0.116 um apart on M4, and at a 25% adjustment their edge overflowed by 160.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# Take the tree's non-default rules off the clock nets
# With double spacing kept, the router spent a round of ten iterations on each clock net in turn before it dropped that net's rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route, and keep the congestion map
# Congestion is allowed here, so its size and place are reported before detailed routing.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Time the routes
estimate_parasitics -global_routing
report_corners "global route"

# Repair what the routes' parasitics show, then route the changes
set_max_fanout 24 [current_design]
set_max_transition 250 [current_design]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# The top's incremental route stopped inside repair with GRT-0228 (an edge usage of 65535), so the top routes again in full afterwards.
set incremental $::env(INCREMENTAL_ROUTE)
if {$incremental} {
  global_route -start_incremental -allow_congestion
}
# Mission mode holds scan enable constant, which repair_design skips, so the case is lifted while its tree is repaired.
# The slew margin holds the estimate 15% under the limit: on the tile of runs/09 one long wire from an AO21x1 read 325 ps at
# sign-off against the 320 ps limit, with 250 set here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement -max_displacement {1500 300}
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
} else {
  global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
}

# Report the repaired routes
estimate_parasitics -global_routing
report_corners "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT)
