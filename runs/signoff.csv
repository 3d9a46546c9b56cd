name,figure,value
bank_tile,bench_lanes,8
bank_tile,bench_step_cycles,16954
bank_tile,bench_step_latency_cycles,17036
bank_tile,cell_area_um2,10780.7
bank_tile,core_area_um2,40562.7
bank_tile,die_area_um2,40625.7
bank_tile,excepted_endpoints,0
bank_tile,exceptions,4
bank_tile,hold_slack_ns,0.002887
bank_tile,period_ns,1.25
bank_tile,power_mw,74.3928
bank_tile,setup_slack_ns,0.011333
bank_tile,synth_cells,61561
bank_tile,timed_endpoints,50320
bank_tile,wire_length_um,742800
