# Clock-domain crossings and asynchronous resets

# Bound crossings and reset inputs to one functional core period, in every mode
set crossing_bound 1250

# clk and reg_clk have no phase relation. Each word that crosses must settle within one core period, well before the two-flop synchronizer passes the request or acknowledge that qualifies it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The same bound applies from the register domain into the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# No hold check into reg_clk, because its edges are unrelated to the launching clk edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# No hold check into clk, because its edges are unrelated to the launching reg_clk edge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rst_n and reg_rst_n are asynchronous and reach only the reset synchronizers. Bound their paths like the crossings so that the release reaches every synchronizer within one period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# No removal or hold check on the asynchronous resets, because no clock edge launches them.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
