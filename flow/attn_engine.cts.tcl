# Top clock balancing and repair at both corners

# The tree comes from a stage of its own, so that balancing and repair start again from the saved tree.
set ::clock_tree_built 1
source flow/corners.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Split long clock wires, balance the leaf clusters and the tiles' clock pins against the tiles' port registers, then tap
# the port-register branches that stay late from earlier in the tree
source flow/clock_repeaters.tcl
estimate_parasitics -placement
source flow/balance_clock.tcl
source flow/clock_retap.tcl
detailed_placement -max_displacement {1500 300}

# Time the built tree, with port budgets from its mean arrival
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corners "tree"

# Free the hold cells, which the platform bars with the other weak cells
# A fakeram input needs about 50 ps of hold, which takes five BUFx2 but one or two HB cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair setup, then hold with margin, at both corners
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILIZATION)

# Legalize the new cells, then repair the setup that legalizing cost
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_repair_options
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_corners "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT)
