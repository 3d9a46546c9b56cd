# Pin placement from the pin file

source flow/load.tcl

# Quiet the track-snapping notes
suppress_message PPL 70

# Read the stretches and their pins
set stretches {}
set handle [open $::env(PIN_FILE)]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] in {north south east west}} {
    lappend stretches [list {*}$line {}]
    continue
  }
  set names $line
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
  }
  set current [lindex $stretches end]
  lset stretches end 4 [concat [lindex $current 4] $names]
}
close $handle

# Die size
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Spread each stretch's pins evenly, in the listed order
set placed {}
foreach stretch $stretches {
  lassign $stretch edge from to layer pins
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin file names $pin, which $design does not have"
    }
    set along [expr {$count == 1 ? $from : $from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list $along $die_height]
        set size {0.024 0.24}
      }
      south {
        set location [list $along 0]
        set size {0.024 0.24}
      }
      east {
        set location [list $die_width $along]
        set size {0.24 0.024}
      }
      west {
        set location [list 0 $along]
        set size {0.24 0.024}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $pin
    incr index
  }
}

# Every port must have a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "the pin file leaves out [llength $missing] ports: [lrange $missing 0 9]"
}
puts "placed [llength $placed] pins"
write_db $::env(OUTPUT)
