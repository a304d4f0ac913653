# Timing repair on the routed top, with extracted parasitics

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/budget.tcl
source [file dirname [info script]]/eco_common.tcl
set ::clock_tree_built 1
set stage $::env(ROUTED_STAGE)
open_stage $stage.odb
set block [ord::get_db_block]

# Only the extracted values are read. With estimated parasitics in the same
# session, the repair stops on a mixed state (EST-0104).
read_routed_parasitics $build/$stage.spef
report_stage ${stage}_before_repair

set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental

# Far clock sinks
# A register far from the rest of its clock leaf keeps a long wire behind
# the leaf driver. One receive-FIFO register sat 900 um from its leaf's
# driver and saw 181 ps of clock slew at the typical corner, against
# 150 ps. Registers and clock gates more than 500 um from their driver get
# a buf_8 of their own beside them. Tree buffers and the partitions' pins
# keep their longer wires, and the few registers 300 to 500 um out stay on
# their leaf, because a buffer moves their clock by about 0.1 ns.
set reach [expr {500 * [$block getDbUnitsPerMicron]}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set xs {}
  set ys {}
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || ![$master isSequential]} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_far -net_name clk_far_net
  incr split
}
puts "clock leaves split: $split"

# Repair
# Slew and capacitance keep a margin for the wires that the router draws
# again, and setup and hold one for the detours of the rerouted nets.
# After routing, the only electrical misses are fanouts that the diodes of
# the antenna rounds pushed past 8 (30 on one net).
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -slew_margin 20 -cap_margin 20

# A net that repair_design adds has no extracted parasitics until it is
# routed, so its buffer is sized for a wire of zero length, and the later
# passes judge it so too. A fanout buffer of unit drive on a 1,490 um net
# came out with 2.46 ns of slew once routed (-1.86 ns), and a hold pass
# turned the same buffer into a delay cell. Every buffer that repair_design
# adds to a net longer than 150 um becomes a buf_8, or a buf_16 beyond
# 600 um, and is kept out of the later passes.
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set box [[[$inst findITerm X] getNet] getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$length > 150} {
    replace_cell [$inst getName] [expr {$length > 600 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set_dont_touch [get_cells [$inst getName]]
    lappend held [$inst getName]
  }
}
puts "repair buffers on long nets made stronger: [llength $held]"
operating_mode
repair_timing -setup -setup_margin 0.03 -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering
scan_free
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05

# Partition budgets
# The views carry the partition's own clock-to-output, so the hold repair
# above leaves the top side of a partition output short of its budget where
# the global-route repair could not keep its setup margin. The few that are
# left get their buffers here, on budget timing, which then also stands for
# the last setup pass. The reference arrival is the partition clock file of
# the tree stage, so a change to it reruns every stage from the tree on.
time_partitions_by_budget $build/partition_clock.txt
report_stage ${stage}_budget
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
operating_mode
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering
scan_free
foreach name $held {
  unset_dont_touch [get_cells $name]
}

# Only the cells that the repair added or resized are legalised, and the
# diodes go on free sites (eco_common.tcl).
lock_unchanged $block $masters
place_changed $block
destroy_changed_wires $block $before
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_STAGE)_congestion.rpt

# Detailed routing and antennas, as after global routing
route_with_antennas $::env(ECO_STAGE)

write_db $build/$::env(ECO_STAGE).odb
