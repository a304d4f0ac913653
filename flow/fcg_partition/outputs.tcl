# Final database, DEF, netlist and parasitics of a routed stage, with its reports
# Sourced by the final stages of the partition and of its ECO.

global_connect
write_db $build/final.odb
write_def $build/final.def

# Fillers have no function and stay out of the netlist. Diodes stay in it,
# because the layout holds them.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fillers [$master getName]
    }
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
report_slack
report_design_area
report_worst_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators
