# Bank tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode is low in mission mode.
set_case_analysis 0 [get_ports scan_mode]

# Mission mode never shifts, so scan enable is low. Its tree reaches every scan flop, and it changes only between shift and capture at the tester's rate.
set_case_analysis 0 [get_ports scan_en]

# Environment and budgets
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] bank_tile.ports.sdc]
