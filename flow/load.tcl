# Session setup of the OpenROAD stages

source flow/kit.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Hardened blocks, with views from their own placed database
set blocks $::env(HARD_BLOCKS)
proc block_view {name suffix} {
  return [file dirname $::out_dir]/$name/abstract/$name$suffix
}

# Quiet the notes on the kit's output-pin timing groups
suppress_message STA 1212

# Read one corner, the slow one unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [kit_macro_lib $macro]
}
foreach name $blocks {
  read_liberty [block_view $name _$corner.lib]
}

# Read the netlist with its views, or the previous stage's database
set input $::env(INPUT)
if {[file extension $input] eq ".v"} {
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach name $blocks {
    read_lef [block_view $name .lef]
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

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

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
