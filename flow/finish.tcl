# Fill, supply connections and the final database

set ::clock_tree_built 1
source flow/corners.tcl
source flow/extract.tcl
report_design_area

# Fill every free site with plain fillers of each threshold voltage, since the placer matches a filler's implant to its neighbours'
# Decap cells are left out, because added after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Join the supply pins of every cell, fillers included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the database and the DEF
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# Time the routed level from its SPEF, extracted in a session of its own (flow/extract.tcl says why)
routed_parasitics $::env(OUTPUT) $out_dir/parasitics/6_final.spef
report_corners "final"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
