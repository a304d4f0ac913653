# Partition floorplan and scan targets, read from the outline and the placed databases.
# Usage: FLOORPLAN_ODB=build/fcg_partition/2_1_outline.odb PLACED_ODB=build/fcg_partition/3_place.odb \
#          SCAN_ORDER=build/fcg_partition/scan_chains.txt openroad -no_init -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

foreach variable {FLOORPLAN_ODB PLACED_ODB SCAN_ORDER} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable must name a readable file"
  }
}

# Targets of the specification and the plan
set utilization_target 56.0
set utilization_tolerance 1.0
set aspect_range {1.2 1.8}
set halo_minimum 20.0
set pin_layers {Metal3 Metal5}
set supply_pin_layer TopMetal1
set top_signal_layer Metal5
set stack {
  u_fs_ram      R0
  u_ss_ram      MX
  u_factor_ram1 R0
  u_factor_ram0 MX
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

read_db $::env(PLACED_ODB)

# Utilization at the start, from the outline stage
set outline [odb::dbDatabase_create]
odb::read_db $outline $::env(FLOORPLAN_ODB)
set outline_block [[$outline getChip] getBlock]
set core [$outline_block getCoreArea]
set used 0.0
foreach inst [$outline_block getInsts] {
  set used [expr {$used + [master_area $inst]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set message [format "starting utilization %.1f%% (target %.0f%%)" $utilization $utilization_target]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

# Placed database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Outline
set aspect [expr {$height / $width}]
set message [format "outline %.2f x %.2f um, aspect %.3f (north-south over east-west)" $width $height $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail $message
} else {
  pass $message
}
set margin [ord::microns_to_dbu 4.0]
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax] \
    || [$core xMin] - [$die xMin] > $margin || [$core yMin] - [$die yMin] > $margin \
    || [$die xMax] - [$core xMax] > $margin || [$die yMax] - [$core yMax] > $margin} {
  fail "the core is not within a row of the die edge"
}

# SRAMs: one for each entry of the stack, by instance name, in order from
# north, east-justified and in the planned orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found {}
foreach {name orientation} $stack {
  set matches {}
  foreach inst $macros {
    if {[regexp "(^|/)$name\(/|$)" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "expected one SRAM for $name, found [llength $matches]"
    continue
  }
  set inst [lindex $matches 0]
  dict set found $name $inst
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], planned $orientation"
  } else {
    pass "$name $orientation"
  }
}
if {[llength $macros] != [dict size $found]} {
  fail "[llength $macros] SRAMs in the database, [llength $stack] planned"
}
set previous ""
dict for {name inst} $found {
  set box [$inst getBBox]
  if {$previous ne "" && [$box yMax] > [[[dict get $found $previous] getBBox] yMin]} {
    fail "$name is not south of $previous"
  }
  set previous $name
  set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
  if {$east_gap > $halo_minimum + 1.0} {
    fail [format "%s is %.2f um from the east edge, not east-justified" $name $east_gap]
  }
}

# Halos: no row within the minimum of any macro edge that faces the core,
# and once the cells are legal, no cell either. Global placement alone may
# still spread cells over a halo.
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  lassign [$cell getOrigin] x y
  if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "note: cells are not legalized, so halos are judged by the rows alone"
}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo_minimum]
  set x1 [expr {max([$core xMin], [$box xMin] - $margin)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $margin)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $margin)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $margin)}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr rows
    }
  }
  set cells 0
  if {$legal} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
        incr cells
      }
    }
  }
  set message [format "%s keeps %.0f um clear" [$inst getName] $halo_minimum]
  if {$rows > 0 || $cells > 0} {
    fail "$message: $rows rows and $cells cells inside"
  } else {
    pass $message
  }
}

# Pins: supply pins on TopMetal1 only; every signal pin on the west edge,
# on an allowed layer, and the cluster about mid-height
set pin_low ""
set pin_high ""
set pin_count 0
set supply_pins 0
set supply_strays 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          incr supply_strays
        }
      }
    }
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin [$bterm getName] has no shape"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "pin [$bterm getName] is on $layer"
      }
      if {[$box xMin] != [$die xMin]} {
        fail "pin [$bterm getName] is not on the west edge"
      }
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set pin_low [expr {$pin_low eq "" ? $y : min($pin_low, $y)}]
      set pin_high [expr {$pin_high eq "" ? $y : max($pin_high, $y)}]
    }
  }
}
if {$supply_pins == 0 || $supply_strays > 0} {
  fail "$supply_pins supply pin shapes, $supply_strays of them off $supply_pin_layer"
} else {
  pass "$supply_pins supply pin shapes, all on $supply_pin_layer"
}
if {$pin_count == 0} {
  fail "no signal pins"
} else {
  set centre [expr {($pin_low + $pin_high) / 2.0}]
  set message [format "%d pins on the west edge, %s, centred %.1f um from mid-height" \
    $pin_count [join $pin_layers " and "] [expr {$centre - $height / 2.0}]]
  if {abs($centre - $height / 2.0) > 0.02 * $height} {
    fail $message
  } else {
    pass $message
  }
}

