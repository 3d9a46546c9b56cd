# Electrical and setup repair after global placement

source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports, so that every port drives or loads one cell
buffer_ports -inputs -outputs

# Limit fanout, so that the scan enable and the resets become buffer trees
set_max_fanout 24 [current_design]

# Limit slew at every pin, because macro and block pins have no limit of their own
# Without it, a top port drove the 400 um wire to a tile's pin unbuffered, with 1.6 ns of slew.
set_max_transition 250 [current_design]

# Repair slew, capacitance, fanout and long wires
# The mission-mode constraints hold scan enable constant, and repair_design leaves a constant net alone, so the case is lifted while the scan-enable tree is built.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

# Report the repaired estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
