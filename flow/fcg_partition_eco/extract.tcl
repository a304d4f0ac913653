# Parasitics of the routed ECO database, and its timing at both corners

source [file dirname [info script]]/setup.tcl
open_stage 2_eco.odb

# The extraction drops the router's patches from the database in memory,
# so the sizing stage reads the database from its file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/2_eco.spef
read_routed_parasitics $build/2_eco.spef

report_corners
report_round_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators
