# Attention engine, scan shift

source /opt/signoff/sdc.tcl

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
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

# The tester holds scan_en high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the test mode high for the whole test.
set_case_analysis 1 [get_ports scan_mode]

# Environment
source [file join [file dirname [info script]] environment.sdc]
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Give the tester 4 ns of every period on each port
set core_inputs [get_ports {q_valid q_data[*] q_last kv_valid kv_data[*] kv_exp[*] kv_prefill kv_last res_ready scan_en scan_mode}]
set core_outputs [get_ports {q_ready kv_ready res_valid res_data[*] res_last}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[19]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# Core-clock ports
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register-clock ports
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Crossings and resets
source [file join [file dirname [info script]] attn_engine.crossings.sdc]
