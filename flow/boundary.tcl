# Boundary registers and clock arrival

# Clock arrival at a pin, in ps, latest edge at SS
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

# Registers that launch into or capture from a net, found through the logic between them
# Direction in walks back to the drivers, out forward to the loads. Hardened blocks end the walk.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
proc walk_boundary {net direction depth} {
  if {$depth > 40 || [dict exists $::walked $direction,[$net getName]]} {
    return
  }
  dict set ::walked $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::blocks} {
      continue
    }
    if {($direction eq "in" && ![$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      continue
    }
    if {[is_register $inst]} {
      dict set ::boundary [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
        walk_boundary $next $direction [expr {$depth + 1}]
      }
    }
  }
}
