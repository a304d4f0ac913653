# Spare cells of a placed database, for the floorplan checks of both levels.
# Sourced after the caller's own fail and pass procedures.

source [file dirname [info script]]/../flow/spare_cells.tcl

# At least minimum spare gates, in clusters that each hold one unconnected
# antenna diode. Every gate is dont-touch, its output open and each input
# on a tie net of eight loads at most, and no spare is a flip-flop.
proc check_spares {block minimum} {
  set gates {}
  set clusters {}
  set diodes 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(spare_.*?)_(?:diode|tie_\d+|[a-z0-9]+_\d+)$} $name -> cluster]} {
      lappend faults "$name is no spare cell name"
      continue
    }
    dict set clusters $cluster 1
    if {[[$inst getMaster] isSequential]} {
      lappend faults "$name is a flip-flop"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont-touch"
    }
    if {$master eq "sg13g2_antennanp"} {
      incr diodes
      if {[[$inst findITerm A] getNet] ne "NULL"} {
        lappend faults "$name is connected"
      }
      continue
    }
    if {$master eq "sg13g2_tielo"} {
      continue
    }
    if {$master ni $spare::types} {
      lappend faults "$name is a $master, no spare type"
      continue
    }
    dict incr gates $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend faults "$name drives [$net getName]"
      }
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
          lappend faults "$name/[[$iterm getMTerm] getName] is not tied low"
        } elseif {[llength [$net getITerms]] - 1 > $spare::tie_loads} {
          lappend faults "[$net getName] ties more than $spare::tie_loads inputs"
        }
      }
    }
  }

  set count [tcl::mathop::+ 0 {*}[dict values $gates]]
  if {$count < $minimum} {
    fail "$count spare gates, fewer than $minimum"
  } else {
    pass "$count spare gates in [dict size $clusters] clusters: [join [lmap {master number} $gates {format "%d %s" $number [spare::type_name $master]}] {, }]"
  }
  if {$diodes != [dict size $clusters]} {
    fail "$diodes spare diodes in [dict size $clusters] clusters"
  } else {
    pass "one unconnected spare diode in every cluster"
  }
  if {[llength $faults] > 0} {
    fail "[llength $faults] spare cells wrongly set, first: [lindex $faults 0]"
  } else {
    pass "spare gates dont-touch, tied low and open, no spare flip-flop"
  }
}
