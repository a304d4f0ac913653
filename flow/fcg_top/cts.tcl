# Top clock tree and timing repair after it

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/budget.tcl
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

# Clock gates
# The placer leaves a gate beside its enable logic, so a unit-drive gate
# drives the whole wire to its registers. The gain's partial-product gate
# sat 540 um from its registers, with 0.83 ns of slew on that wire, and its
# branch came out 0.26 ns earlier than the lookup stage's once routed, which
# was the gain's last setup miss. Each gate moves to the mean place of the
# registers that it clocks, and the enable wire takes the distance instead.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr gates
  }
}
puts "clock gates moved to their registers: $gates"
detailed_placement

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

# Leaf balance
# The tree builder balances the clock gates' branches against the ungated
# leaves only coarsely, and the top's flops spread over 0.9 ns at the slow
# corner. Every early gate or leaf net is delayed by a chain of buf_4, one
# pass, at the slow corner. The ungated leaves sit behind some 25 buffers and
# are relatively later at the fast corner, so a second pass or a fast-corner
# share only moves the skew from one corner to the other.
estimate_parasitics -placement
level_clock slow 0.125 -placement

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
set tap_offset [expr {round(10.0 * $dbu)}]
foreach {row east west} {north u_part0 u_part3 south u_part1 u_part2} {
  set pin_y [[[[$block findInst $east] findITerm clk] getBBox] yCenter]
  set row_net [clock_net clk_partitions_$row]
  clock_buffer clk_partitions_${row}_repeater sg13g2_buf_16 $spine_middle \
    [expr {($channel_middle + $pin_y) / 2}] $root_net $row_net
  foreach {name x} [list $east [expr {$spine_east - $tap_offset}] $west [expr {$spine_west + $tap_offset}]] {
    set tap_net [clock_net clk_$name]
    clock_buffer clk_${name}_tap sg13g2_buf_16 $x $pin_y $row_net $tap_net
    [[$block findInst $name] findITerm clk] connect $tap_net
  }
}

# Balance
estimate_parasitics -placement
balance_partitions -placement
detailed_placement

report_stage cts_tree
report_clocks cts_tree
write_db $build/4_1_tree.odb

# Constraints after the tree
# The port delays count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Timing repair
# The partition ports are timed by their budget, so that the top side meets
# its own share as flat timing checks it. Hold buffers on the partition
# outputs go in here, before any wire is routed. Added in the rounds after
# detailed routing, the same 240 buffers took 2,450 nets and two hours of
# rerouting and cost 1.2 ns of setup in the spine.
time_partitions_by_budget $::env(PARTITION_CLOCK)
report_stage cts_budget
operating_mode
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
scan_free
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks cts

write_db $build/4_cts.odb
