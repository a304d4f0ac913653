# Diodes at the partitions' pins and at the gates that their outputs drive

# Partition antennas
# A gate that a partition output drives joins the driver's diffusion only on
# the pin layer, Metal3 or Metal5, and inside the partition, so the top's
# wires below that layer charge the gate alone, which check_antennas can't
# see through the abstract. Every such gate gets a diode of its own beside
# it, so that the router joins the two on the lowest metals, and every
# partition input gets one 6 um from its pin in the spine. The rows beside
# the pin clusters are full, and the legalizer moved most diodes that were
# only set down there 15 to 100 um away. So each diode is seated on a free
# site next to its gate and held there with the gate while the legalizer
# moves the neighbours (about 1,000 cells, 10 um on average, at the first
# call). Repairs put buffers ahead of these gates and pins, so this runs
# again after each repair: a gate or pin without a diode in reach takes a
# diode of its net that serves nothing, else a new one, and a diode that
# serves nothing or whose net no longer reaches a partition is removed.
proc partition_diode_targets {} {
  set block [ord::get_db_block]
  set spine_gap [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
  set targets [dict create]
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set step [expr {[$partition getOrient] eq "MY" ? $spine_gap : -$spine_gap}]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {[$box xCenter] + $step}]
        dict lappend targets [$net getName] [list $x [$box yCenter] $x [$box yCenter]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          set master [$cell getMaster]
          if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
            continue
          }
          set box [$cell getBBox]
          dict lappend targets [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$cell getName]]
        }
      }
    }
  }
  return $targets
}

# Distance from a diode's corner to a gate's span or a pin's point
proc diode_distance {inst target} {
  lassign [$inst getLocation] x y
  lassign $target x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# Rows of the core by their lower edge, each with its span, orientation and
# the spans already taken: fixed and firm cells, the partitions, and every
# gate that is to get a diode, under its own name
proc diode_rows {targets} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [dict create low [$box xMin] high [$box xMax] \
      height [$box dy] orient [$row getOrient] site [[$row getSite] getWidth] taken {}]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set height [dict get $rows $bottom height]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {set y $first} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict with rows $y {
          lappend taken [list [$box xMin] [$box xMax] [$inst getName]]
        }
      }
    }
  }
  dict for {name points} $targets {
    foreach point $points {
      lassign $point x0 y0 x1 y1 gate
      if {$gate ne "" && [dict exists $rows $y0]} {
        dict with rows $y0 {
          lappend taken [list $x0 $x1 $gate]
        }
      }
    }
  }
  return $rows
}

# First free place from a list of {distance x y}, nearest first, for a cell
# of the given width, or an empty list
proc free_spot {rows spots width} {
  foreach spot [lsort -real -index 0 $spots] {
    lassign $spot distance x y
    set row [dict get $rows $y]
    if {$x < [dict get $row low] || $x + $width > [dict get $row high]} {
      continue
    }
    set clash 0
    foreach span [dict get $row taken] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      return [list $x $y]
    }
  }
  return {}
}

# A diode goes on the sites nearest its gate, on the gate's own row or the
# rows above and below it, and a pin's diode on the sites nearest the point
# in the spine. Each is held FIRM, with its gate, so that the legalizer
# moves the neighbours instead. Where nothing within reach is free, the
# diode is left at the point for the legalizer.
proc seat_diode {inst point rowsName} {
  upvar $rowsName rows
  lassign $point x0 y0 x1 y1 name
  set width [[$inst getMaster] getWidth]
  set home ""
  dict for {low row} $rows {
    if {$low <= $y0 && $y0 < $low + [dict get $row height]
        && [dict get $row low] <= $x0 && $x0 < [dict get $row high]} {
      set home $low
    }
  }
  # A gate that a held cell already overlaps can't be held itself.
  if {$home ne "" && $name ne ""} {
    foreach span [dict get $rows $home taken] {
      lassign $span low high owner
      if {$low < $x1 && $high > $x0 && $owner ne $name} {
        set home ""
        break
      }
    }
  }
  # A diode of a routed stage may be locked.
  $inst setPlacementStatus PLACED
  set place {}
  if {$home ne ""} {
    set place [free_spot $rows [diode_spots $rows $home $x0 $y0 $x1 $width 1 10] $width]
  }
  # Where those sites are taken, as on a routed top whose cells are locked,
  # the search goes on to three rows on each side and 40 sites out before
  # the legalizer takes over.
  if {$place eq "" && $home ne ""} {
    set place [free_spot $rows [diode_spots $rows $home $x0 $y0 $x1 $width 3 40] $width]
  }
  if {$place eq ""} {
    $inst setLocation $x1 $y0
    return
  }
  lassign $place x y
  dict with rows $y {
    lappend taken [list $x [expr {$x + $width}] [$inst getName]]
  }
  $inst setOrient [dict get $rows $y orient]
  $inst setLocation $x $y
  hold_firm $inst
  if {$name ne ""} {
    hold_firm [[ord::get_db_block] findInst $name]
  }
}

