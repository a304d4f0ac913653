# Top fill, final database, netlist and timing on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
set ::clock_tree_built 1
open_stage 5_6_ports.odb

# Fill
# Filler cells only, no decaps.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_partition_diodes

# Net names
# insert_buffer numbers buffer and net names from one counter, so a net can
# end up with the name of a buffer elsewhere, which the netlist can't hold.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing
# extract_parasitics drops the router's patches, so it runs only after the
# database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_routed_parasitics $build/final.spef
report_stage final
report_clocks final
