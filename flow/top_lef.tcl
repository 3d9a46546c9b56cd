# Abstract of the top for the chip, with its M9 straps as supply pins

set ::abstract_view 1
set ::clock_tree_built 1
source flow/load.tcl
file mkdir $out_dir/abstract

# Make each supply net's M9 straps pins, since the bumps land on them
# write_abstract_lef takes a net's pins from its ports alone, and the grid gives the supply ports only stubs at the edges.
set bump_layer [[ord::get_db_tech] findLayer M9]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $bump_layer} {
        lappend straps $box
      }
    }
  }
  if {![llength $straps]} {
    error "top_lef: [$net getName] has no M9 strap"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net [$net getName]]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  foreach box $straps {
    odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $pin setPlacementStatus FIRM
  puts "top_lef: [$net getName] gets [llength $straps] M9 straps as pins"
}

write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
