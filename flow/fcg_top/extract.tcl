# Parasitics of the routed top, and its timing at both corners

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb

# The extraction drops the router's patches from the database in memory,
# so the repair stage reads the database from its file and these parasitics
# from their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_extracted
report_clocks ${stage}_extracted
