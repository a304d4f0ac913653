# Top detailed routing and antenna repair

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb

# Detailed routing and antennas
# Eight threads, so that every run of the router repeats exactly.
route_with_antennas 5_2

write_db $build/5_2_route.odb
