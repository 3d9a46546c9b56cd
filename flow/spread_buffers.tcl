# Spreading of crowded buffers

# Hold and input buffers of the tile's east pins filled a 10 x 16 um spot to 100% (runs/10), and detailed routing left its
# last markers there. Every buffer in an 8 um bin whose cells cover more than 70% of it gets two free sites on each side,
# so that the legalizer after repair spreads them. One site at 85% took that spot only to 97%; this takes it to 85%.
set spread_bin [ord::microns_to_dbu 8.0]
set spread_limit 0.70
set used {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $spread_bin}],[expr {[$box yMin] / $spread_bin}]"
  dict incr used $key [expr {[$box getDX] * [$box getDY]}]
  if {[string match BUF* [$master getName]]} {
    dict lappend buffers $key $inst
  }
}

# Pad the buffers of the crowded bins
set bin_area [expr {double($spread_bin) * $spread_bin}]
set crowded 0
set padded 0
dict for {key area} $used {
  if {$area <= $spread_limit * $bin_area || ![dict exists $buffers $key]} {
    continue
  }
  incr crowded
  foreach inst [dict get $buffers $key] {
    dpl::set_padding_inst $inst 2 2
    incr padded
  }
}
puts "spread: $padded buffers in $crowded bins over [expr {int($spread_limit * 100)}]% padded by two sites"
