# Timing repair on the routed database, with extracted parasitics

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reroute.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]

# Pinned, so that a rerun gives the same routes
set_thread_count 8
file mkdir $build/reports

# Routed parasitics
# Only the extracted values are read. With estimated parasitics in the same
# session, the repair stops on a mixed state (EST-0104).
read_routed_parasitics $build/$stage.spef
report_slack

set before [net_pins]

# Repair
# Slew and capacitance get a margin for the wires that the router draws
# again, and setup one for the detours of the rerouted nets. With 10% an
# SRAM output still came out at 66.6 fF against its 64.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_setup 0.03
repair_timing -hold -hold_margin 0.03
repair_setup 0.03
detailed_placement
check_placement -verbose

route_changes $before $::env(ECO_STAGE)

write_db $build/$::env(ECO_STAGE).odb
