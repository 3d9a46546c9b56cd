# Timing and area after placement at SS

source flow/load.tcl
estimate_parasitics -placement
set report $report_dir/place_timing.rpt
puts "writing $report"
sta::redirect_file_begin $report

# Summary figures
puts "Design $design after detailed placement, SS corner, placement parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Endpoint summary and the worst paths
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Electrical violations and unconstrained endpoints
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
sta::redirect_file_end
