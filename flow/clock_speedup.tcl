# Clock ECO on the routed top: the latest port-register branches of the register tree get SLVT buffers
#
# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of their mean clock arrival at every
# corner. At the top the register tree is delayed at its root to meet the tiles' registers (flow/balance_clock.tcl),
# and leaf balancing can only delay, so a cluster that sits far from the tree's spine stays late: u_reg_core, beside
# the west register port, is fed over two 215 um repeater chains from the spine and was 64.2 ps after the mean at SS in
# runs/17. The tree stage now taps such branches earlier (flow/clock_retap.tcl) on the placement estimate; this stage
# takes what the routed wires add on top of that. The SLVT twin of an LVT or RVT buffer has the same layout and pins (only its threshold implant differs), so
# the swap changes no placement and no wire, and the stage needs no routing.
#
# A clock buffer is swapped when every register under it arrives after the port registers' mean and some port register
# under it more than SPEEDUP_LATE_PS after it. Its whole subtree is then earlier by the buffer's gain, and no register
# under it ends up further from the mean than the late ones were. Counting every register, not only port registers,
# keeps the swap off the upper tree: on the top of runs/17 only the late cluster's port registers lay under one half of
# the register tree, which would otherwise have been swapped from its first level down. Decided on the slow corner's
# arrivals, where the tree's delay and the miss are largest; setup and hold of both corners are reported before and
# after, and the stage fails if either turns negative.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/extract.tcl
source flow/boundary.tcl
source flow/clock_tree.tcl

set late_ps $::env(SPEEDUP_LATE_PS)
set limit_ps $::env(SPEEDUP_LIMIT_PS)

# Time the routed wires from their SPEF, extracted in a session of its own (flow/extract.tcl says why), and read the
# constraints again on them, so that the port budgets count from the reference that sign-off picks (flow/eco.tcl)
set spef $out_dir/parasitics/5_3_eco.spef
routed_parasitics $::env(INPUT) $spef
read_sdc $::env(SDC)
foreach corner [sta::corner_names] {
  read_spef -corner $corner $spef
}
report_corners "before"

# Port registers, the clk tree and each register's arrival at SS (flow/clock_tree.tcl)
set ::port_registers [port_registers]
clock_tree
set all_arrivals [register_arrivals]
set arrivals [port_arrivals $all_arrivals]
lassign [spread $arrivals] mean late_side early_side
puts [format "clock speedup: %d port registers on clk, mean %.1f ps at SS; latest %.1f ps after it, earliest %.1f ps before (limit %.1f)" \
  [dict size $arrivals] $mean $late_side $early_side $limit_ps]
subtree_extremes $all_arrivals $arrivals
set clock_cells $::clock_cells
set earliest $::earliest
set latest $::latest

# Swap each LVT or RVT buffer whose registers all come after the mean, with a port register more than late_ps after it
set swaps {}
foreach cell $clock_cells {
  if {![dict exists $latest $cell]} {
    continue
  }
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF[^_]*)_ASAP7_75t_(L|R)$} $master -> base]} {
    continue
  }
  if {[dict get $earliest $cell] < $mean || [dict get $latest $cell] - $mean < $late_ps} {
    continue
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    error "clock speedup: no SLVT twin of $master"
  }
  lassign [$inst getLocation] x y
  lappend swaps [list $cell $master ${base}_ASAP7_75t_SL [dict get $earliest $cell] [dict get $latest $cell] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {![llength $swaps]} {
  puts "clock speedup: no branch qualifies, the database is kept as it is"
  write_db $::env(OUTPUT)
  exit
}
puts "clock speedup: [llength $swaps] buffers to SLVT (under each: earliest register and latest port register, ps after the mean)"
foreach swap $swaps {
  lassign $swap cell master twin first last x y
  puts [format "  %-28s %-22s -> %-22s  %+6.1f %+6.1f  at (%.1f, %.1f)" $cell $master $twin [expr {$first - $mean}] \
    [expr {$last - $mean}] $x $y]
  replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
}

# The same registers after the swap
set after [port_arrivals [register_arrivals]]
lassign [spread $after] mean_after late_after early_after
puts [format "clock speedup: after the swap, mean %.1f ps at SS; latest %.1f ps after it, earliest %.1f ps before (limit %.1f)" \
  $mean_after $late_after $early_after $limit_ps]
report_corners "after"
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      error "clock speedup: negative [expr {$side eq {max} ? {setup} : {hold}}] slack at $corner after the swap"
    }
  }
}

# The final stage joins the swapped cells' supply pins with the fill's
write_db $::env(OUTPUT)
