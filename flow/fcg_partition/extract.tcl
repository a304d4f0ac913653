# Parasitics of the routed database, and its timing at both corners

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
open_stage 5_3_route.odb

# The extraction drops the router's patches from the database in memory,
# so the next stage reads the database from its file and these parasitics
# from their own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef
read_routed_parasitics $build/5_3_route.spef

report_clock_tree
report_slack
report_worst_paths
