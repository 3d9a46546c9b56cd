# Earlier taps for the late port-register branches of the top's balanced register tree
#
# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of their mean clock arrival at every
# corner. The tree builder places its branch points on the die's vertical spine, and a cluster far from it keeps the
# spine's full depth and then a long wire: u_reg_core, beside the west register port, hung on clkbuf_4_5_0_clk_regs
# at (234, 288) after five levels of the spine, which went down to y = 175 and back up, then on two 215 um repeater
# chains. Its port registers came 66.7 / 69.9 / 73.3 ps after the mean at SS / TT / FF in runs/19 and failed; the wire
# part weighs most at FF. Balancing can only delay, and SLVT buffers on the branch of the routed database left it at
# 63.5 / 68.2 / 73.0 ps (runs/19), so the branch needs a shorter path from the root.
#
# A branch is re-tapped when every register under it arrives more than retap_late_ps / 2 after the port registers'
# mean and some port register under it more than retap_late_ps after it, at SS on the placement estimate. Its input
# is moved to a buffer above it whose output comes at least the branch's excess plus retap_wire_ps earlier, reached
# from it through buffers only, so that no clock gate is passed by (which one is said below). A new wire longer than
# retap_split_um gets repeaters. The branch is then delayed at its input, buffer by buffer, until its port registers'
# mean lies within half a buffer of the other port registers' mean. The step runs after flow/balance_clock.tcl, whose
# leaf balancing sets that mean; the branch's own leaves keep their spread, which the tree builder and the repeaters
# leave within a few ps.

source flow/boundary.tcl
source flow/clock_tree.tcl

