# Top placement: own cells in the spine and channels, repaired at slow and fast

read_db $::env(TOP_BUILD)/2_floorplan.odb

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
# scan_en and test_mode stay free, or repair_design would leave their nets,
# constant under case analysis, unbuffered across every scan flop.
set ::env(SCAN_FREE) 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Ring side
# The ring node and the ring side of the bridge are held to the north end of
# the spine, next to their ports, so that ring_clk stays a short tree there.
# Without the region the placer pulls them 1 mm south toward the core side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_depth 240.0
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
}
set core_top [[$block getCoreArea] yMax]
set ring_region [odb::dbRegion_create $block ring_side]
odb::dbBox_create $ring_region $spine_west [expr {$core_top - round($ring_depth * $dbu)}] $spine_east $core_top
set ring_group [odb::dbGroup_create $ring_region ring_side]
set ring_cells 0
set ring_nets [list [[$block findBTerm ring_clk] getNet]]
while {[llength $ring_nets]} {
  set ring_nets [lassign $ring_nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $ring_group addInst $inst
    incr ring_cells
    set output [$inst findITerm GCLK]
    if {$output ne "NULL"} {
      lappend ring_nets [$output getNet]
    }
  }
}
puts "ring side: $ring_cells cells in the north [format %.0f $ring_depth] um of the spine"

# Bands of the spine
# A band holds the cells named by its prefixes and every gate that only they
# reach. Synthesis keeps the module path only in the names of registers and
# instantiated cells, so a gate joins the band when every register that
# reaches it is in the band. The global placer keeps every other cell out of
# a region, so a band is kept small, and it is removed before the first
# repair.
proc fanout_cells {net} {
  set cells {}
  if {$net ne "NULL"} {
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend cells [$sink getInst]
      }
    }
  }
  return $cells
}

proc band {name prefixes x_low y_low x_high y_high} {
  global block dbu
  set members [dict create]
  foreach prefix $prefixes {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        dict set members [$inst getName] 1
        incr matched
      }
    }
    if {$matched == 0} {
      error "$name band: no cell name starts with $prefix"
    }
  }

  set work {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set label [dict exists $members [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach cell [fanout_cells [$iterm getNet]] {
            lappend work $cell $label
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      foreach cell [fanout_cells [$bterm getNet]] {
        lappend work $cell 0
      }
    }
  }

  set reached [dict create]
  for {set index 0} {$index < [llength $work]} {incr index 2} {
    set inst [lindex $work $index]
    set label [lindex $work [expr {$index + 1}]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set cell [$inst getName]
    if {[dict exists $reached $cell] && $label in [dict get $reached $cell]} {
      continue
    }
    dict lappend reached $cell $label
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach sink [fanout_cells [$iterm getNet]] {
          lappend work $sink $label
        }
      }
    }
  }
  dict for {cell labels} $reached {
    if {$labels eq "1"} {
      dict set members $cell 1
    }
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  dict for {cell member} $members {
    set inst [$block findInst $cell]
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set band_area [expr {($x_high - $x_low) * ($y_high - $y_low)}]
  puts [format "%s band: %d cells, %.0f um2, %.0f%% of x = %.1f to %.1f um, y = %.1f to %.1f um" \
    $name [dict size $members] $area [expr {100.0 * $area / $band_area}] $x_low $x_high $y_low $y_high]
  return [list $group $region]
}

# Merge
# The merge picks one of the four receive FIFOs by their counts, and its pop
# moves that FIFO's count in the same cycle. Left free, the placer put the
# merge beside the south pin band, so that this loop crossed the spine twice,
# about 1,100 um each way, and missed setup by 1.5 ns once routed. The merge
# and every FIFO's count and read pointer are held within 60 um of the
# spine's middle. The FIFOs' read multiplexers, which the storage also
# reaches, stay free.
set north_edge [[[$block findInst u_part0] getBBox] yMin]
set south_edge [[[$block findInst u_part1] getBBox] yMax]
set spine_middle_y [expr {($north_edge + $south_edge) / 2.0 / $dbu}]
set merge_reach 60.0
set merge_prefixes {u_merge.}
foreach part {0 1 2 3} {
  lappend merge_prefixes "g_rx\\\[$part\\\].u_rx_fifo.count" "g_rx\\\[$part\\\].u_rx_fifo.read_pointer"
}
set spine_x [list [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}]]
set bands [list [band merge $merge_prefixes [lindex $spine_x 0] [expr {$spine_middle_y - $merge_reach}] \
  [lindex $spine_x 1] [expr {$spine_middle_y + $merge_reach}]]]

# Global placement
# The ports were placed with the floorplan and stay where they are. Every
# vertical wire of the top runs in the 180 um spine. At a target density of
# 0.75 the placer packed the spine between the partitions' pin bands to 80
# to 98%, and detailed routing stalled near 4,700 violations, nearly all of
# them Metal2 shorts and spacing. At 0.68, routability-driven, no 100 um of
# the spine is fuller than 77% and the receive FIFOs stay beside their pin
# bands.
global_placement -timing_driven -routability_driven -density 0.68

foreach band $bands {
  lassign $band group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Timing repair
estimate_parasitics -placement
# Setup is repaired in operation, with scan_en and test_mode at 0. At the
# functional period the shift paths from them would otherwise be chased.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
# Setup is judged at the slow corner and hold at the fast one, with ideal
# clocks. Hold is left to repair after the clock tree.
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
foreach {corner check} {slow max fast min} {
  set worst [sta::worst_slack -scene $corner -$check]
  set total [sta::total_negative_slack -scene $corner -$check]
  puts [format "timing %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $check $worst $total]
  report_checks -path_delay $check -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} > $reports/3_place_${corner}_$check.rpt
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "own cells %d, %.0f um2, %.1f%% of the rows" $cells \
  [expr {$area / 1e6}] [expr {100.0 * $area / $row_area}]]

write_db $::env(TOP_BUILD)/3_place.odb
