# Timing repair with the clock tree, at both corners

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1

# The SDC counts the port budgets from the registers' mean clock arrival,
# which it finds only once the tree is built and the clock propagated.
set ::clock_tree_built 1
open_stage 4_1_cts.odb
estimate_parasitics -placement
report_clock_tree

repair_setup 0.05
repair_timing -hold -hold_margin 0.05

# Hold buffers on the reset tree, there for the removal checks at the fast
# corner, slow its recovery paths at the slow one, so setup is repaired
# once more.
repair_setup 0.05

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree
report_slack
report_design_area
report_worst_paths

write_db $build/4_cts.odb
