# Scan flop replacement

source flow/load.tcl

# Flops of the two-flop synchronizers stay plain and off the chains
# A chain through a synchronizer would end or start on a first stage, and shifting would disturb the crossing it guards.
proc is_synchronizer {name} {
  return [regexp {_sync[./]} $name]
}

# Collect the flops that have a scan twin
set db [ord::get_db]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
}

# Replace each flop by its twin under the same name, with the same nets, and tie scan enable
# The twin has the same pins plus SE and SI, which odb's swapMaster refuses, so the instance is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $flops {
  lassign $entry inst twin_name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops] replaced, $kept synchronizer flops kept plain"
write_db $::env(OUTPUT)
