# Filler cells, before detailed routing

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
open_stage 5_1_grt.odb

# The kit's decap cells are left out of the fill, and the fill goes in
# ahead of the router, which then routes clean around it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/5_2_fill.odb
