# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Uncompressed run-time copies of the Liberty files
set kit_lib_dir build/kit/lib

# Threshold flavours: LVT first, so flops and clock buffers are LVT
set kit_flavours {LVT SLVT RVT}

# Corners by library suffix
set kit_corners {SS TT FF}

# Cells that are never mapped or inserted
# DFFHQx4 and DFFLQx4 have a Q output and no scan twin with Q, so every flop is a DFFHQN that SDFH replaces.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Macros of the design, with typical-only timing views
set kit_macros {fakeram_256x128 fakeregfile_128x64 fakeram_256x64}

# Technology and cell LEFs
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach tag {L SL R} {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Standard-cell Liberty files of one corner
proc kit_cell_libs {corner} {
  set libs {}
  foreach flavour $::kit_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set pattern $::kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib
      set found [lsort [glob -nocomplain $pattern]]
      if {![llength $found]} {
        error "missing Liberty $pattern"
      }
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

# Macro views
proc kit_macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}
proc kit_macro_lib {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}

# Placement site and tap cell
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
