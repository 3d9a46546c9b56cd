# Detailed placement

source flow/load.tcl

# Legalize and improve
# The tile is dense, so cells may move up to about 80 um to find a free site.
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Join the supply pins of the cells that repair added
global_connect
write_db $::env(OUTPUT)
