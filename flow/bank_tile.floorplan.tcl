# Bank tile floorplan

source flow/load.tcl

# Outline at R0, fixed at RTL freeze for 53% utilization of the placed tile
# The width is 4,320 sites and the height 645 rows.
set width 233.28
set height 174.15

# The rows start one row above the south edge, so the lowest ground rail lies inside the outline and meets the straps.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0.27 $width $height] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M6, below the top level's M7
set_routing_layers -signal M2-M6 -clock M4-M6

# Find the macros by master
set banks [instances_of fakeram_256x128]
set scores [instances_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $scores] != 1} {
  error "expected 8 fakeram_256x128 and 1 score buffer, found [llength $banks] and [llength $scores]"
}

# Align the macro row to the core's top, which is the outline's
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Place a macro, and move it down where the placer's snap to the M4 pin tracks lifted it above the core
# Placed at the core's top, the banks were snapped 0.018 um up, outside the outline; a whole number of M4 pitches keeps the pins on track.
proc place_inside {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set overshoot [expr {[[$inst getBBox] yMax] - [[$::block getCoreArea] yMax]}]
  if {$overshoot > 0} {
    set pitch [[[$::block getTech] findLayer M4] getPitch]
    set shift [expr {(($overshoot + $pitch - 1) / $pitch) * $pitch}]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] - $shift}]
    $inst setPlacementStatus LOCKED
  }
}

# Place the banks as four facing pairs along the north edge, west to east
# Each pair is R180 then MX, so both macros' west-edge pins face the channel between them.
# Both are turned upside down, so the clock, address and control pins, at the north end of a macro as drawn, face the logic band.
# A channel carries the 534 pins of its pair down to the logic band on M3 and M5, about 900 tracks at 19 um.
set bank_width 16.72
set bank_height 84.0
set channel 19.0
set row_y [expr {$core_top - $bank_height}]
set x 0.0
# Areas without rows, as {x1 y1 x2 y2} in um
set channels {}
foreach {west east} $banks {
  place_inside $west $x $row_y R180
  set x [expr {$x + $bank_width}]
  lappend channels [list $x $row_y [expr {$x + $channel}] $height]
  set x [expr {$x + $channel}]
  place_inside $east $x $row_y MX
  set x [expr {$x + $bank_width}]
}

# Keep the macro row's east end free of cells as well
# It carries the score buffer's pins and the tile pins above the logic band down to the band, and cells there drew the channels' read data east over the last bank.
lappend channels [list $x $row_y $width $height]

# Keep a strip along the east edge of the logic band free of cells
# The band's part of the east edge holds about 700 tile pins, 0.115 to 0.15 um apart on M4. With cells up to the edge,
# 7,800 of the first route's 9,918 markers lay within 12 um of it, while the pins beside the free east end of the macro row routed clean.
set pin_strip 10.8
lappend channels [list [expr {$width - $pin_strip}] 0 $width $row_y]

# Place the score buffer at the east end of the row, pins facing east towards the lanes
set score_height 33.6
place_inside [lindex $scores 0] $x [expr {$core_top - $score_height}] MY

# Cut the rows out of the pin channels and the free areas, so they hold no cells
# The routes need every track there, and the hold buffers of the macro inputs stand in the logic band below.
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign [lmap value $channel {ord::microns_to_dbu $value}] west south east north
    if {[$box yMax] <= $south || [$box yMin] >= $north} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece from to
      if {$to <= $west || $from >= $east} {
        lappend cut $piece
        continue
      }
      lappend cut [list $from [expr {$west / $site_width * $site_width}]]
      lappend cut [list [expr {($east + $site_width - 1) / $site_width * $site_width}] $to]
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1} {
    continue
  }
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    set count [expr {($to - $from) / $site_width}]
    if {$count > 0} {
      odb::dbRow_create $block "[$row getName]_$index" $site $from [$box yMin] [$row getOrient] HORIZONTAL $count $site_width
    }
    incr index
  }
  odb::dbRow_destroy $row
}

# Cut rows around the macros and add taps
# A 1.08 um halo keeps cells off the macro pins.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -halo_width_x 1.08 -halo_width_y 1.08

# Report the floorplan
report_design_area
write_db $::env(OUTPUT)
