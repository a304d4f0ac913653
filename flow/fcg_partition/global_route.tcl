# Global route, repair with its parasitics, and antenna diodes

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
open_stage 4_cts.odb
set block [ord::get_db_block]

# Pinned, so that a rerun gives the same routes
set_thread_count 8

# Port diodes
# The top sees this partition through an abstract without antenna figures,
# so its wires into an input pin can break the rule at the gate behind it.
# Every input gets a diode beside the first cell that it reaches.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sink [lindex [$net getITerms] 0]
  if {$sink eq ""} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$sink getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "port diodes: $diodes"
global_connect
detailed_placement

# Global route
# It stops on overflow: no route may cross an SRAM outside Metal5.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack

# Repair with the routed parasitics. Each round legalizes the changed cells
# and routes their nets again. The margins cover the difference between
# these parasitics and the extracted ones.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_setup 0.02
repair_timing -hold -hold_margin 0.05
repair_setup 0.02
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

# The changed nets' new routes are longer than their estimates, so setup
# gets one more round on them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup 0.02
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_final.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_clock_tree
report_slack
report_design_area
report_worst_paths

write_db $build/5_1_grt.odb
