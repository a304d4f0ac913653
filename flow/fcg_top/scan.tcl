# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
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

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Scan enable
set enable [[$block findBTerm scan_en] getNet]
set flops [scan_flops $block]
foreach inst $flops {
  [$inst findITerm SCE] connect $enable
}

# Domains
set domains {clk {} ring_clk {}}
foreach inst $flops {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# Synchronizer pairs
# A first stage is always followed by its own second stage, whose D it
# already drives. No chain can then end on a first stage, and the first
# stage gains no load outside its synchronizer.
set second_stage {}
foreach inst $flops {
  if {[string match *first_stage* [$inst getName]]} {
    set next ""
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [$sink getInst] in $flops} {
        set next [$sink getInst]
      }
    }
    if {$next eq ""} {
      error "synchronizer stage [$inst getName] drives no second stage"
    }
    dict set second_stage $inst $next
  }
}
set followers [dict values $second_stage]

# Spine centre line
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
set spine_middle [expr {($west_edge + $east_edge) / 2}]

# Order
# Both ends of a chain are at the north edge, so each chain runs south
# through the west half of the spine and its channel and comes back north
# through the east half. Within a band of rows the order snakes in x.
set band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
proc chain_order {members} {
  upvar band band spine_middle spine_middle
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $spine_middle} {
      set lap 0
      set row_key [expr {-$row}]
    } else {
      set lap 1
      set row_key $row
    }
    set x_key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $lap $row_key $x_key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# Stitching
set chain_file [open $::env(TOP_BUILD)/scan_chains.txt w]
foreach {chain port} {8 clk 9 ring_clk} {
  set leaders {}
  foreach inst [dict get $domains $port] {
    if {$inst ni $followers} {
      lappend leaders $inst
    }
  }
  set order {}
  foreach inst [chain_order $leaders] {
    lappend order $inst
    if {[dict exists $second_stage $inst]} {
      lappend order [dict get $second_stage $inst]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL drives scan_out with a constant. Its tie cell goes, and the
  # port joins the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $scan_out disconnect
  odb::dbNet_destroy $tied
  $scan_out connect $previous

  puts [format "chain %d: %d flops on %s, %s to %s" $chain [llength $order] $port \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file
