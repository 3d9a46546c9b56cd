# Session setup with the slow and fast corners

source flow/kit.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Hardened blocks, with views from their own routed database
set blocks $::env(HARD_BLOCKS)
proc block_view {name suffix} {
  return [file dirname $::out_dir]/$name/abstract/$name$suffix
}

# Load SS for setup and FF for hold in one session
# Repair then sees both corners at once, so a hold buffer never breaks setup at SS.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_cell_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $kit_macros {
    read_liberty -corner $corner [kit_macro_lib $macro]
  }
  foreach name $blocks {
    read_liberty -corner $corner [block_view $name _$corner.lib]
  }
}
read_db $::env(INPUT)

# Keep setup repair from unbuffering at the top, where it took out the spine repeaters
# and left scan inputs driving a tile's pin across the die (-353 ps).
set setup_repair_options [expr {[llength $blocks] ? "-skip_buffer_removal" : ""}]

# Keep the repair tools off the barred cells
foreach pattern $kit_dont_use {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Constraints and wire parasitics
read_sdc $::env(SDC)
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

# Summary of setup and hold at each corner, in ps
proc report_corners {title} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title $corner $setup $tns $hold]
  }
  report_design_area
}
