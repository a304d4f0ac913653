# Last repair on the routed top: slow drivers on the paths short of margin

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/budget.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_before_sizing

# Drivers to size
# After the second round a few paths still miss by up to 0.06 ns, each behind
# drivers that the router's detours left with slow edges (a merge index
# register of unit drive on 0.14 pF, 0.88 ns of slew). Sizing every slow
# driver of the design (820) rerouted 1,955 nets, and the router had not
# converged after an hour. So only the paths with less than 0.1 ns of setup
# slack are taken, in operation and on the partition budgets, and each of
# their drivers with an edge slower than 0.3 ns at the slow corner takes the
# next drive strength of its cell. A cell that has no stronger version (the
# kit's xor2, xnor2 and most complex gates) gets a buf_4 beside it that takes
# over its loads. A partition's own output pin is left as it is.

proc slow_drivers {margin slow_edge} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slew_max] <= $slow_edge} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set drivers [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }
    }
  }
  return $drivers
}

lock_placed $block
set before [net_pins $block]
operating_mode
set drivers [slow_drivers 0.1 0.3]
time_partitions_by_budget $build/partition_clock.txt
set drivers [dict merge $drivers [slow_drivers 0.1 0.3]]

# Partition outputs on long nets
# A partition output is timed inside the partition for the budget's load of
# 20 fF, but the top draws up to 1.7 mm of wire on some, 0.41 pF behind
# u_part2/scan_out[1]. The partition's own driver is then slower than its
# budget allows, which the top's budget timing cannot see (its arcs stand
# for any load), and flat timing missed that scan output's budget by
# 0.155 ns where the budget timing read -0.052 ns. A partition output whose
# net spans more than 200 um and whose budget path has less than 0.3 ns of
# slack gets a buf_8 beside its pin, which takes over the net's gates. The
# partition's diodes stay on its net and move beside the new buffer. Buffering
# all 99 long outputs put 300 cells beside the pin clusters, and the router
# still had 9,708 violations after its first iteration.
set dbu [$block getDbUnitsPerMicron]
set outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$length > 200 && $slack < 0.3} {
      puts [format "partition output %s/%s: %.0f um, budget slack %.3f ns" [$inst getName] \
        [[$iterm getMTerm] getName] $length $slack]
      lappend outputs $iterm
    }
  }
}

# Both lists are taken before any change, because a new buffer's nets have
# no parasitics until they are routed. The router's incremental mode starts
# ahead of the changes, or it leaves the buffers' new nets unrouted.
global_route -start_incremental
set changed {}
set sized 0
set buffered 0
dict for {name output} $drivers {
  set inst [$block findInst $name]
  set bigger [stronger [$inst getMaster]]
  dict set changed $name 1
  if {$bigger ne ""} {
    puts [format "sizing %s: %s to %s" $name [[$inst getMaster] getName] [$bigger getName]]
    replace_cell $name [$bigger getName]
    $inst setPlacementStatus PLACED
    incr sized
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$inst getLocation] x y
  puts [format "buffering %s (%s): %d loads" $name [[$inst getMaster] getName] [llength $loads]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name size_buffer -net_name size_buffer_net
  set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  dict set changed [$buffer getName] 1
  incr buffered
}
puts "drivers sized: $sized, buffered: $buffered"

set isolated 0
foreach iterm $outputs {
  set loads {}
  set diodes {}
  foreach sink [[$iterm getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    if {[[[$sink getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$sink getInst]
    } else {
      lappend loads [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name partition_output -net_name partition_output_net
  set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  $buffer setPlacementStatus PLACED
  dict set changed [$buffer getName] 1
  foreach diode $diodes {
    $diode setPlacementStatus PLACED
    $diode setLocation {*}[$buffer getLocation]
    dict set changed [$diode getName] 1
  }
  incr isolated
}
puts "partition outputs buffered at their pins: $isolated"
place_changed $block
destroy_changed_wires $block $before
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_STAGE)_congestion.rpt

route_with_antennas $::env(ECO_STAGE)

write_db $build/$::env(ECO_STAGE).odb
