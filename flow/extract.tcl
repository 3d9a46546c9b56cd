# Parasitics of a routed database, extracted in a session of its own and read back from SPEF
#
# Sourced by a stage, this file defines routed_parasitics. Run as a script with EXTRACT_DB and EXTRACT_SPEF set, it extracts
# the database into the SPEF and exits.
#
# Why a session of its own: extract_parasitics drops the detailed router's patches from the database that it works on, so a
# stage that extracts and then writes or routes its database again loses them (the tile's routed ECO then began with over a
# million markers). Why SPEF: timed from the SPEF read back, the routed tile gave the sign-off slack to 0.1 ps (SS setup
# -54.1 ps, FF hold -0.1 ps), where the same extraction annotated inside the session read SS setup +60.3 ps and FF hold
# -43.4 ps on other paths.

# Extract DB into SPEF with the session's thread count, and read the result for every corner of the session
proc routed_parasitics {db spef} {
  file mkdir [file dirname $spef]
  set log [file rootname $spef].log
  if {[catch {exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef THREADS=$::env(THREADS) openroad -exit flow/extract.tcl > $log 2>@1} message]} {
    error "extraction of $db failed, log $log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $db wrote no SPEF, log $log"
  }
  set corners [sta::corner_names]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  puts "parasitics: $spef read for [join $corners {, }]"
}

# Names of the session's corners
proc sta::corner_names {} {
  return [sta::scenes]
}

if {[info exists ::env(EXTRACT_DB)] && [info exists ::env(EXTRACT_SPEF)]} {
  source flow/kit.tcl
  set_thread_count $::env(THREADS)
  read_db $::env(EXTRACT_DB)
  # The kit's wire and via resistances, in the units of its Liberty; its technology LEF gives the cuts none
  read_liberty [lindex [kit_cell_libs SS] 0]
  source $kit_dir/setRC.tcl
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  puts "extract: $::env(EXTRACT_DB) written to $::env(EXTRACT_SPEF)"
  exit
}
