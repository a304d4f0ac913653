# Holds the placed top to its floorplan targets.
# Usage: TOP_ODB=build/fcg_top/3_place.odb openroad -no_init -exit scripts/check_top_floorplan.tcl

set channel_limit 40.0
set east_port_layers {Metal3 Metal5}
set top_signal_layer TopMetal1
set supply_layer TopMetal2

set partitions {
  u_part0 east north R0
  u_part1 east south R0
  u_part2 west south MY
  u_part3 west north MY
}
set east_patterns {clk rst_n update_sync coef_*}
set north_patterns {ring_* scan_* test_mode}

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Port behind a clock or enable pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and ports that a net reaches, through buffers
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

source [file dirname [info script]]/check_spares.tcl

proc check_all {} {
  global channel_limit east_port_layers top_signal_layer supply_layer
  global partitions east_patterns north_patterns dbu

  set db_file build/fcg_top/3_place.odb
  if {[info exists ::env(TOP_ODB)]} {
    set db_file $::env(TOP_ODB)
  }
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  read_db $db_file
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$tech getManufacturingGrid]
  set die [$block getDieArea]
  puts [format "design %s, die %.2f x %.2f um" [$block getName] [um [$die dx]] [um [$die dy]]]

  # Partition place, orientation and grid
  foreach {name column row orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne "fcg_partition"} {
      fail "$name is a [[$inst getMaster] getName], not fcg_partition"
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], expected $orient"
    } else {
      pass "$name is $orient"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        fail "$name is off the manufacturing grid"
        break
      }
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] ||
        [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      fail "$name lies outside the die"
    }
    set boxes($name) $box
    set where($name) [list $column $row]
  }
  if {[array size boxes] != 4} {
    error "partitions missing, later checks need all four"
  }

  # Columns and channels
  foreach {north south} {u_part0 u_part1 u_part3 u_part2} {
    if {[$boxes($north) xMin] != [$boxes($south) xMin]} {
      fail "$north and $south are not in one column"
    }
    set channel [um [expr {[$boxes($north) yMin] - [$boxes($south) yMax]}]]
    if {$channel <= 0.0} {
      fail [format "%s overlaps or abuts %s (%.2f um)" $north $south $channel]
    } elseif {$channel > $channel_limit} {
      fail [format "channel between %s and %s is %.2f um, limit %.1f" $south $north $channel $channel_limit]
    } else {
      pass [format "channel between %s and %s is %.2f um" $south $north $channel]
    }
  }
  foreach {north south} {u_part0 u_part3 u_part1 u_part2} {
    if {[$boxes($north) yMin] != [$boxes($south) yMin]} {
      fail "$north and $south are not in one row"
    }
  }
  set spine_low [$boxes(u_part2) xMax]
  set spine_high [$boxes(u_part1) xMin]
  if {$spine_high <= $spine_low} {
    fail "the west column does not lie west of the east column"
  } else {
    pass [format "spine is %.2f um wide" [um [expr {$spine_high - $spine_low}]]]
  }
  if {[$boxes(u_part0) yMin] <= [$boxes(u_part1) yMin]} {
    fail "u_part0 is not north of u_part1"
  }

  # Partition pins face the spine
  foreach {name column row orient} $partitions {
    set inst [$block findInst $name]
    set spine_edge [expr {$column eq "east" ? [$boxes($name) xMin] : [$boxes($name) xMax]}]
    set count 0
    set astray {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      incr count
      set pin [$iterm getBBox]
      if {[$pin xMin] != $spine_edge && [$pin xMax] != $spine_edge} {
        lappend astray [[$iterm getMTerm] getName]
      }
    }
    if {$count == 0} {
      fail "$name has no signal pins"
    } elseif {[llength $astray]} {
      fail "$name has [llength $astray] of $count pins away from the spine edge: [lrange $astray 0 4]"
    } else {
      pass "$name has all $count pins on its spine edge"
    }
  }

  # Keep-outs
  foreach {name column row orient} $partitions {
    set halo [[$block findInst $name] getHalo]
    if {$halo eq "NULL"} {
      fail "$name has no halo"
      continue
    }
    set keep_x1 [expr {[$boxes($name) xMin] - [$halo xMin]}]
    set keep_y1 [expr {[$boxes($name) yMin] - [$halo yMin]}]
    set keep_x2 [expr {[$boxes($name) xMax] + [$halo xMax]}]
    set keep_y2 [expr {[$boxes($name) yMax] + [$halo yMax]}]
    set blocked 0
    foreach row_object [$block getRows] {
      set box [$row_object getBBox]
      if {[$box xMin] < $keep_x2 && [$box xMax] > $keep_x1 &&
          [$box yMin] < $keep_y2 && [$box yMax] > $keep_y1} {
        incr blocked
      }
    }
    if {$blocked} {
      fail "$blocked rows enter the halo of $name"
    } else {
      pass [format "no row within the %.2f um halo of %s" [um [$halo xMin]] $name]
    }
  }

  # Own cells only in the spine and channels
  set inside 0
  set unplaced 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcg_partition"} {
      continue
    }
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach name [array names boxes] {
      set part $boxes($name)
      if {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin] &&
          [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin]} {
        incr inside
        break
      }
    }
  }
  if {$unplaced || $inside} {
    fail "$unplaced of $cells cells unplaced, $inside over a partition"
  } else {
    pass "all $cells own cells placed in the spine and channels"
  }

  # Ports
  set mouth_low [$boxes(u_part1) yMax]
  set mouth_high [$boxes(u_part0) yMin]
  set east_count 0
  set north_count 0
  set east_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      continue
    }
    foreach bpin $pins {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "port $name is not placed"
      }
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
          fail "port $name is on $layer, above $top_signal_layer"
        }
        if {[matches_any $name $east_patterns]} {
          incr east_count
          lappend east_layers $layer
          if {[$box xMax] != [$die xMax] || [$box yMin] < $mouth_low || [$box yMax] > $mouth_high} {
            fail [format "port %s at (%.2f, %.2f) is not at the east channel mouth" $name \
              [um [$box xMin]] [um [$box yMin]]]
          }
          if {$layer ni $east_port_layers} {
            fail "port $name is on $layer, not on $east_port_layers"
          }
        } elseif {[matches_any $name $north_patterns]} {
          incr north_count
          if {[$box yMax] != [$die yMax] || [$box xMin] < $spine_low || [$box xMax] > $spine_high} {
            fail [format "port %s at (%.2f, %.2f) is not at the north end of the spine" $name \
              [um [$box xMin]] [um [$box yMin]]]
          }
        } else {
          fail "port $name belongs to neither the east nor the north group"
        }
      }
    }
  }
  pass [format "%d east pins checked (%s), %d north pins checked" $east_count \
    [join [lmap layer [lsort -unique $east_layers] {format "%s %d" $layer [llength [lsearch -all $east_layers $layer]]}] ", "] \
    $north_count]
  if {$east_count == 0 || $north_count == 0} {
    fail "no east or no north ports found"
  }

  # Scan chains of the top
  # Chain 8 holds every clk flop of the top and chain 9 every ring_clk flop,
  # and neither ends on a synchronizer's first stage.
  set domain_flops {clk 0 ring_clk 0}
  set unenabled 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {[dict exists $domain_flops $port]} {
      dict incr domain_flops $port
    }
    if {[clock_port [$inst findITerm SCE]] ne "scan_en"} {
      incr unenabled
    }
  }
  if {$unenabled} {
    fail "$unenabled scan flops have no scan_en on their SCE"
  } else {
    pass "every scan flop takes scan_en"
  }
  foreach {chain port} {8 clk 9 ring_clk} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set sinks [expr {[$scan_in getNet] eq "NULL" ? {} : [scan_sinks [$scan_in getNet]]}]
    set length 0
    set last ""
    set problem ""
    while {$problem eq ""} {
      if {[llength $sinks] != 1} {
        set problem "a link after [expr {$last eq "" ? "scan_in" : [$last getName]}] reaches [llength $sinks] scan inputs"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$chain\]"} {
          set problem "it ends at [$sink getName]"
        }
        break
      }
      set last [$sink getInst]
      incr length
      if {[clock_port [$last findITerm CLK]] ne $port} {
        set problem "[$last getName] is not clocked by $port"
        break
      }
      if {$length > 100000} {
        set problem "it loops"
        break
      }
      set sinks [scan_sinks [[$last findITerm Q] getNet]]
    }
    if {$problem eq "" && $length != [dict get $domain_flops $port]} {
      set problem "it holds $length of the [dict get $domain_flops $port] $port flops"
    }
    if {$problem eq "" && [string match *first_stage* [$last getName]]} {
      set problem "it ends on the synchronizer stage [$last getName]"
    }
    if {$problem ne ""} {
      fail "chain $chain: $problem"
    } else {
      pass "chain $chain runs through all $length $port flops to scan_out\[$chain\]"
    }
  }

  # Routing layers
  set top_level [$block getMaxRoutingLayer]
  set top_layer [$tech findRoutingLayer $top_level]
  if {$top_layer eq "NULL" || [$top_layer getName] ne $top_signal_layer} {
    fail "signal routing stops at layer $top_level, expected $top_signal_layer"
  } else {
    pass "signal routing up to $top_signal_layer"
  }

  # Power
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      fail "$net_name is missing or not a special $type net"
      continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $pin_layers] ne [list $supply_layer]} {
      fail "$net_name pins are on {[lsort -unique $pin_layers]}, expected $supply_layer only"
    } else {
      pass "$net_name pins on $supply_layer"
    }

    set straps 0
    set joins {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getTopLayer] getName] ne $supply_layer} {
            continue
          }
          foreach name [array names boxes] {
            set part $boxes($name)
            if {[$sbox xMin] >= [$part xMin] && [$sbox xMax] <= [$part xMax] &&
                [$sbox yMin] >= [$part yMin] && [$sbox yMax] <= [$part yMax]} {
              dict incr joins $name
            }
          }
        } else {
          set level [[$sbox getTechLayer] getRoutingLevel]
          if {$level > $supply_level} {
            fail "$net_name has a strap on [[$sbox getTechLayer] getName], above $supply_layer"
          }
          if {[[$sbox getTechLayer] getName] eq $supply_layer &&
              [$sbox xMin] <= [$die xMin] && [$sbox xMax] >= [$die xMax]} {
            incr straps
          }
        }
      }
    }
    if {$straps == 0} {
      fail "$net_name has no $supply_layer strap across the die"
    } else {
      pass "$net_name has $straps $supply_layer straps across the die"
    }
    foreach {name column row orient} $partitions {
      set iterm [[$block findInst $name] findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        fail "$name $net_name pin is not on net $net_name"
      } elseif {![dict exists $joins $name]} {
        fail "$name $net_name pins are not joined to $supply_layer"
      } else {
        pass "$name $net_name joined to $supply_layer by [dict get $joins $name] vias"
      }
    }
  }

  # Spare cells: about 2% of the synthesized cells
  check_spares $block 200
}

if {[catch check_all message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}
if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
exit 0
