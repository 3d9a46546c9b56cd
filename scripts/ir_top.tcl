# Static IR of the top with the tiles' current spread along their straps

source flow/kit.tcl
package require json

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def_file [setting DEF build/attn_engine/6_final.def]
set tile_lef [setting TILE_LEF build/bank_tile/abstract/bank_tile.lef]
set tile_report [setting TILE_REPORT build/signoff/bank_tile/report.json]
set power_table [setting POWER_TABLE build/signoff/attn_engine/power/instances.tsv]
set bumps_file [setting BUMPS signoff/attn_engine.bumps.toml]
set report_dir [setting REPORT_DIR build/reports/ir_top]
set limit_pct [setting LIMIT_PCT 1.5]
set piece_um [setting PIECE_UM 5.4]
set fault [setting FAULT ""]
set whole_straps [setting WHOLE_STRAPS 0]
set supply 0.7
set sink_mw 2.0
file mkdir $report_dir
set summary_file $report_dir/ir_top.txt
file delete -force $summary_file
set_thread_count [setting THREADS 4]

# Stop on a missing input
set rc_table $kit_dir/setRC.tcl
foreach file [list $def_file $tile_lef $tile_report $power_table $bumps_file $rc_table] {
  if {![file readable $file]} {
    error "ir_top: missing input $file"
  }
}

# Read the tile's power from its own sign-off run
set handle [open $tile_report]
set report [json::json2dict [read $handle]]
close $handle
if {![dict exists $report figures power_mw]} {
  error "ir_top: $tile_report has no power_mw figure"
}
set tile_mw [dict get $report figures power_mw]
puts [format "ir_top: tile power %.2f mW from %s" $tile_mw $tile_report]

# Read the tile's M6 supply straps, in the tile's own coordinates
set handle [open $tile_lef]
set lines [split [read $handle] "\n"]
close $handle
set straps {VDD {} VSS {}}
set net ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
    set net $name
  } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
    set net ""
  } elseif {$net ne "" && [regexp {^\s*LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {$net ne "" && $layer eq "M6" &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] &&
            $x2 - $x1 > 2 * $piece_um} {
    dict lappend straps $net [list $x1 $y1 $x2 $y2]
  }
}
foreach net {VDD VSS} {
  if {![llength [dict get $straps $net]]} {
    error "ir_top: no M6 $net strap in $tile_lef"
  }
}

# Write a run-time copy of the tile's LEF whose supply pins are its M6 straps, each cut into pieces
# The IR solver joins a block's supply shapes to one node, where the block's current enters, and feeds each shape from
# its centre. A strap drawn as one shape takes its share of the tile's current at its midpoint, 2.3 um from the nearest
# top M7 via, through M6 that lies inside the tile. Pieces spread the current along the strap, as the tile's rows draw
# it. The short M1, M2 and M6 stubs at the tile's edges are left out, so that no current reaches the tile through the
# top's rails that abut them.
set cut_lef $report_dir/bank_tile.cut.lef
set out [open $cut_lef w]
set net ""
set piece_count 0
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
    set net $name
    puts $out $line
    continue
  }
  if {$net ne "" && [regexp {^\s*PORT\s*$} $line]} {
    puts $out $line
    puts $out "      LAYER M6 ;"
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set pieces [expr {int(ceil(($x2 - $x1) / $piece_um))}]
      set step [expr {($x2 - $x1) / $pieces}]
      for {set index 0} {$index < $pieces} {incr index} {
        set left [expr {$x1 + $index * $step}]
        set right [expr {$index == $pieces - 1 ? $x2 : $x1 + ($index + 1) * $step}]
        puts $out [format "        RECT %.3f %s %.3f %s ;" $left $y1 $right $y2]
        incr piece_count
      }
    }
    continue
  }
  if {$net ne "" && [regexp {^\s*(LAYER|RECT)\s} $line]} {
    continue
  }
  if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
    set net ""
  }
  puts $out $line
}
close $out
puts [format "ir_top: %d strap pieces of about %.1f um in %s" $piece_count $piece_um $cut_lef]

# Read the layout with the cut tile
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $kit_macros {
  read_lef [kit_macro_lef $macro]
}
# Read the tile's LEF unchanged with WHOLE_STRAPS=1, which gives the model that sign-off solves
if {$whole_straps} {
  read_lef $tile_lef
} else {
  read_lef $cut_lef
}
read_def $def_file
set block [ord::get_db_block]

