# Detailed route and antenna repair

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
open_stage 5_2_fill.odb

# Pinned, so that a rerun gives the same routes
set_thread_count 8

file mkdir $build/reports
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1

# A diode needs a free site beside its gate, so the fillers make room
# for each round of repair and come back before the router runs again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_3_antennas.rpt
check_placement -verbose

write_db $build/5_3_route.odb
