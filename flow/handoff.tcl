# Hand-off netlists and constraints of one level

set ::clock_tree_built 1
source flow/load.tcl
set handoff $::env(HANDOFF)
set mode $::env(MODE)
file mkdir $handoff/netlist $handoff/sdc

# Write the mode's constraints as applied, with propagated clocks and no other file sourced
write_sdc -no_timestamp $handoff/sdc/$design.$mode.sdc
puts "handoff: $handoff/sdc/$design.$mode.sdc written"
if {$mode ne "func"} {
  exit
}

# Leave out cells without a signal pin (fill, taps, decaps)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: $design leaves out [llength $physical] physical masters: [join $physical {, }]"

# Write the netlist, with and without supply pins
write_verilog -remove_cells $physical $handoff/netlist/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/netlist/$design.pg.v
puts "handoff: $handoff/netlist/$design.v and $design.pg.v written"
