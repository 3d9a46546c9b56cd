# Scan chains by location

source flow/load.tcl

# Chains of each clock domain, as scan port indices
set chains_by_clock $::env(SCAN_CHAINS)

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

# Order one chain's flops as a U that starts and ends on the side of its scan pins
# The lower half runs away from that side in 5.4 um columns and the upper half comes back, each column in alternate directions.
proc u_order {flops pin_side} {
  set column_width [ord::microns_to_dbu 5.4]
  set by_height {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_height [list $y $x $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set half [expr {[llength $by_height] / 2}]
  set order {}
  set away [expr {$pin_side eq "east" ? "west" : "east"}]
  foreach part [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]] direction [list $away $pin_side] {
    set keyed {}
    foreach entry $part {
      lassign $entry y x inst
      set column [expr {$x / $column_width}]
      set rank [expr {$direction eq "west" ? -$column : $column}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $rank $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Keep each clock-gate branch together, groups in the order of their mean place along the U
# After the tree a gated branch arrives up to 200 ps apart from its neighbours, so each hop between branches costs hold buffers.
proc branch_order {flops pin_side} {
  set position 0
  set groups {}
  foreach inst [u_order $flops $pin_side] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# Split a domain's flops into horizontal bands of equal count, south to north
proc bands {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set total [llength $sorted]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $result
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# Remove the cells that drive a net with no load and no port, back to the tie cells, and the nets themselves
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removing [$inst getName], left without loads by the old scan_out net"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Domain flop nearest a pin, left out of the list that names it
proc take_nearest {list_name bterm} {
  upvar $list_name flops
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

# Cut each domain into bands, one chain each, and stitch them from scan_in to scan_out
dict for {clock ports} $chains_by_clock {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }

  # Take each chain's first and last flops from beside its scan pins, where the level asks for it
  # The top's southern band lies 300 um from its pins, and the wire from scan_in to its first flop took the port's
  # whole budget. The hops from the ends into the band are register to register and have the full period.
  set flops [dict get $domains $clock]
  set heads {}
  set tails {}
  if {[info exists ::env(SCAN_PORT_ENDS)] && $::env(SCAN_PORT_ENDS)} {
    foreach port $ports {
      dict set heads $port [take_nearest flops [$block findBTerm "scan_in\[$port\]"]]
      dict set tails $port [take_nearest flops [$block findBTerm "scan_out\[$port\]"]]
    }
  }
  foreach port $ports band [bands $flops [llength $ports]] {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    # Start and end the chain on the side of the scan pins
    set die [$block getDieArea]
    set pin_side [expr {[[$scan_in getBBox] xMin] > ([$die xMin] + [$die xMax]) / 2 ? "east" : "west"}]

    # Feed the first flop from scan_in
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $net
    }
    set order [branch_order $band $pin_side]
    if {[dict exists $heads $port]} {
      set order [list [dict get $heads $port] {*}$order [dict get $tails $port]]
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $net
      }
    }

    # Move scan_out from its constant onto the last flop's output, and remove the constant's buffers
    # A buffer left driving the old net, which keeps the port's name, drives the port a second time in the written netlist.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_drivers $old_net
    puts "chain $port on $clock: [llength $order] flops, from and to the $pin_side side"
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] end]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "removing unloaded [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(OUTPUT)
