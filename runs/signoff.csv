name,figure,value
attn_engine,bench_lanes,8
attn_engine,bench_step_cycles,16954
attn_engine,bench_step_latency_cycles,17036
attn_engine,cell_area_um2,5822.83
attn_engine,core_area_um2,199178
attn_engine,die_area_um2,199272
attn_engine,excepted_endpoints,408
attn_engine,exceptions,10
attn_engine,hold_slack_ns,0.009566
attn_engine,max_delays_ns,1.25
attn_engine,period_ns,1.25
attn_engine,power_mw,318.157
attn_engine,setup_slack_ns,0.043056
attn_engine,step_cycles_at_16_lanes,8477
attn_engine,synth_cells,18807
attn_engine,timed_endpoints,32780
attn_engine,wire_length_um,578212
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
bank_tile,power_mw,74.3637
bank_tile,setup_slack_ns,0.011333
bank_tile,synth_cells,61561
bank_tile,timed_endpoints,50320
bank_tile,wire_length_um,742800
