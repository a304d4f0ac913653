# Timing repair on the routed database, with extracted parasitics

source [file dirname [info script]]/setup.tcl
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

# Every net's pins and their places, to find the nets that repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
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

# The wires of each net whose pins changed or moved are taken out, so that
# the router draws them again.
set after [net_pins]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $build/reports/$::env(ECO_STAGE)_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/$::env(ECO_STAGE)_route_drc.rpt -verbose 1

# Antennas
# The rerouted nets can break the rule again, so they get the same rounds
# of diodes and routing as the first detailed route.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/$::env(ECO_STAGE)_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/$::env(ECO_STAGE)_antennas.rpt
check_placement -verbose

write_db $build/$::env(ECO_STAGE).odb
