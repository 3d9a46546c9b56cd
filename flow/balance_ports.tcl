# Clock balancing of a block's port registers

source flow/boundary.tcl

# Sign-off holds every register on a port path within 5% of the period (62.5 ps) of the mean arrival at all registers at
# each corner, the reference of the port budgets. On the tile of runs/09 the stock tree left 99 of 827 such registers
# outside it, the earliest at 305 ps against a mean of 372 ps at SS. Each round measures the arrivals at SS on the
# caller's estimate, then delays by one buffer each leaf cluster whose earliest port register comes more than the floor
# below the mean of all registers. Late clusters are left alone: no inserted cell makes a clock earlier.
# Every input path's hold grows with its capture register's clock, so no cluster is delayed further than the window
# needs. In runs/10 a 24 ps tolerance took the 24 earliest clusters, the write-data registers among them, two buffers
# (45 ps) later, and the north-east corner of the logic band then held about 600 input and hold buffers on the
# write-data inputs, where detailed routing no longer converged. The floor keeps the estimate 6.5 ps inside the window:
# on the tile of runs/09 the routed tree put the earliest port register about 10 ps nearer the mean than the placement
# estimate of the same tree (-67.0 ps at sign-off against -76.7 ps).

set port_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set port_floor 56.0
set port_rounds 5
set port_count 0

# Registers on the clock's tree, through buffers and clock gates
set clock_registers {}
set clock_nets [list [[$block findBTerm clk] getNet]]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      lappend clock_registers $iterm
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}

# Registers that launch to or capture from a port; clock, reset and test ports reach every register and are left out
set ::boundary {}
set ::walked {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_.*)$} [$bterm getName]]} {
    continue
  }
  walk_boundary $net [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}] 0
}
puts "balance_ports: [llength $clock_registers] registers on the clock, [dict size $::boundary] on port paths"
if {[dict size $::boundary] == 0} {
  error "balance_ports: no register on a port path"
}

for {set round 1} {$round <= $port_rounds} {incr round} {
  sta::find_timing 1

  # Port registers' arrivals, grouped by the cell that drives their clock pins
  set leaves {}
  set arrivals {}
  set all_arrivals {}
  foreach iterm $clock_registers {
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival [sta::find_pin $name/[[$iterm getMTerm] getName]]]
    if {$arrival eq ""} {
      continue
    }
    lappend all_arrivals $arrival
    if {![dict exists $::boundary $name]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lappend arrivals $arrival
    dict lappend leaves [[$driver getInst] getName] $arrival
  }
  if {[llength $arrivals] == 0} {
    error "balance_ports: no port register has a clock arrival"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]

  # Delay each early leaf cluster by a buffer ahead of its driver
  set moved 0
  dict for {name values} $leaves {
    if {[tcl::mathfunc::min {*}$values] >= $mean - $port_floor} {
      continue
    }
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    if {!([string match BUF* $master] || [string match ICG* $master])} {
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $port_buffer -load_pins [sta::find_pin $name/[[$input getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_balance_$port_count -net_name port_balance_net_$port_count
    incr port_count
    incr moved
  }
  puts [format "balance_ports round %d: %d registers, mean %.1f ps; %d port registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps; %d clusters delayed" \
    $round [llength $all_arrivals] $mean [llength $arrivals] $port_mean $early $late $moved]
  if {$moved == 0} {
    break
  }
}
puts "balance_ports: $port_count buffers inserted"
