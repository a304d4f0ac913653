# Timing repair on the routed top, with extracted parasitics

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]

# Only the extracted values are read. With estimated parasitics in the same
# session, the repair stops on a mixed state (EST-0104).
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_before_repair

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
# Slew and capacitance keep a margin for the wires that the router draws
# again, and setup and hold one for the detours of the rerouted nets.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
operating_mode
repair_timing -setup -setup_margin 0.03 -repair_tns 100
scan_free
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05
operating_mode
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering
scan_free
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
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_STAGE)_congestion.rpt

# Detailed routing and antennas, as after global routing
set route_args [list -output_drc $reports/$::env(ECO_STAGE)_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/$::env(ECO_STAGE)_antennas.rpt

write_db $build/$::env(ECO_STAGE).odb
