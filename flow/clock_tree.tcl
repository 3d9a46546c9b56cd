# The top's register clock tree as sign-off's port-skew check sees it: port registers, tree, arrivals
# Sourced after flow/boundary.tcl (is_register, clock_arrival), by flow/clock_retap.tcl and flow/clock_speedup.tcl.

# Registers on port paths: the timing graph's endpoints of every input port and startpoints of every output port
# Sign-off counts a register behind any logic: u_reg_core/steps[31]_reg, reached from res_ready through the step count,
# was the latest port register of the top in runs/19, and a walk through buffers and inverters alone found 785 of the
# 846 that sign-off counts. Clock ports, and ports that the mode holds constant (scan enable, test mode), are left out.
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$bterm getName]]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "port registers: no timed input or output port"
  }
  set port_pins [get_fanin -to [get_ports $outputs] -startpoints_only -flat]
  foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    if {[$end is_check] || [$end is_latch_check]} {
      lappend port_pins [$end pin]
    }
  }
  set found {}
  foreach pin $port_pins {
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && [is_register $inst]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# The clk tree, from the port down through buffers, inverters and clock gates
# Sets ::clock_cells (top down), ::parent (each clock cell's driving cell, "" at the port) and ::register_driver (the
# cell that drives each register's clock pin). Hardened blocks end the walk.
proc clock_tree {} {
  set ::clock_cells {}
  set ::parent {}
  set ::register_driver {}
  set clock_nets [list [list [[$::block findBTerm clk] getNet] ""]]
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
          dict set ::register_driver $name $driver
        }
        continue
      }
      if {[dict exists $::parent $name]} {
        continue
      }
      dict set ::parent $name $driver
      lappend ::clock_cells $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [list [$output getNet] $name]
        }
      }
    }
  }
}

# Clock arrival of each register on the tree, at the corner with the latest arrival (SS)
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

# The port registers' part of a set of arrivals
proc port_arrivals {arrivals} {
  set found {}
  dict for {name arrival} $arrivals {
    if {[dict exists $::port_registers $name]} {
      dict set found $name $arrival
    }
  }
  if {![dict size $found]} {
    error "clock tree: no port register on the clk tree"
  }
  return $found
}

# Mean of a set of arrivals, and how far its latest and earliest lie from it
proc spread {arrivals} {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  return [list $mean [expr {$latest - $mean}] [expr {$mean - $earliest}]]
}

# Earliest register and latest port register under each clock cell
# Sets ::earliest and ::latest, keyed by clock cell.
proc subtree_extremes {all_arrivals port_arrivals} {
  set ::earliest {}
  set ::latest {}
  dict for {name arrival} $all_arrivals {
    set cell [dict get $::register_driver $name]
    set port [dict exists $port_arrivals $name]
    while {$cell ne ""} {
      if {![dict exists $::earliest $cell] || $arrival < [dict get $::earliest $cell]} {
        dict set ::earliest $cell $arrival
      }
      if {$port && (![dict exists $::latest $cell] || $arrival > [dict get $::latest $cell])} {
        dict set ::latest $cell $arrival
      }
      set cell [dict get $::parent $cell]
    }
  }
}
