# Electrical and setup repair after global placement

source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports, so that every port drives or loads one cell
buffer_ports -inputs -outputs

# Repeaters at the north end of the spine for nets between the north band and the tiles
# The repair buffers a net along its straight line, and between the band and a tile's pins that line crosses another tile, where no cell can stand.
if {[llength $blocks]} {
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set spine_west [$die xMin]
  set spine_east [$die xMax]
  set band_bottom [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [$inst getBBox]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    if {[$box xMax] <= $centre} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
  set repeater_x [expr {($spine_west + $spine_east) / 2}]
  set repeater_y [expr {$band_bottom - [ord::microns_to_dbu 4.0]}]
  set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set tile_pins {}
    set band_pins {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] getName] in $blocks} {
        set side tile
      } elseif {$y >= $band_bottom && ($x < $spine_west || $x > $spine_east)} {
        set side band
      } else {
        set side spine
      }
      if {[$iterm isOutputSignal]} {
        set driver $side
      } elseif {$side eq "tile"} {
        lappend tile_pins $iterm
      } elseif {$side eq "band"} {
        lappend band_pins $iterm
      }
    }
    if {!(($driver eq "band" && [llength $tile_pins]) || ($driver eq "tile" && [llength $band_pins]))} {
      continue
    }

    # Move the far side's pins onto a new net behind the repeater
    set repeater [odb::dbInst_create $block $repeater_master "spine_repeater_$repeaters"]
    set far_net [odb::dbNet_create $block "spine_repeater_net_$repeaters"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    foreach iterm [expr {$driver eq "band" ? $tile_pins : $band_pins}] {
      $iterm connect $far_net
    }
    $repeater setLocation $repeater_x $repeater_y
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
  puts "inserted $repeaters repeaters at the north end of the spine"
}

# Give each hardened block's pin on a constant net a tie cell of its own, just outside the pin
# repair_design leaves constant nets alone: at the top, synthesis left one BUFx2 behind a tie cell driving the constant
# sign bit of the scale to all four tiles' cfg_scale[31] pins across the die, at 412 ps of slew on the global routes.
if {[llength $blocks]} {
  proc tie_driver {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        return [list $inst $iterm]
      }
      if {[string match BUF* $master]} {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
          set found [tie_driver [$input getNet]]
          if {[llength $found]} {
            return [list [lindex $found 0] [lindex $found 1] $inst]
          }
        }
      }
    }
    return {}
  }
  set ties 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set block_pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $blocks} {
        lappend block_pins $iterm
      }
    }
    if {![llength $block_pins]} {
      continue
    }
    set found [tie_driver $net]
    if {![llength $found]} {
      continue
    }
    lassign $found tie tie_output
    foreach iterm $block_pins {
      set pin_box [$iterm getBBox]
      set block_box [[$iterm getInst] getBBox]
      set margin [ord::microns_to_dbu 1.0]
      set x [expr {[$pin_box xMin] >= [$block_box xMax] - $margin ? [$block_box xMax] + $margin : [$block_box xMin] - 4 * $margin}]
      set y [$pin_box yMin]
      set own [odb::dbInst_create $block [$tie getMaster] "block_tie_$ties"]
      set own_net [odb::dbNet_create $block "block_tie_net_$ties"]
      [$own findITerm [[$tie_output getMTerm] getName]] connect $own_net
      $iterm connect $own_net
      $own setLocation $x $y
      $own setPlacementStatus PLACED
      incr ties
    }
    puts "[$net getName]: [llength $block_pins] block pins on tie cells of their own"
  }
  # Remove the buffers and tie cells left without loads
  foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {!([string match TIE* $master] || [string match BUF* $master]) || [string match block_tie_* [$inst getName]]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  puts "$ties tie cells at block pins"
}

# Limit fanout, so that the scan enable and the resets become buffer trees
set_max_fanout 24 [current_design]

# Limit slew at every pin, because macro and block pins have no limit of their own
# Without it, a top port drove the 400 um wire to a tile's pin unbuffered, with 1.6 ns of slew.
set_max_transition 250 [current_design]

# Repair slew, capacitance, fanout and long wires
# The mission-mode constraints hold scan enable constant, and repair_design leaves a constant net alone, so the case is lifted while the scan-enable tree is built.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_repair_options

# Report the repaired estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
