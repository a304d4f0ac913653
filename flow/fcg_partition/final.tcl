# Final database, DEF, netlist and parasitics, with the routed reports

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
open_stage 5_6_fix.odb
source [file dirname [info script]]/outputs.tcl
