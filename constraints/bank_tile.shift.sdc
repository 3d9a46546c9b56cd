# Bank tile, scan shift

source /opt/signoff/sdc.tcl

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester holds scan_en high for the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the test mode high for the whole test.
set_case_analysis 1 [get_ports scan_mode]

# Environment and budgets
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] bank_tile.ports.sdc]
