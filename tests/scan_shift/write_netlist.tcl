# Netlist of a stitched database

read_db $::env(INPUT)
set block [ord::get_db_block]

# Collect the masters without logic: taps, fillers, decaps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type] || [string match ENDCAP* $type]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# Count what is left out and what stays
set removed 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  } else {
    incr kept
  }
}
puts "write_netlist: [$block getName], $kept instances written, $removed physical-only left out"

write_verilog -remove_cells $physical $::env(OUTPUT)
