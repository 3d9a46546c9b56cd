# Views of a placed block for the level above

# Leave the port driver out of the views
set ::abstract_view 1
source flow/load.tcl
file mkdir $out_dir/abstract
estimate_parasitics -placement

# Write the LEF, or the Liberty of the session's corner
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
  }
  lib {
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/abstract/${design}_$corner.lib
  }
}
