# Top clock tree and timing repair after it

source [file dirname [info script]]/setup.tcl
open_stage 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine and channel centre lines
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set box [[$block findInst $name] getBBox]
  if {[string match *MY [[$block findInst $name] getOrient]]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set channel_middle [expr {([[[$block findInst u_part1] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2}]

# Partition clock pins
# The partitions are left off the tree builder's net and get a branch of
# their own after it, because its latency balancer mixes them with the clock
# gates and chained 40 delay buffers (4 ns) ahead of the registers.
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name $partitions {
  [[$block findInst $name] findITerm clk] disconnect
}

# Clock trunk
# clk enters at the east channel mouth. A root buffer at the spine centre,
# equidistant from the four partitions' clock pins, drives the whole tree,
# and repeaters carry the trunk west along the channel to it. The trunk is
# built from buf_16, which the tree builder does not use, and marked as the
# user's, or the tree builder would take it for its own and skip the nets.
set trunk_cell sg13g2_buf_16
set trunk_step [expr {round(250.0 * $dbu)}]
set clk_port_x [[$block getDieArea] xMax]
set clk_net [$block findNet clk]
set trunk_points [list $spine_middle]
set repeaters [expr {int(($clk_port_x - $spine_middle) / $trunk_step)}]
for {set index 1} {$index <= $repeaters} {incr index} {
  lappend trunk_points [expr {$spine_middle + $index * ($clk_port_x - $spine_middle) / ($repeaters + 1)}]
}
set index 0
foreach x $trunk_points {
  set name [expr {$index ? "clk_trunk_$index" : "clk_root"}]
  insert_buffer -net clk -buffer_cell $trunk_cell -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $channel_middle]]
  set trunk_buffer [[lindex [$clk_net getITerms] 0] getInst]
  $trunk_buffer setSourceType USER
  if {$index == 0} {
    set root $trunk_buffer
  }
  incr index
}

# Tree
# IHP's Liberty limits every net to a fanout of 8, clock nets included, so
# clusters hold 8 sinks at most. Dummy loads stay off, because the tree
# builder finds no master for its sg13g2_inv_16 (CTS-0118).
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Partition branch
# One line runs north and one south from the root along the spine centre,
# with a repeater halfway, and splits level with the clock pins of its row
# into one tap beside each pin. The four pins see the same path.
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType USER
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set root_net [[$root findITerm X] getNet]
set tree_loads [$root_net getITerms]
set branch_inputs {}
set tap_offset [expr {round(10.0 * $dbu)}]
foreach {row east west} {north u_part0 u_part3 south u_part1 u_part2} {
  set pin_y [[[[$block findInst $east] findITerm clk] getBBox] yCenter]
  set row_net [clock_net clk_partitions_$row]
  set repeater [clock_buffer clk_partitions_${row}_repeater sg13g2_buf_16 $spine_middle \
    [expr {($channel_middle + $pin_y) / 2}] $root_net $row_net]
  lappend branch_inputs [$repeater findITerm A]
  foreach {name x} [list $east [expr {$spine_east - $tap_offset}] $west [expr {$spine_west + $tap_offset}]] {
    set tap_net [clock_net clk_$name]
    clock_buffer clk_${name}_tap sg13g2_buf_16 $x $pin_y $row_net $tap_net
    [[$block findInst $name] findITerm clk] connect $tap_net
  }
}

# Balance
# The partitions' registers see the clock at their pin plus their own
# latency, max_clock_tree_path of the Liberty view. Whichever of them and
# the top's registers comes early at the slow corner gets a delay line of
# buffers beside the root.
set delay_cell sg13g2_buf_8
set delay_step 0.10
estimate_parasitics -placement
proc partition_arrival {corner} {
  set total 0.0
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set total [expr {$total + [pin_clock_arrival $name/clk $corner]}]
  }
  return [expr {$total / 4 + [partition_latency $corner]}]
}
set difference [expr {[mean_clock_arrival clk slow] - [partition_arrival slow]}]
set stages [expr {round(abs($difference) / $delay_step)}]
if {$difference > 0} {
  set delayed_loads $branch_inputs
  set delayed_side partitions
} else {
  set delayed_loads {}
  foreach iterm $tree_loads {
    if {[$iterm isInputSignal]} {
      lappend delayed_loads $iterm
    }
  }
  set delayed_side registers
}
puts [format "clk: top registers %.3f ns after the partitions at the slow corner, %d delay stages for the %s" \
  $difference $stages $delayed_side]
set root_location [list [ord::dbu_to_microns $spine_middle] [ord::dbu_to_microns $channel_middle]]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set pins [lmap iterm $delayed_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $root_location \
    -buffer_name clk_delay_$stage -net_name clk_delay_$stage
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "clk %s: top registers %.3f ns, partitions %.3f ns (pin and own latency)" $corner \
    [mean_clock_arrival clk $corner] [partition_arrival $corner]]
}
detailed_placement

report_stage cts_tree
write_db $build/4_1_tree.odb

# Constraints after the tree
# The port delays count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Timing repair
operating_mode
repair_timing -setup -setup_margin 0.05 -repair_tns 100
scan_free
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks cts

write_db $build/4_cts.odb
