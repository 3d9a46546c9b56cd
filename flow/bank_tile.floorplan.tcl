# Bank tile floorplan

source flow/load.tcl

# Outline at R0
set width 200.0
set height 148.0
# The rows start one row above the south edge, so the lowest ground rail lies inside the outline and meets the straps.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0.27 $width $height] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M6, below the top level's M7
set_routing_layers -signal M2-M6 -clock M4-M6

# Find the macros by master
set banks [instances_of fakeram_256x128]
set scores [instances_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $scores] != 1} {
  error "expected 8 fakeram_256x128 and 1 fakeregfile_128x64, found [llength $banks] and [llength $scores]"
}

# Align the macro row to the top row, which ends 0.04 um below the outline
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Place the banks as four facing pairs along the north edge, west to east
# Each pair is MY then R0, so both macros' left-edge pins face the shared channel between them.
set bank_width 16.72
set bank_height 84.0
set channel 8.0
set row_y [expr {$core_top - $bank_height}]
set x 0.0
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $row_y] -orientation R0
  set x [expr {$x + $bank_width}]
}

# Place the score buffer at the east end of the row, pins facing east towards the lanes
set score_height 33.6
place_macro -macro_name [[lindex $scores 0] getName] -location [list $x [expr {$core_top - $score_height}]] -orientation MY

# Cut rows around the macros and add taps
# A 1.08 um halo keeps cells off the macro pins and leaves the 8 um channels about 5.8 um of rows.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell -halo_width_x 1.08 -halo_width_y 1.08

# Report the floorplan
report_design_area
write_db $::env(OUTPUT)
