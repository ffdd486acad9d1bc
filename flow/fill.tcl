set ::clock_tree_built 1
source flow/load.tcl

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $::env(OUTPUT_ODB)
