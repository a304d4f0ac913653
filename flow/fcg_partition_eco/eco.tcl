# Rounding of the lane outputs, added by odb to the frozen partition and routed incrementally

source [file dirname [info script]]/setup.tcl
open_stage 0_frozen.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# Timing of the frozen database on its own parasitics
read_routed_parasitics $build/0_frozen.spef
report_slack

# Mapped module
set source [open $::env(ROUND_NETLIST)]
set netlist [read $source]
close $source
if {[regexp {\massign\M} $netlist]} {
  error "$::env(ROUND_NETLIST) has assign statements, which the ECO does not carry over"
}
set round_cells [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist]
puts "rounding module: [expr {[llength $round_cells] / 4}] cells"

# Frozen figures, to compare after the ECO
proc abstract_figures {} {
  set block [ord::get_db_block]
  set figures [list die [[$block getDieArea] ll] [[$block getDieArea] ur]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend figures [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [macro_instances] {
    lappend figures [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
  return $figures
}

set frozen_figures [abstract_figures]
set frozen_places {}
set frozen_masters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  }
}
set frozen_count [llength [$block getInsts]]
set frozen_logic [dict size $frozen_places]

# Lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane/acc_real\\\[0\\\]\$_DFFE_PP_$} [$inst getName] -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer -unique $lanes]
puts "lanes: [llength $lanes] ($lanes)"
if {[llength $lanes] == 0} {
  error "no accumulator registers found"
}

# A net and the nets of the buffers that repair put on it
proc buffered {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[buffered $output]
      }
    }
  }
  return $nets
}

# Input pins of the logic ahead of a register's D that one of the sources
# reaches, a few cells deep
proc slice_inputs {net sources depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0 || [[[$driver getInst] getMaster] isSequential]} {
    return {}
  }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL"} {
      continue
    }
    if {$input in $sources} {
      lappend found $iterm
    } else {
      lappend found {*}[slice_inputs $input $sources [expr {$depth - 1}]]
    }
  }
  return $found
}

# Placement wants the fillers out, and the incremental router must see the
# database before the first change, or the new nets stay unrouted.
set before [net_pins]
remove_fillers
global_route -start_incremental

# Rounding cells
# The slice pins are found before any new cell joins an accumulator net,
# so that a buffer of the module is never taken for one of repair's. Cells
# and nets are named u_round_real._12_ in the lane, as Yosys names what it
# flattens: with a second divider in the name, the timer finds no such net,
# and SPEF reads skip it.
set new_cells {}
set eco_nets {}
set changed {}
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane"
  foreach {part word} {real word_i imag word_q} {
    set module $prefix/u_round_$part
    set nets {}
    for {set bit 0} {$bit < 38} {incr bit} {
      set register [$block findInst [db_name "$prefix/acc_$part\[$bit\]\$_DFFE_PP_"]]
      if {$register eq "NULL"} {
        error "$prefix has no register acc_$part\[$bit\]"
      }
      dict set nets "acc\[$bit\]" [[$register findITerm Q] getNet]
    }

    set slice {}
    for {set bit 0} {$bit < 16} {incr bit} {
      set register [$block findInst [db_name "$prefix/$word\[$bit\]\$_DFFE_PP_"]]
      if {$register eq "NULL"} {
        error "$prefix has no register $word\[$bit\]"
      }
      set sources [buffered [dict get $nets "acc\[[expr {$bit + 15}]\]"]]
      set pins [slice_inputs [[$register findITerm D] getNet] $sources 3]
      if {[llength $pins] == 0} {
        error "no input of acc_$part\[[expr {$bit + 15}]\] found ahead of $word\[$bit\] in $prefix"
      }
      dict set slice $bit $pins
    }

    foreach {all master name pins} $round_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $module.$name]]
      foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        if {![dict exists $nets $net]} {
          dict set nets $net [odb::dbNet_create $block [db_name $module.$net]]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
      }
      lappend new_cells $inst
    }
    lappend eco_nets {*}[dict values $nets]

    dict for {bit pins} $slice {
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect [dict get $nets "word\[$bit\]"]
        dict set changed [[$iterm getInst] getName] 1
      }
    }
    puts "$module: [expr {[llength $round_cells] / 4}] cells, [llength [concat {*}[dict values $slice]]] slice pins moved to its word"
  }
}

# Placement
# Each new cell starts at the mean place of the old cells on its nets, or
# at the mean of those starts when it has none. It then moves, in rounds,
# to the mean place of the cells that share a net with it. Nets of more
# than 16 pins do not pull.
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set place {}
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $is_new [$other getInst]]} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
lassign {0 0 0} sum_x sum_y count
dict for {inst location} $place {
  lassign $location x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
foreach inst $new_cells {
  if {![dict exists $place $inst]} {
    dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

proc location_of {inst} {
  global place
  if {[dict exists $place $inst]} {
    return [dict get $place $inst]
  }
  return [$inst getLocation]
}

for {set round 0} {$round < 30} {incr round} {
  set moved {}
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [location_of $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set moved $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set place [dict merge $place $moved]
}

# Fanout
# ABC leaves up to ten loads on the module's wide selects, and the new
# loads take some accumulator outputs past the kit's limit of eight. Such a
# net keeps seven loads and gets a buf_2 for the rest, which are the new
# cells farthest from its driver, so the frozen cells keep their loads.
# The nets are taken in order of name. A list of odb handles sorts by
# address, which changes from run to run, and so did the buffers' names.
set fanout_limit 8
set fanout_buffers 0
set by_name {}
foreach net $eco_nets {
  dict set by_name [$net getName] $net
}
foreach name [lsort [dict keys $by_name]] {
  set net [dict get $by_name $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  lassign [location_of [[$net getFirstOutput] getInst]] driver_x driver_y
  set movable {}
  foreach iterm $loads {
    if {[dict exists $is_new [$iterm getInst]]} {
      lassign [location_of [$iterm getInst]] x y
      lappend movable [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  set excess [expr {[llength $loads] - $fanout_limit + 1}]
  if {[llength $movable] < $excess} {
    error "[$net getName] has [llength $loads] loads, of which only [llength $movable] are new"
  }
  set moved [lmap entry [lrange [lsort -real -decreasing -index 1 $movable] 0 [expr {$excess - 1}]] {lindex $entry 0}]

  regexp {^(.*/u_round_[a-z]+)\.} [[[lindex $moved 0] getInst] getName] -> module
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $module.fanout_$fanout_buffers]
  set output [odb::dbNet_create $block $module.fanout_net_$fanout_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set xs {}
  set ys {}
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
    lassign [location_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  dict set place $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set is_new $buffer 1
  lappend new_cells $buffer
  incr fanout_buffers
}
puts "fanout buffers: $fanout_buffers"

foreach inst $new_cells {
  $inst setLocation {*}[dict get $place $inst]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells
# Every other cell is locked for the placer and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set distances {}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  lappend distances [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
}
puts [format "legalization moved the new cells by %.1f um on average, %.1f um at most" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

# Routing
set rerouted 0
dict for {name places} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    incr rerouted
  }
}
route_changes $before 2_eco

# Frozen figures
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_places $name]} {
    if {[dict get $frozen_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
    if {[dict get $frozen_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set missing 0
dict for {name location} $frozen_places {
  if {[$block findInst $name] eq "NULL"} {
    incr missing
  }
}
set abstract [expr {[abstract_figures] eq $frozen_figures ? "unchanged" : "CHANGED"}]
puts "frozen cells moved: $moved, resized: $resized, removed: $missing"
puts "outline, pins and macro placement: $abstract"
if {$moved || $resized || $missing || $abstract ne "unchanged"} {
  error "the ECO changed the frozen placement or abstract"
}

# Size of the ECO
# The antenna rounds can add diodes, which count as added cells too.
set logic 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr logic
  }
}
set added [expr {$logic - $frozen_logic}]
set eco_count [expr {$added + [dict size $changed]}]
puts "ECO cells added: $added ([expr {[llength $new_cells] - $fanout_buffers}] rounding cells, $fanout_buffers fanout buffers, [expr {$added - [llength $new_cells]}] antenna diodes)"
puts "ECO cells changed: [dict size $changed] (slice inputs reconnected)"
puts "ECO nets rerouted: $rerouted"
puts [format "ECO share: %d cells, %.2f%% of the frozen partition's %d instances, %.2f%% of its %d without fillers" \
  $eco_count [expr {100.0 * $eco_count / $frozen_count}] $frozen_count \
  [expr {100.0 * $eco_count / $frozen_logic}] $frozen_logic]
if {$eco_count > 0.02 * $frozen_logic} {
  error "the ECO touches more than 2% of the partition's cells"
}

write_db $build/2_eco.odb
