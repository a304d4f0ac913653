# Top antenna cells at the partitions and global routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/budget.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition antennas
# Diodes beside the gates that partition outputs drive and beside the
# partition inputs (antennas.tcl)
place_partition_diodes

# Global routing
# Metal2 and Metal3 keep 35% and 40% of their tracks free for pin access in
# the spine, because the detailed router slows down on a crowded Metal2.
# With half of Metal2 kept free, the spine just north of the channels
# overflowed by one track on 27 edges. Every vertical wire between the two
# halves of the top crosses the spine there, 250 of them from one pin band
# to the other, beside the centre's own logic.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 50 -verbose

# Antennas
# Diodes for the top's own long nets go in on the global routes, ahead of
# the timing repair, which then sees their load. Each round after detailed
# routing costs another pass of the router, and this step cuts the nets
# that fail there from 115 to 68. Diodes that the legalizer took away from
# their gates are seated beside them again, as the partitions' are.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
place_partition_diodes
end_incremental_route $reports/5_1_congestion_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_initial
report_clocks 5_1_grt_initial

# Clock balance on routed wires
# On their global routes the gated branches came out 0.3 to 0.5 ns later at
# the slow corner than their placement estimate, and the ungated leaves did
# not, so the top's flops spread over 1.0 ns again. The leaves are levelled
# once more here, and the partitions' branch follows the new mean.
global_route -start_incremental
level_clock slow 0.125 -global_routing
balance_partitions -global_routing
detailed_placement
end_incremental_route $reports/5_1_congestion_clock.rpt
estimate_parasitics -global_routing
report_clocks 5_1_grt_levelled

# Repair on routed wires
# As after the tree, the partition ports are timed by their budget.
time_partitions_by_budget $::env(PARTITION_CLOCK)
# The margins cover the step to extracted wires. With 0.03 ns, hold on the
# partitions' outputs was 0.06 ns short after extraction, and nets from a
# weak gate 800 um along a channel went past the slew limit.
repair_design -slew_margin 30 -cap_margin 20
operating_mode
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
scan_free
repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
global_route -start_incremental
place_partition_diodes
end_incremental_route $reports/5_1_congestion_repair.rpt

# Second setup pass
# Legalizing after the hold repair moves cells, and this pass sizes and
# swaps only, since buffering strings chains again. The few ps
# of hold that it can cost are left to the repair rounds on extracted
# parasitics, because a hold pass here, with setup still short on a few
# paths, found no move that it could keep and ran 45 minutes without an end.
estimate_parasitics -global_routing
operating_mode
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
scan_free
global_route -start_incremental
detailed_placement
end_incremental_route $reports/5_1_congestion_second.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_clocks 5_1_grt

write_db $build/5_1_grt.odb