# Sites on the rows within the given number of rows of the home row, and
# within the given number of sites of the gate's span, each with its distance
proc diode_spots {rows home x0 y0 x1 width row_reach site_reach} {
  set height [dict get $rows $home height]
  set site [dict get $rows $home site]
  set spots {}
  for {set step [expr {-$row_reach}]} {$step <= $row_reach} {incr step} {
    set y [expr {$home + $step * $height}]
    if {![dict exists $rows $y]} {
      continue
    }
    set row_low [dict get $rows $y low]
    set first [expr {$row_low + ((($x0 - $width - $row_low) / $site) - $site_reach) * $site}]
    for {set x $first} {$x <= $x1 + $site_reach * $site} {incr x $site} {
      set distance [expr {max($x0 - $x, 0, $x - $x1) + abs($y - $y0)}]
      lappend spots [list $distance $x $y]
    }
  }
  return $spots
}

proc hold_firm {inst} {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::seated_cells $inst
  }
}

proc partition_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set targets [partition_diode_targets]
  set rows [diode_rows $targets]

  # Names go on from the highest in use, so that a rerun names alike
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^partition_antenna_(\d+)$} [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }

  set served 0
  set moved 0
  set added 0
  set removed 0
  set spare [dict create]
  foreach inst [$block getInsts] {
    if {![string match partition_antenna_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $targets [$net getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  # A gate or pin with a diode within reach keeps it where it is, and both
  # are held while the others are seated.
  set wanting {}
  dict for {name points} $targets {
    set net [$block findNet $name]
    set free {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend free [$iterm getInst]
      }
    }
    foreach point $points {
      set near [expr {([lindex $point 4] eq "" ? 10 : 5) * $dbu}]
      set best ""
      set best_distance ""
      foreach inst $free {
        set distance [diode_distance $inst $point]
        if {$distance <= $near && ($best eq "" || $distance < $best_distance)} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend wanting $name $point
        continue
      }
      set free [lsearch -all -inline -not -exact $free $best]
      incr served
      hold_firm $best
      if {[lindex $point 4] ne ""} {
        hold_firm [$block findInst [lindex $point 4]]
      }
      set box [$best getBBox]
      if {[dict exists $rows [$box yMin]]} {
        dict with rows [$box yMin] {
          lappend taken [list [$box xMin] [$box xMax] [$best getName]]
        }
      }
    }
    dict set spare $name $free
  }

  foreach {name point} $wanting {
    set net [$block findNet $name]
    set free [dict get $spare $name]
    set inst ""
    foreach candidate $free {
      if {[string match partition_antenna_* [$candidate getName]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      set inst [odb::dbInst_create $block $diode partition_antenna_$next]
      [$inst findITerm A] connect $net
      incr next
      incr added
    } else {
      dict set spare $name [lsearch -all -inline -not -exact $free $inst]
      incr moved
    }
    seat_diode $inst $point rows
  }

  dict for {name free} $spare {
    foreach inst $free {
      if {[string match partition_antenna_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "partition antennas: [expr {$served + $moved + $added}] gates and pins, $served served in place, $moved diodes moved, $added added, $removed removed"
}

# A held cell that overlaps another held or fixed cell would stop the
# legalizer, so it is let go, and the legalizer places it.
proc let_go_overlaps {} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach inst $::seated_cells {
    dict set held $inst 1
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  set free {}
  dict for {y row} $spans {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row]} {incr i} {
      lassign [lindex $row $i] low high top inst
      for {set j [expr {$i + 1}]} {$j < [llength $row]} {incr j} {
        lassign [lindex $row $j] other_low other_high other_top other
        if {$other_low >= $high} {
          break
        }
        foreach cell [list $other $inst] {
          if {[dict exists $held $cell]} {
            lappend free $cell
            break
          }
        }
      }
    }
  }
  foreach inst [lsort -unique $free] {
    $inst setPlacementStatus PLACED
    set index [lsearch -exact $::seated_cells $inst]
    set ::seated_cells [lreplace $::seated_cells $index $index]
  }
  if {[llength $free]} {
    puts "partition antennas: [llength [lsort -unique $free]] held cells overlapped others and were let go"
  }
}

# Cells that seat_diode held, free again once legal
proc release_seated {} {
  foreach inst $::seated_cells {
    $inst setPlacementStatus PLACED
  }
  puts "partition antennas: [llength $::seated_cells] diodes and gates held beside each other while legalizing"
  set ::seated_cells {}
}
set ::seated_cells {}

# Legal places for the repairs' cells first, so that each gate is where it
# stays, then the diodes beside them, those of repair_antennas included
proc place_partition_diodes {} {
  detailed_placement
  partition_diodes
  seat_repair_diodes
  let_go_overlaps
  global_connect
  detailed_placement
  release_seated
  check_placement -verbose
  report_partition_diodes
}

# Once legal, the nearest diode of each gate and pin on its net. A pin's
# point lies 6 um out in the spine, where the pins stand 0.84 um apart, so
# its diode is counted within 10 um of the point.
proc report_partition_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [dict create gate 0 pin 0]
  set far [dict create gate 0 pin 0]
  set largest [dict create gate 0 pin 0]
  dict for {name points} [partition_diode_targets] {
    set diodes {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      }
    }
    foreach point $points {
      set kind [expr {[lindex $point 4] eq "" ? "pin" : "gate"}]
      set reach [expr {($kind eq "gate" ? 5 : 10) * $dbu}]
      set nearest ""
      foreach inst $diodes {
        set distance [diode_distance $inst $point]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      dict incr count $kind
      if {$nearest eq "" || $nearest > $reach} {
        dict incr far $kind
      }
      if {$nearest ne "" && $nearest > [dict get $largest $kind]} {
        dict set largest $kind $nearest
      }
    }
  }
  puts [format "partition antennas placed: %d gates, %d without a diode within 5 um, farthest %.2f um;\
 %d pins, %d without a diode within 10 um, farthest %.2f um" \
    [dict get $count gate] [dict get $far gate] [expr {double([dict get $largest gate]) / $dbu}] \
    [dict get $count pin] [dict get $far pin] [expr {double([dict get $largest pin]) / $dbu}]]
}

# Diodes of the top's own nets
# repair_antennas sets each diode at the gate that it protects, and its
# legalizer then moved some of them up to 90 um, where the router joined
# them only through Metal4 and above. So after each repair, a diode with no
# gate of its net within 5 um is seated, as above, beside the gate of the
# net that has no diode near it and lies farthest from the driver, since
# that gate ends the longest wire.
proc seat_repair_diodes {} {
  set block [ord::get_db_block]
  set near [expr {5 * [$block getDbUnitsPerMicron]}]
  set wanting {}
  set count 0
  foreach diode [$block getInsts] {
    if {![string match ANTENNA_* [$diode getName]] || [[$diode getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    incr count
    set net [[$diode findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend gates [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$inst getName]]
      }
    }
    set served 0
    foreach gate $gates {
      if {[diode_distance $diode $gate] <= $near} {
        set served 1
      }
    }
    if {$served} {
      continue
    }
    set driver_x 0
    set driver_y 0
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set best ""
    set best_length -1
    foreach gate $gates {
      set bare 1
      foreach other $diodes {
        if {[diode_distance $other $gate] <= $near} {
          set bare 0
        }
      }
      set length [expr {abs([lindex $gate 0] - $driver_x) + abs([lindex $gate 1] - $driver_y)}]
      if {$bare && $length > $best_length} {
        set best $gate
        set best_length $length
      }
    }
    if {$best ne ""} {
      lappend wanting $diode $best
    }
  }

  set targets [partition_diode_targets]
  foreach {diode gate} $wanting {
    dict lappend targets [[[$diode findITerm A] getNet] getName] $gate
  }
  set rows [diode_rows $targets]
  foreach {diode gate} $wanting {
    seat_diode $diode $gate rows
  }
  puts "repair antennas: $count diodes, [expr {[llength $wanting] / 2}] without a gate within 5 um seated again"
}
