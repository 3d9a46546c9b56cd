# Top clock tree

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

write_db $::env(OUTPUT)
