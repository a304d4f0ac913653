# Final database, DEF, netlist and parasitics of the ECO, with its reports

source [file dirname [info script]]/setup.tcl
open_stage 3_size.odb
set block [ord::get_db_block]

global_connect
write_db $build/final.odb
write_def $build/final.def

# Fillers have no function and stay out of the netlist. Diodes stay in it,
# because the layout holds them.
set fillers {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[$master isFiller]} {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells $fillers $build/final.v

# Parasitics
# The extraction drops the router's patches from the database in memory,
# so it comes after the files above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_routed_parasitics $build/final.spef

report_clock_tree
report_corners
report_design_area
report_worst_paths
report_round_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators
