# Global placement

source flow/load.tcl

# Place with timing and routability driving
# The placer's trial buffering is dropped afterwards, because it strings the thousands of scan-enable and reset loads on one long chain; repair after placement builds those nets as trees.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Report the first estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
