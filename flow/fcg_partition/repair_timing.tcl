# Timing repair at both corners, and the placed reports

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
open_stage 3_4_place_dp.odb

# The setup margin covers the shift at legalization and leaves a little for
# the clock tree. Hold is repaired again once the tree is built; here it
# mainly meets the SRAM inputs' hold times at the fast corner.
estimate_parasitics -placement
repair_setup 0.1
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack
report_design_area
report_worst_paths

write_db $build/3_place.odb
write_def $build/3_place.def
