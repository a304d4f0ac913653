# Last repair on the routed top: partition outputs that drive the block's output ports
#
# The top's SDC times an output port from the register at the mean clock
# arrival of the netlist that it is read with (at_mean_arrival). Here that
# netlist is the top's own, with the partitions as macros, and the register
# chosen is the spine's (3.92 ns at slow in the 1.1 top). Flat timing reads
# the same SDC with the partitions' netlists in place, whose registers are
# most of the block's, so it times the ports from a register near the
# partitions' mean arrival (3.64 ns). A path from a partition's output to a
# block port (the scan outputs of chains 0 to 8) thus gets up to the
# difference less time in flat timing than in the top's own, and the flat
# timing of the 1.1 top missed two such func setup budgets (u_part0
# scan_out[0] by 0.090 ns, u_part2 scan_out[1] by 0.052 ns) where the top's
# timing had them at +0.047 and about +0.04 ns.
#
# This stage times each such path with the partition's budget arcs, as the
# repairs before it do, and asks of it a slack of at least
#   shift - uncertainty + 0.05 ns,
# where shift is the reference register's arrival less the partition's own
# reference arrival (its clk pin plus the latency in partition_clock.txt),
# the most that flat timing can move the reference by. Flat timing's budget
# margins leave the clock uncertainty out, so it is added back. A path short
# of that gets, in this order:
#   - each delay cell on it swapped for the cell of least delay among
#     sg13g2_buf_2, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 that keeps
#     0.1 ns of hold slack at the fast corner with scan free (the hold
#     repair put them there before routing, with the partition's budget
#     arcs, and the routed top has far more hold on these paths);
#   - each top cell on it whose output edge is slower than 0.2 ns at slow
#     taken to the next drive strength, until its edge is 0.2 ns or faster,
#     as long as the path keeps 0.1 ns of hold slack.
# No other cell moves, and only the changed cells' nets are routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/budget.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_before_ports

set required_margin 0.05
set hold_margin 0.1
set slow_edge 0.2
set faster_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Reference arrivals
set names [array names ::clock_arrival::chosen clk,*]
if {[llength $names] != 1} {
  error "the SDC chose [llength $names] reference registers for clk, not one"
}
set reference_pin $::clock_arrival::chosen([lindex $names 0])
set reference_arrival [get_property $reference_pin arrival_max_rise]
set file [open $build/partition_clock.txt]
set text [read $file]
close $file
if {![regexp -line {^max slow ([0-9.]+)$} $text -> partition_latency]} {
  error "$build/partition_clock.txt gives no max slow latency"
}
set file [open $sdc_file]
set text [read $file]
close $file
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> uncertainty]} {
  error "$sdc_file sets no setup uncertainty on clk"
}
puts [format "reference register %s at %.3f ns (max, slow); partition latency %.3f ns; uncertainty %.3f ns" \
  [get_full_name $reference_pin] $reference_arrival $partition_latency $uncertainty]

operating_mode
time_partitions_by_budget $build/partition_clock.txt

# Paths from a partition output to a block output port, with their slack,
# the slack asked of them and the top cells on them
proc port_paths {} {
  global reference_arrival partition_latency uncertainty required_margin
  # Everything is read from the path ends before any other timing query,
  # which can free them.
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] \
      -group_path_count 10000 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set is_port [get_property $pin is_port]
      set inst ""
      if {!$is_port} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
      }
      lappend names [list [get_full_name $pin] $is_port [get_property $pin direction] $inst]
    }
    lappend ends [list [get_property $path slack] $names]
  }
  set found {}
  foreach end $ends {
    lassign $end slack names
    set partition ""
    set cells {}
    set port ""
    foreach entry $names {
      lassign $entry name is_port direction inst
      if {$is_port} {
        set port $name
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        if {$direction eq "output"} {
          set partition [$inst getName]
        }
      } elseif {$direction eq "output"} {
        lappend cells $name
      }
    }
    if {$partition eq ""} {
      continue
    }
    set start [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $partition_latency}]
    set shift [expr {$reference_arrival - $start}]
    set asked [expr {$shift - $uncertainty + $required_margin}]
    dict set found $port [list $slack $asked $partition $cells]
  }
  return $found
}

proc hold_slack {output} {
  scan_free
  set slack [get_property [get_pins $output] slack_min]
  operating_mode
  return $slack
}

set paths [port_paths]
set short {}
dict for {port entry} $paths {
  lassign $entry slack asked partition cells
  puts [format "port %s from %s: slack %.3f ns, asked %.3f ns, cells %s" $port $partition $slack $asked $cells]
  if {$slack < $asked} {
    dict set short $port $entry
  }
}
puts "port paths from partitions: [dict size $paths], short of the slack asked: [dict size $short]"

lock_placed $block
set placed_pins [net_pins $block]
global_route -start_incremental
set changed {}
dict for {port entry} $short {
  lassign $entry slack asked partition cells
  foreach output $cells {
    set name [file dirname $output]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dlygate* $master]} {
      continue
    }
    set before [hold_slack $output]
    foreach cell $faster_cells {
      replace_cell $name $cell
      set after [hold_slack $output]
      if {$after >= $hold_margin} {
        puts [format "delay cell %s: %s to %s, hold %.3f to %.3f ns" $name $master $cell $before $after]
        $inst setPlacementStatus PLACED
        dict set changed $name 1
        break
      }
      replace_cell $name $master
    }
  }
  foreach output $cells {
    set name [file dirname $output]
    set inst [$block findInst $name]
    set pin [get_pins $output]
    while {[get_property $pin slew_max] > $slow_edge} {
      set bigger [stronger [$inst getMaster]]
      if {$bigger eq ""} {
        break
      }
      set master [[$inst getMaster] getName]
      set edge [get_property $pin slew_max]
      replace_cell $name [$bigger getName]
      set hold [hold_slack $output]
      if {$hold < $hold_margin} {
        puts [format "sizing %s: %s to %s would leave %.3f ns of hold, kept" $name $master [$bigger getName] $hold]
        replace_cell $name $master
        break
      }
      puts [format "sizing %s: %s to %s (edge %.3f ns, hold %.3f ns)" $name $master [$bigger getName] $edge $hold]
      $inst setPlacementStatus PLACED
      dict set changed $name 1
      set pin [get_pins $output]
    }
  }
}
puts "cells changed: [dict size $changed]"

# Timing of the port paths on the old wires, before they are routed again
dict for {port entry} [port_paths] {
  lassign $entry slack asked partition cells
  if {[dict exists $short $port]} {
    puts [format "port %s after the changes, on the old wires: slack %.3f ns, asked %.3f ns" $port $slack $asked]
  }
}

place_changed $block
destroy_changed_wires $block $placed_pins
end_incremental_route $reports/$::env(ECO_STAGE)_congestion.rpt

route_with_antennas $::env(ECO_STAGE)

write_db $build/$::env(ECO_STAGE).odb
