# Layout picture of a placed level

read_db $::env(INPUT)

# Leave the supply straps out, so the macros and cells show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -web -width $::env(WIDTH) $::env(IMAGE)
exit
