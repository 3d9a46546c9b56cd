# Clock ECO on the routed top: the latest port-register branches of the register tree get SLVT buffers
#
# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of their mean clock arrival at every
# corner. At the top the register tree is delayed at its root to meet the tiles' registers (flow/balance_clock.tcl),
# and leaf balancing can only delay, so a cluster that sits far from the tree's spine stays late: u_reg_core, beside
# the west register port, is fed over two 215 um repeater chains from the spine and was 64.2 ps after the mean at SS in
# runs/17. The SLVT twin of an LVT or RVT buffer has the same layout and pins (only its threshold implant differs), so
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

# Registers on port paths: reached from a port through buffers and inverters only, as sign-off counts them
# Clock ports, and ports that the mode holds constant (scan enable, test mode), are left out.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}
set ::port_registers {}
set ::port_walked {}
proc walk_port {net direction} {
  if {[dict exists $::port_walked $direction,[$net getName]]} {
    return
  }
  dict set ::port_walked $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[is_register $inst]} {
      dict set ::port_registers [$inst getName] 1
      continue
    }
    if {![is_repeater [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      if {($direction eq "out" && [$other isOutputSignal]) || ($direction eq "in" && [$other isInputSignal])} {
        walk_port $next $direction
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [sta::find_pin [$bterm getName]]
  if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  walk_port $net [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
}

# The clk tree, from the port down through buffers, inverters and clock gates
# Each clock cell gets its parent, and each register the cell that drives its clock pin.
set clock_cells {}
set parent {}
set register_driver {}
set clock_nets [list [list [[$block findBTerm clk] getNet] ""]]
while {[llength $clock_nets]} {
  lassign [lindex $clock_nets 0] net driver
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set register_driver $name $driver
      }
      continue
    }
    if {[dict exists $parent $name]} {
      continue
    }
    dict set parent $name $driver
    lappend clock_cells $name
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [list [$output getNet] $name]
      }
    }
  }
}

# Clock arrival of each register at SS
proc register_arrivals {} {
  sta::find_timing 1
  set arrivals {}
  dict for {name driver} $::register_driver {
    set arrival [clock_arrival [sta::find_pin $name/CLK]]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}
proc port_arrivals {arrivals} {
  set found {}
  dict for {name arrival} $arrivals {
    if {[dict exists $::port_registers $name]} {
      dict set found $name $arrival
    }
  }
  if {![dict size $found]} {
    error "clock speedup: no port register on the clk tree"
  }
  return $found
}
proc spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  return [list $mean [expr {$latest - $mean}] [expr {$mean - $earliest}]]
}
set all_arrivals [register_arrivals]
set arrivals [port_arrivals $all_arrivals]
lassign [spread $arrivals] mean late_side early_side
puts [format "clock speedup: %d port registers on clk, mean %.1f ps at SS; latest %.1f ps after it, earliest %.1f ps before (limit %.1f)" \
  [dict size $arrivals] $mean $late_side $early_side $limit_ps]

# Earliest register and latest port register under each clock cell
set earliest {}
set latest {}
dict for {name arrival} $all_arrivals {
  set cell [dict get $register_driver $name]
  set port [dict exists $arrivals $name]
  while {$cell ne ""} {
    if {![dict exists $earliest $cell] || $arrival < [dict get $earliest $cell]} {
      dict set earliest $cell $arrival
    }
    if {$port && (![dict exists $latest $cell] || $arrival > [dict get $latest $cell])} {
      dict set latest $cell $arrival
    }
    set cell [dict get $parent $cell]
  }
}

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