# Give each layer its sheet resistance and each cut its resistance from the kit's RC table
# The table gives ohms per um of a minimum-width wire, so the sheet figure is that times the minimum width. M8 and M9
# are missing from it and take M7's sheet resistance, V9 takes V8's. The solver reads these from the technology itself.
# No Liberty is read. With one loaded, the solver's drop changed with the SDC though every instance's power is set
# below (whole tile straps: 2.04% without Liberty, 2.54% with Liberty and the functional SDC, 97% with Liberty alone).
set tech [ord::get_db_tech]
set handle [open $rc_table]
set table [read $handle]
close $handle
set ohms {}
foreach {match layer value} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $table] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  dict set ohms $layer [expr {$value * 1000.0 * $width}]
}
foreach {match layer value} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $table] {
  dict set ohms $layer [expr {$value * 1000.0}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $layer]} {
    error "ir_top: no resistance for $layer in $rc_table"
  }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
puts "ir_top: resistances (ohm per square, ohm per cut) [dict map {layer value} $ohms {format %.4g $value}]"

# Count each cell at its workload power from the top's power table, the tiles at their run's power, and the sink
# memories with the specification's 2 mW on top, as the top's sign-off configuration counts them
set handle [open $power_table]
gets $handle
set watts {}
while {[gets $handle row] >= 0} {
  set fields [split $row "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "ir_top: unparsed line in $power_table: $row"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle
set tiles 0
set sinks 0
set missing 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "bank_tile"} {
    set power [expr {$tile_mw * 1e-3}]
    incr tiles
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    if {$master eq "fakeram_256x64"} {
      set power [expr {$power + $sink_mw * 1e-3}]
      incr sinks
    }
  } else {
    incr missing
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
if {$tiles != 4 || $sinks != 2 || $missing} {
  error "ir_top: $tiles tiles, $sinks sink memories and $missing instances without power in $def_file"
}
puts [format "ir_top: %.1f mW in all, %d tiles at %.2f mW, %d sink memories" [expr {1e3 * $total}] $tiles $tile_mw $sinks]

# Read the bump points of each net
set handle [open $bumps_file]
set text [read $handle]
close $handle
set sources {}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
    error "ir_top: no sources.$net in $bumps_file"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} {
    error "ir_top: no M9 point in sources.$net"
  }
  if {$fault eq "one-bump"} {
    set points [lrange $points 0 [expr {5 * 3 - 1}]]
  }
  dict set sources $net $points
}

# Solve each net from its bump points
# The solver feeds a net at its pins, so the net's own pins become plain wires and each bump point a pin box of the
# strap's width.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set half [ord::microns_to_dbu 0.8]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  set wire [odb::dbSWire_create $supply_net ROUTED]
  foreach port [$supply_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply_net ${net}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {match x y} [dict get $sources $net] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $top_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "ir_top: $net fed at $count points on M9"
  analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv
}

# Judge the worst drop of each net against the limit
set lines {}
set failed 0
foreach net {VDD VSS} {
  set handle [open $report_dir/$net.voltage.csv]
  gets $handle
  set worst ""
  set rows 0
  while {[gets $handle row] >= 0} {
    set fields [split $row ,]
    if {[llength $fields] != 6} {
      error "ir_top: unparsed line in $net.voltage.csv: $row"
    }
    lassign $fields inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    error "ir_top: $net.voltage.csv holds no point"
  }
  lassign $worst drop inst x y
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$pct > $limit_pct} {
    set failed 1
  }
  lappend lines [format "%-4s worst drop %.2f mV (%.3f%%, limit %s%%) at %s (%s, %s) over %d points: %s" \
    $net [expr {1000 * $drop}] $pct $limit_pct $inst $x $y $rows $verdict]
}
lappend lines "Result: [expr {$failed ? "FAIL" : "PASS"}]"
set handle [open $summary_file w]
if {$whole_straps} {
  puts $handle "Static IR of attn_engine, each tile at its run's power on its whole straps"
} else {
  puts $handle [format "Static IR of attn_engine, each tile at its run's power on %d strap pieces of about %.1f um" \
    [expr {$piece_count / 2}] $piece_um]
}
puts $handle "Layout $def_file, tile $tile_lef, bumps $bumps_file[expr {$fault ne "" ? ", fault $fault" : ""}]"
puts $handle ""
foreach line $lines {
  puts $handle $line
  puts "ir_top: $line"
}
close $handle
exit $failed
