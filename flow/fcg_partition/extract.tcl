# Parasitics of the routed database, and its timing at both corners

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb

# The extraction drops the router's patches from the database in memory,
# so the next stage reads the database from its file and these parasitics
# from their own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_routed_parasitics $build/$stage.spef

report_clock_tree
report_slack
report_worst_paths
