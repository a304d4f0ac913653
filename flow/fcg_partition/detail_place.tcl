# Electrical repair and legalization

source [file dirname [info script]]/setup.tcl
open_stage 3_1_place_gp.odb

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_2_place_dp.odb
