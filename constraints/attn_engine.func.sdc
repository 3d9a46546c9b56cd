# Attention engine, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode is low in mission mode.
set_case_analysis 0 [get_ports scan_mode]

# Mission mode never shifts, so scan enable is low. Its tree reaches every scan flop, and it changes only between shift and capture at the tester's rate.
set_case_analysis 0 [get_ports scan_en]

# Environment
source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Query interface
set_input_delay {*}$core -max 550 [get_ports {q_valid q_data[*] q_last}]
set_input_delay {*}$core -min 0 [get_ports {q_valid q_data[*] q_last}]
set_output_delay {*}$core -max 600 [get_ports q_ready]
set_output_delay {*}$core -min 0 [get_ports q_ready]

# Append interface
set_input_delay {*}$core -max 500 [get_ports {kv_valid kv_data[*] kv_exp[*] kv_prefill kv_last}]
set_input_delay {*}$core -min 0 [get_ports {kv_valid kv_data[*] kv_exp[*] kv_prefill kv_last}]
set_output_delay {*}$core -max 600 [get_ports kv_ready]
set_output_delay {*}$core -min 0 [get_ports kv_ready]

# Result interface
set_input_delay {*}$core -max 550 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 600 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*] res_last}]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# Test ports of the core chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 625 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Test ports of the register-domain chain
set_input_delay {*}$register -max 625 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 625 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]

# Crossings and resets
source [file join [file dirname [info script]] attn_engine.crossings.sdc]
