# Views of a block for the level above

# Leave the port driver out of the views
set ::abstract_view 1
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ne "3_4_detail_place"}]
source flow/load.tcl
file mkdir $out_dir/abstract

# Time a routed block from the SPEF of its own extraction (flow/extract.tcl says why), a placed one on estimates
# The LEF needs no timing.
if {$::env(VIEW) ne "lib"} {
} elseif {[string match 6_* $::env(ABSTRACT_STAGE)]} {
  source flow/extract.tcl
  routed_parasitics $::env(INPUT) $out_dir/abstract/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the LEF, or the Liberty of the session's corner
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
  }
  lib {
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/abstract/${design}_$corner.lib
  }
}

# Write the mean clock insertion of the port registers on clk, which the top's tree balances against
# Test and reset ports are left out: their nets reach every flop. Registers of other clocks (the top's reg_clk
# port) are measured from their own clock and are left out of the figure.
if {$::env(VIEW) eq "lib"} {
  source flow/boundary.tcl
  set ::boundary {}
  set ::walked {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_.*)$} [$bterm getName]]} {
      continue
    }
    walk_boundary $net [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}] 0
  }
  sta::find_timing 1
  set total 0.0
  set count 0
  set other 0
  foreach name [dict keys $::boundary] {
    set clocks {}
    foreach clock [get_property [get_pins $name/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks ne "clk"} {
      incr other
      continue
    }
    set arrival [clock_arrival [sta::find_pin $name/CLK]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no port register has a clock arrival"
  }
  set handle [open $out_dir/abstract/${design}_$corner.insertion w]
  puts $handle [format %.1f [expr {$total / $count}]]
  close $handle
  puts [format "abstract: %d port registers on clk, mean clock insertion %.1f ps; %d on other clocks left out" \
    $count [expr {$total / $count}] $other]
}
