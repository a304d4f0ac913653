# Top placement: own cells in the spine and channels, repaired at slow and fast

read_db $::env(TOP_BUILD)/2_floorplan.odb

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Global placement
# The ports were placed with the floorplan and stay where they are. Our cells
# fill about half of the spine and channels, yet a target of 0.6 spread them
# so far that the receive FIFOs drifted to the spine ends, away from their
# partitions' pins.
global_placement -timing_driven -density 0.75

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
# Setup is judged at the slow corner and hold at the fast one, with ideal
# clocks. Hold is left to repair after the clock tree.
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
foreach {corner check} {slow max fast min} {
  set worst [sta::worst_slack -scene $corner -$check]
  set total [sta::total_negative_slack -scene $corner -$check]
  puts [format "timing %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $check $worst $total]
  report_checks -path_delay $check -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} > $reports/3_place_${corner}_$check.rpt
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "own cells %d, %.0f um2, %.1f%% of the rows" $cells \
  [expr {$area / 1e6}] [expr {100.0 * $area / $row_area}]]

write_db $::env(TOP_BUILD)/3_place.odb
