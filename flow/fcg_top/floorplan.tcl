# Top floorplan: four partition placements around the spine

set platform $::env(PLATFORM_DIR)
set views $::env(PARTITION_VIEWS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/fcg_partition.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/fcg_partition_typ.lib
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design fcg_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sizes
# The partitions keep four sites and one row from the die edge. Their abstract
# reaches 0.63 um past the outline, and a rail that touched the edge would
# become a Metal1 pin. The core is the die less that margin, so every partition
# sits on the core edge, with its pins on the top's own tracks.
set site_width 0.48
set row_height 3.78
set spine_width 180.0
set channel_limit 40.0
set margin_x [expr {4 * $site_width}]
set margin_y $row_height

set partition [[ord::get_db] findMaster fcg_partition]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]

set west_x $margin_x
set east_x [expr {ceil(($west_x + $part_width + $spine_width) / $site_width) * $site_width}]
set south_y $margin_y
set north_y [expr {floor(($south_y + $part_height + $channel_limit) / $row_height) * $row_height}]
set die_width [expr {$east_x + $part_width + $margin_x}]
set die_height [expr {$north_y + $part_height + $margin_y}]
set spine [expr {$east_x - $west_x - $part_width}]
set channel [expr {$north_y - $south_y - $part_height}]

puts [format "partition %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um" \
  $part_width $part_height $spine $channel $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks
# Metal1 to Metal5 on the cells' own grid, not the platform's script.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Partitions
# The left pair is mirrored about the y axis, so all four pin clusters face the spine.
set placements {
  u_part0 east north R0
  u_part1 east south R0
  u_part2 west south MY
  u_part3 west north MY
}

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcg_partition"} {
    lappend found [$inst getName]
  }
}
if {[lsort $found] ne {u_part0 u_part1 u_part2 u_part3}} {
  error "expected partitions u_part0 to u_part3, found: $found"
}

foreach {name column row orient} $placements {
  set x [expr {$column eq "east" ? $east_x : $west_x}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop one halo short of every partition edge.
set halo 5.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach {name column row orient} $placements {
  [$block findInst $name] setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# The east ports sit at the mouth of the channel between u_part0 and u_part1,
# with clk in its middle. Ring and scan ports sit at the north end of the spine.
set mouth_low [expr {$south_y + $part_height + 1.0}]
set mouth_high [expr {$north_y - 1.0}]
set mouth_middle [expr {($south_y + $part_height + $north_y) / 2.0}]
set spine_low [expr {$west_x + $part_width + $halo}]
set spine_high [expr {$east_x - $halo}]

set east_ports [get_ports {rst_n update_sync coef_valid coef_ready coef_i[*] coef_q[*] coef_index[*]}]
set north_ports [get_ports {ring_* scan_* test_mode}]

set_io_pin_constraint -pin_names clk -region right:[expr {$mouth_middle - 0.5}]-[expr {$mouth_middle + 0.5}]
set_io_pin_constraint -pin_names $east_ports -region right:$mouth_low-$mouth_high
set_io_pin_constraint -pin_names $north_ports -region top:$spine_low-$spine_high

# Pins on one layer stay three tracks apart. That leaves room to reach them,
# and it moves part of the east bus onto Metal5.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 0 \
  -min_distance 3 -min_distance_in_tracks

# Netlist clean-up
# Every synthesis buffer is removed here, while no clock tree exists. Placement
# repair buffers the nets again from real distances.
repair_tie_fanout -separation 5 sg13g2_stdcell_typ_1p20V_25C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_typ_1p20V_25C/sg13g2_tiehi/L_HI
remove_buffers

# Scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid exists. The chains are stitched
# after global placement.
scan_replace

source [file dirname [info script]]/pdn.tcl

write_db $::env(TOP_BUILD)/2_floorplan.odb