# Routing layers: signals and clocks from Metal1 up to Metal5, and no
# signal wire above it
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level || [$block getMaxLayerForClock] != $top_level \
    || [$block getMinRoutingLayer] < 1} {
  fail "routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
} else {
  pass "signal routing up to $top_signal_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wire shapes above $top_signal_layer"
}

# Scan: every flip-flop has a scan twin. The kit's Liberty tells which
# cells are flip-flops; its scan flip-flops have a scan enable (SCE).
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set plain 0
set scan 0
foreach register [all_registers -edge_triggered -cells] {
  if {[llength [get_lib_pins -quiet [get_full_name [get_lib_cells -of_objects $register]]/SCE]] > 0} {
    incr scan
  } else {
    incr plain
  }
}
set message "$scan scan flip-flops, $plain others"
if {$plain > 0 || $scan == 0} {
  fail $message
} else {
  pass $message
}

# Ports: the flow adds no signal port
set outline_ports {}
foreach bterm [$outline_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend outline_ports [$bterm getName]
  }
}
set placed_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend placed_ports [$bterm getName]
  }
}
if {[lsort $outline_ports] ne [lsort $placed_ports]} {
  fail "the ports differ from the synthesized netlist's"
} else {
  pass "[llength $placed_ports] signal ports, as synthesized"
}

# Scan chains: each runs from scan_in[i] to scan_out[i] through the flops
# that SCAN_ORDER lists, in that order, and every scan flop's enable comes
# from scan_en. Buffers on the way count as wire.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
# The flop or port behind a pin, through buffers
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set from [driver $net]
    if {$from eq "" || [string match *dbBTerm* $from] || ![is_buffer [$from getInst]]} {
      return $from
    }
    set iterm [buffer_input [$from getInst]]
  }
}

set listed {}
set order [open $::env(SCAN_ORDER)]
while {[gets $order line] >= 0} {
  lassign $line chain position name
  dict lappend listed $chain $name
}
close $order

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [string map {\\ ""} [$inst getName]] $inst
  }
}
set stitched {}
set lengths {}
foreach chain {0 1} {
  set traced {}
  set output [$block findBTerm scan_out\[$chain\]]
  set at [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "" : [driver [$output getNet]]}]
  while {$at ne "" && ![string match *dbBTerm* $at]} {
    set inst [$at getInst]
    if {[is_buffer $inst]} {
      set at [source_of [buffer_input $inst]]
      continue
    }
    if {[[$at getMTerm] getName] ne "Q" || [[$inst getMaster] findMTerm SCD] eq "NULL" || [llength $traced] > [dict size $scan_flops]} {
      break
    }
    lappend traced [string map {\\ ""} [$inst getName]]
    set at [source_of [$inst findITerm SCD]]
  }
  set reached [expr {$at ne "" && [string match *dbBTerm* $at] ? [$at getName] : "no port"}]
  set traced [lreverse $traced]
  set message "chain $chain: [llength $traced] flops from $reached to scan_out\[$chain\]"
  if {$reached ne "scan_in\[$chain\]"} {
    fail "$message, which is not scan_in\[$chain\]"
  } elseif {![dict exists $listed $chain] || $traced ne [dict get $listed $chain]} {
    fail "$message, not in the order of $::env(SCAN_ORDER)"
  } else {
    pass $message
  }
  lappend lengths [llength $traced]
  set stitched [concat $stitched $traced]
}
set missing [expr {[dict size $scan_flops] - [llength [lsort -unique $stitched]]}]
if {$missing != 0 || [llength $stitched] != [llength [lsort -unique $stitched]]} {
  fail "$missing scan flops on no chain, [expr {[llength $stitched] - [llength [lsort -unique $stitched]]}] on two places"
} elseif {abs([lindex $lengths 0] - [lindex $lengths 1]) > 1} {
  fail "chains of [join $lengths { and }] flops are not balanced"
} else {
  pass "every scan flop on a chain, [join $lengths { and }] flops"
}
set enables 0
dict for {name inst} $scan_flops {
  set from [source_of [$inst findITerm SCE]]
  if {$from eq "" || ![string match *dbBTerm* $from] || [$from getName] ne "scan_en"} {
    incr enables
  }
}
if {$enables > 0} {
  fail "$enables scan enables not driven from scan_en"
} else {
  pass "every scan enable on scan_en"
}

# Spare cells: about 4% of the synthesized cells
source [file dirname [info script]]/check_spares.tcl
check_spares $block 1100

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
