# Global placement, each band's cells inside their band

source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set bands [cell_bands]

set sram_box {}
foreach inst [macro_instances] {
  dict set sram_box [lindex [split [$inst getName] /] 0] [$inst getBBox]
}
proc sram_edge {name edge} {
  return [[dict get $::sram_box $name] $edge]
}
set halo [dbu 20.0]
set pin_halo [dbu 30.0]

# Channel buffers
# Over an SRAM only Metal5 is free, so a net between two bands must run
# through the west column beside the strip. The placer sees a straight line
# instead and spreads the net's cells along the strip. Every such net gets a
# buffer in the column beside the strip next to its sinks, fixed while the
# cells are placed, so that they gather toward the column.
set column_east [expr {[sram_edge u_ss_ram xMin] - $halo}]
set strips [dict create \
  u_ss_ram [list [expr {[sram_edge u_ss_ram yMin] - $halo}] [expr {[sram_edge u_ss_ram yMax] + $pin_halo}]] \
  u_factor_ram1 [list [expr {[sram_edge u_factor_ram1 yMin] - $pin_halo}] [expr {[sram_edge u_factor_ram1 yMax] + $halo}]]]

# Clock nets are left to the tree.
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_band ""
  set sinks {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set clock 1
    }
    set band [dict get $bands [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      set driver_band $band
    } else {
      dict lappend sinks $band $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_band control
    }
  }
  if {$clock || $driver_band eq ""} {
    continue
  }
  dict for {band iterms} $sinks {
    if {$band eq $driver_band} {
      continue
    }
    if {$band eq "filter" || ($band eq "control" && $driver_band eq "filter")} {
      set strip u_ss_ram
    } else {
      set strip u_factor_ram1
    }
    dict lappend crossings $strip [list $net $iterms]
  }
}

# Buffers sit on a grid over the column's width and the strip's rows, so
# that the routes through the column spread over all of its tracks.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set site_width [dbu 0.48]
set row_height [dbu 3.78]
set pitch [expr {17 * $site_width}]
set channel_buffers {}
dict for {strip nets} $crossings {
  lassign [dict get $strips $strip] low high
  set first_row [expr {($low - [$core yMin]) / $row_height + 1}]
  set rows [expr {($high - [$core yMin]) / $row_height - $first_row - 1}]
  set columns [expr {($column_east - [$core xMin]) / $pitch}]
  set slots [expr {$rows * $columns}]
  if {[llength $nets] > $slots} {
    error "[llength $nets] nets cross $strip, but its column has $slots buffer slots"
  }
  set index 0
  foreach crossing $nets {
    lassign $crossing net iterms
    set slot [expr {$index * $slots / [llength $nets]}]
    set name channel_[llength $channel_buffers]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set far_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation [expr {[$core xMin] + $site_width + ($slot % $columns) * $pitch}] \
      [expr {[$core yMin] + ($first_row + $slot / $columns) * $row_height}]
    $buffer setPlacementStatus FIRM
    lappend channel_buffers $buffer
    incr index
  }
  puts "channel buffers beside $strip: [llength $nets]"
}
global_connect

# Band regions
# The placer counts a placement blockage against every region, wherever it
# lies (GPL-0301), so the halos are set aside for this step. A region holds
# its band and the SRAM at the die edge beside it, and fixed filler tiles
# keep that SRAM's halo clear. The column beside the middle strips belongs
# to no region and stays free of cells.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

set band_boxes [dict create \
  filter [list [$core xMin] [expr {[sram_edge u_ss_ram yMax] + $pin_halo}] [$core xMax] [$core yMax]] \
  control [list [$core xMin] [expr {[sram_edge u_factor_ram1 yMax] + $halo}] [$core xMax] [expr {[sram_edge u_ss_ram yMin] - $halo}]] \
  correlator [list [$core xMin] [$core yMin] [$core xMax] [expr {[sram_edge u_factor_ram1 yMin] - $pin_halo}]]]

set groups {}
dict for {band box} $band_boxes {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $band [odb::dbGroup_create $region $band]
}
dict for {inst band} $bands {
  if {![[$inst getMaster] isBlock]} {
    [dict get $groups $band] addInst $inst
  }
}

# The placer counts a fixed member of a group against its region even
# where it lies outside, so only the SRAM inside a region joins its group.
set tile_master [[ord::get_db] findMaster sg13g2_fill_8]
set tile_width [$tile_master getWidth]
set tiles {}
foreach inst [macro_instances] {
  set sram [$inst getBBox]
  set band [dict get $bands $inst]
  lassign [dict get $band_boxes $band] x1 y1 x2 y2
  if {$y1 > [$sram yMin] || $y2 < [$sram yMax]} {
    continue
  }
  set group [dict get $groups $band]
  $group addInst $inst
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if {$x1 > [$sram xMin] || $y1 > [$sram yMin] || $x2 < [$sram xMax] || $y2 < [$sram yMax]} {
      continue
    }
    set x1 [expr {max($x1, [$core xMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set columns {}
    for {set x [expr {$x1 - ($x1 - [$core xMin]) % $site_width}]} {$x + $tile_width <= $x2} {incr x $tile_width} {
      lappend columns $x
    }
    lappend columns [expr {$x2 - $tile_width - ($x2 - $tile_width - [$core xMin]) % $site_width}]
    for {set y [expr {max([$core yMin], $y1 - ($y1 - [$core yMin]) % $row_height)}]} {$y < min($y2, [$core yMax])} {incr y $row_height} {
      foreach x $columns {
        if {$x < [$sram xMax] && $x + $tile_width > [$sram xMin] && $y < [$sram yMax] && $y + $row_height > [$sram yMin]} {
          continue
        }
        set tile [odb::dbInst_create $block $tile_master halo_tile_[llength $tiles]]
        $tile setLocation $x $y
        $tile setPlacementStatus FIRM
        $group addInst $tile
        lappend tiles $tile
      }
    }
  }
}
puts "halo tiles: [llength $tiles]"

# Timing-driven mode stays off on IHP with scan flops. Timing is repaired
# after legalization instead.
global_placement -density 0.65 -routability_driven

foreach tile $tiles {
  odb::dbInst_destroy $tile
}
dict for {band group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
foreach buffer $channel_buffers {
  $buffer setPlacementStatus PLACED
}

# Every cell in its band
set strays 0
foreach inst [$block getInsts] {
  if {![dict exists $bands $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [dict get $band_boxes [dict get $bands $inst]] x1 y1 x2 y2
  set box [$inst getBBox]
  if {[$box yMin] < $y1 || [$box yMax] > $y2} {
    incr strays
  }
}
if {$strays > 0} {
  error "$strays cells are placed outside their band"
}

write_db $build/3_1_place_gp.odb
