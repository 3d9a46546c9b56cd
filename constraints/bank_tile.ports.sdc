# Bank tile port budgets

# Give the tile half the period on every port
# The top drives and captures each tile port with a register of its own, so the other half is the top's in every placement.
set budget [expr {[get_property [get_clocks clk] period] / 2.0}]
set core [at_mean_arrival clk]

# Reset from the top's reset register
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Bank address and slot control
set_input_delay {*}$core -max $budget [get_ports {addr_* slot_*}]
set_input_delay {*}$core -min 0 [get_ports {addr_* slot_*}]

# Bank data to the crossbar
set_output_delay {*}$core -max $budget [get_ports {bank_data[*] bank_exp[*]}]
set_output_delay {*}$core -min 0 [get_ports {bank_data[*] bank_exp[*]}]

# Crossbar data
set_input_delay {*}$core -max $budget [get_ports xin_*]
set_input_delay {*}$core -min 0 [get_ports xin_*]

# Write bus
set_input_delay {*}$core -max $budget [get_ports wr_*]
set_input_delay {*}$core -min 0 [get_ports wr_*]

# Query bus
set_input_delay {*}$core -max $budget [get_ports qry_*]
set_input_delay {*}$core -min 0 [get_ports qry_*]

# Step control
set_input_delay {*}$core -max $budget [get_ports {step_start cfg_scale[*] drain_start drain_advance}]
set_input_delay {*}$core -min 0 [get_ports {step_start cfg_scale[*] drain_start drain_advance}]

# Status and result
set_output_delay {*}$core -max $budget [get_ports {pass_done res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pass_done res_valid res_data[*]}]

# Test ports
set_input_delay {*}$core -max $budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