set retap_late_ps 40.0
set retap_wire_ps 20.0
set retap_split_um 70.0
set retap_step_ps 25.0
set retap_repeater [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
set retap_delay [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set retap_count 0

set ::port_registers [port_registers]
clock_tree
set all_arrivals [register_arrivals]
set arrivals [port_arrivals $all_arrivals]
lassign [spread $arrivals] mean late_side early_side
puts [format "retap: %d port registers on clk, mean %.1f ps at SS; latest %.1f ps after it, earliest %.1f ps before" \
  [dict size $arrivals] $mean $late_side $early_side]
subtree_extremes $all_arrivals $arrivals

# Input pin and location of a clock cell
proc clock_input {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "retap: $name has no clock input"
}
proc cell_location {name} {
  lassign [[$::block findInst $name] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc is_clock_buffer {name} {
  return [expr {![string match tile_clock_* $name] && [string match BUF* [[[$::block findInst $name] getMaster] getName]]}]
}

# The highest late branches, top down
set roots {}
foreach cell $::clock_cells {
  if {![dict exists $::latest $cell] || [string match tile_clock_* $cell]} {
    continue
  }
  if {[dict get $::earliest $cell] - $mean <= $retap_late_ps / 2 || [dict get $::latest $cell] - $mean <= $retap_late_ps} {
    continue
  }
  set above [dict get $::parent $cell]
  set inside 0
  while {$above ne ""} {
    if {$above in $roots} {
      set inside 1
      break
    }
    set above [dict get $::parent $above]
  }
  if {!$inside} {
    lappend roots $cell
  }
}
if {![llength $roots]} {
  puts "retap: no branch qualifies"
}

foreach root $roots {
  set input [clock_input $root]
  set input_pin [sta::find_pin $root/[[$input getMTerm] getName]]
  set input_arrival [clock_arrival $input_pin]
  if {$input_arrival eq ""} {
    error "retap: no clock arrival at $root's input"
  }
  set excess [expr {[dict get $::latest $root] - $mean}]
  set wanted [expr {$input_arrival - $excess - $retap_wire_ps}]

  # Of the buffers above it, reached through buffers only and early enough: the latest within one repeater span, else
  # the closest. The latest keeps the most of the tree in common with the other branches, for clock reconvergence
  # pessimism, and needs the fewest delay buffers. The spine's levels lie along it in both directions, so the first
  # early enough going up may lie far away: on the top of runs/19 that was clkbuf_1_0_1_clk_regs, 139 um from the
  # branch at y = 174, and the new wire's repeaters took back most of the gain.
  lassign [cell_location $root] root_x root_y
  set source ""
  set source_near 0
  set source_distance 0
  set source_arrival 0
  set above [dict get $::parent $root]
  while {$above ne "" && [is_clock_buffer $above]} {
    set output_arrival [clock_arrival [sta::find_pin $above/Y]]
    if {$output_arrival eq ""} {
      error "retap: no clock arrival at $above/Y"
    }
    lassign [cell_location $above] x y
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    set near [expr {$distance <= $retap_split_um}]
    if {$output_arrival <= $wanted} {
      if {$source eq "" || ($near && !$source_near) || ($near && $output_arrival > $source_arrival) ||
          (!$near && !$source_near && $distance < $source_distance)} {
        set source $above
        set source_near $near
        set source_distance $distance
        set source_arrival $output_arrival
      }
    }
    set above [dict get $::parent $above]
  }
  if {$source eq ""} {
    puts [format "retap: %s (latest port register %+.1f ps) has no buffer above it early enough, left as built" \
      $root $excess]
    continue
  }
  set old_net [$input getNet]
  if {[llength [$old_net getITerms]] <= 2} {
    puts "retap: $root is the only load of its driver, left as built"
    continue
  }

  # Move the branch's input to the source's output, with repeaters along the new wire
  lassign [cell_location $source] source_x source_y
  set distance [expr {abs($root_x - $source_x) + abs($root_y - $source_y)}]
  $input disconnect
  $input connect [[[$block findInst $source] findITerm Y] getNet]
  # A connection changed outside the repair commands leaves the estimate stale (EST-0104): estimate again
  estimate_parasitics -placement
  set segments [expr {max(1, int(ceil($distance / $retap_split_um)))}]
  for {set segment 1} {$segment < $segments} {incr segment} {
    set x [expr {$source_x + ($root_x - $source_x) * $segment / $segments}]
    set y [expr {$source_y + ($root_y - $source_y) * $segment / $segments}]
    insert_buffer -buffer_cell $retap_repeater -load_pins $input_pin -location [list $x $y] \
      -buffer_name clock_retap_$retap_count -net_name clock_retap_net_$retap_count
    incr retap_count
  }
  estimate_parasitics -placement
  sta::find_timing 1
  set tapped [clock_arrival [sta::find_pin [sta::get_full_name $input_pin]]]
  puts [format "retap: %s from %s (%.1f um, %d repeaters), input at %.1f ps, was %.1f ps" $root $source $distance \
    [expr {$segments - 1}] $tapped $input_arrival]

  # Delay the branch until its port registers' mean lies within half a buffer of the others' mean
  set delays 0
  set step $retap_step_ps
  while {$delays < 16} {
    set now [port_arrivals [register_arrivals]]
    set inside {}
    set outside {}
    dict for {name arrival} $now {
      set cell [dict get $::register_driver $name]
      while {$cell ne "" && $cell ne $root} {
        set cell [dict get $::parent $cell]
      }
      if {$cell eq $root} {
        lappend inside $arrival
      } else {
        lappend outside $arrival
      }
    }
    set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set outside_mean [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
    puts [format "retap: %s with %d delay buffers, its %d port registers %.1f ps (latest %+.1f), the others' mean %.1f ps" \
      $root $delays [llength $inside] $inside_mean [expr {[tcl::mathfunc::max {*}$inside] - $outside_mean}] $outside_mean]
    if {$delays > 0} {
      set step [expr {$inside_mean - $previous_mean}]
    }
    set previous_mean $inside_mean
    if {$outside_mean - $inside_mean <= $step / 2} {
      break
    }
    insert_buffer -buffer_cell $retap_delay -load_pins $input_pin -location [list $root_x $root_y] \
      -buffer_name clock_retap_delay_$retap_count -net_name clock_retap_delay_net_$retap_count
    incr retap_count
    incr delays
  }
}

set after [port_arrivals [register_arrivals]]
lassign [spread $after] mean late_side early_side
puts [format "retap: %d buffers; port registers' mean %.1f ps at SS, latest %.1f ps after it, earliest %.1f ps before" \
  $retap_count $mean $late_side $early_side]
