# Clock tree and repair at both corners

source flow/corners.tcl
estimate_parasitics -placement
report_corners "placed"

# Buffer the test enables, which repair skips while case analysis holds them constant
# Left alone, the scan enable port drove every scan flop and clock gate on one net.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 24 [current_design]
set_max_transition 250 [current_design]
repair_design -max_wire_length 150
read_sdc $::env(SDC)
detailed_placement -max_displacement {1500 300}

# Model clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers
# Memories and tiles get a macro tree of their own, which the builder balances against the register tree, for a tile with the insertion delay of its timing view.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Balance the port registers' clock arrivals, which sign-off holds within 5% of the period of their mean
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/balance_ports.tcl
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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILIZATION)

# Legalize the new cells, then repair the setup that legalizing cost
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_corners "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(OUTPUT)
