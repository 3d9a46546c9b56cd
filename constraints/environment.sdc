# Port environment and on-chip variation

# Drivers and loads
# Views written for the top level leave the driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Cell and net derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros with a typical view only
# Their views have no slow or fast corner, so they carry twice the cell derate.
foreach name {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  set typical_only [get_lib_cells -quiet */$name]
  if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
  }
}
