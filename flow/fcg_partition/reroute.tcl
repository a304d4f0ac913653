# Routing again after changes on a routed database

# Every net's pins and their places, to find the nets that a change touches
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

# The wires of each net whose pins changed or moved since the pins in
# before are taken out, so that the router draws them again. The rerouted
# nets can break the antenna rule again, so they get the same rounds of
# diodes and routing as the first detailed route.
proc route_changes {before stage} {
  global build
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name places} [net_pins] {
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
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/${stage}_route_drc.rpt -verbose 1

  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/${stage}_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $build/reports/${stage}_antennas.rpt
  check_placement -verbose
}
