# Timing repair on the routed database

set ::clock_tree_built 1
source flow/corners.tcl
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# With ECO_REPAIR = 0 the stage keeps the routed database as it is, and only reports its timing
# The database is written before extraction, which drops the router's patches.
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair left out for $design"
  write_db $::env(OUTPUT)
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  report_corners "routed"
  exit
}

# Time the routed wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_corners "routed"

# Note each net's pins with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Hold the routed cells in place, so that only new and resized cells move
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed_cells $inst
  }
}

# Repair hold, then setup, on the extracted parasitics
# The hold cells are free here as in the clock-tree stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set nets_before [llength [$block getNets]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_repair_options
detailed_placement -max_displacement {200 40}
foreach inst $routed_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Drop the wires of every net whose pins, cells or places changed, and route those nets again
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![dict exists $pins_before [$net getName]]} {
    continue
  }
  if {[net_pins $net] ne [dict get $pins_before [$net getName]]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
puts "eco: [expr {[llength [$block getNets]] - $nets_before}] nets added, $rerouted wires dropped"
# The router's last iteration is ECO_ROUTE_END_ITERATION, counted from 0 (empty: the router's own limit).
# Iteration 0 routes the dropped nets; later iterations rework the regions around every marker, the routed level's old ones too.
set route_limit {}
if {$::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set route_limit [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
}
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1 {*}$route_limit

# Write the result, then time it: extraction drops the router's patches
write_db $::env(OUTPUT)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_corners "eco"
