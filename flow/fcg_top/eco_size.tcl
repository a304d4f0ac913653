# Last repair on the routed top: drivers of slow edges sized up in place

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_before_sizing

# Drivers to size
# The second repair round put fanout buffers of unit drive on nets that the
# router then drew long (a merge index bit behind a buf_1 on 0.18 pF, with
# 1.15 ns of slew). The resizer's own passes stop on those nets (RSZ-0074),
# so each signal driver whose output edge is slower than 0.4 ns at the slow
# corner takes the next drive strength of the same cell. Only the sized cells may move in legalization.
proc stronger {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> base drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step > $drive} {
      set bigger [[ord::get_db] findMaster ${base}_$step]
      if {$bigger ne "NULL"} {
        return $bigger
      }
    }
  }
  return ""
}

set slow_edge 0.4
set sized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $slow_edge} {
      set bigger [stronger $master]
      if {$bigger ne ""} {
        lappend sized $inst $bigger
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach {inst bigger} $sized {
  puts [format "sizing %s: %s to %s" [$inst getName] [[$inst getMaster] getName] [$bigger getName]]
  dict set before [$inst getName] [$inst getLocation]
  replace_cell [$inst getName] [$bigger getName]
  $inst setPlacementStatus PLACED
}
puts "drivers sized: [expr {[llength $sized] / 2}]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a sized cell is routed again. No other cell moves.
global_route -start_incremental
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_STAGE)_congestion.rpt

route_with_antennas $::env(ECO_STAGE)

write_db $build/$::env(ECO_STAGE).odb
