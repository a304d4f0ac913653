# Session set-up shared by the top stages after placement

set_thread_count 8
set build $::env(TOP_BUILD)
set sdc_file $::env(TOP_SDC)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

# Reads a stage's database with both corners, wire parasitics and the
# constraints. A stage after the tree sets ::clock_tree_built first.
proc open_stage {database} {
  global build sdc_file platform
  read_db $build/$database

  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  source $platform/setRC.tcl

  # scan_en and test_mode stay free in the flow, so that the shift paths
  # get hold repair along with the functional ones.
  set ::env(SCAN_FREE) 1
  read_sdc $sdc_file

  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# Extracted parasitics of a routed database, one SPEF per corner. The kit's
# extraction rules are nominal, and the sign-off corners take their
# capacitance times 1.12 at slow and 0.88 at fast, so each corner's copy
# carries that factor in its capacitance unit.
proc read_routed_parasitics {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set text [read $source]
    close $source
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set scaled [file rootname $spef]_$corner.spef
    set copy [open $scaled w]
    puts -nonewline $copy $text
    close $copy
    read_spef -corner $corner $scaled
  }
}

# Setup is judged in operation, where scan_en and test_mode are 0. Hold
# is judged with both free, which covers the shift paths too.
proc operating_mode {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc scan_free {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Worst and total slack at slow (setup) and fast (hold), with the paths
proc report_stage {stage} {
  global reports
  foreach {corner check} {slow max fast min} {
    if {$check eq "max"} {
      operating_mode
    } else {
      scan_free
    }
    set worst [sta::worst_slack -scene $corner -$check]
    set total [sta::total_negative_slack -scene $corner -$check]
    puts [format "timing %s %s %s: worst slack %.3f ns, total negative slack %.3f ns" \
      $stage $corner $check $worst $total]
    report_checks -path_delay $check -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {capacitance slew fanout} > $reports/${stage}_${corner}_$check.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Clock arrival at a pin, midway between early and late, at one corner
proc pin_clock_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# The partition's own clock latency, max_clock_tree_path of its clk pin in
# the Liberty view of one corner, rising edge
proc partition_latency {corner} {
  set corner_libs [dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]
  set view [lsearch -inline -glob $::env($corner_libs) *fcg_partition_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} \
      $text -> latency]} {
    error "no max_clock_tree_path on the clock pin in $view"
  }
  return $latency
}

# Insertion delay and skew of each clock at the top's flops, and the
# partitions' pins with their own latency, at both corners
proc report_clocks {stage} {
  global reports
  set report [open $reports/${stage}_clocks.rpt w]
  sta::worst_slack -max
  foreach corner {slow fast} {
    foreach clock {ring_clk clk} {
      set latencies {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend latencies [pin_clock_arrival [get_full_name $pin] $corner]
        }
      }
      set latencies [lsort -real $latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set line [format "%s %s %s: %d flops, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $stage $clock $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
      puts $line
      puts $report $line
    }
    set own [partition_latency $corner]
    foreach name {u_part0 u_part1 u_part2 u_part3} {
      set arrival [pin_clock_arrival $name/clk $corner]
      set line [format "%s %s clk %s: pin %.3f ns, with its own %.3f ns latency %.3f ns, %+.3f ns against the flops' mean" \
        $stage $name $corner $arrival $own [expr {$arrival + $own}] [expr {$arrival + $own - $mean}]]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Balancing units of clk at the top's own flops: a clock gate with every
# flop behind it, or a leaf net of the ungated tree with its flops. Each
# unit is {name anchor load_pins flop_pins}.
proc clock_units {} {
  set units {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set leaf [[sta::sta_to_db_pin $pin] getNet]
    set net $leaf
    set gate ""
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver findITerm GCLK] ne "NULL"} {
        set gate $driver
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$driver findITerm X] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$gate ne ""} {
      set key [$gate getName]
      if {![dict exists $units $key]} {
        dict set units $key [list $gate [get_pins [$gate getName]/CLK] {}]
      }
    } else {
      set key [$leaf getName]
      if {![dict exists $units $key]} {
        dict set units $key [list [[$leaf getFirstOutput] getInst] {} {}]
      }
      dict set units $key [lreplace [dict get $units $key] 1 1 [concat [lindex [dict get $units $key] 1] [list $pin]]]
    }
    dict set units $key [lreplace [dict get $units $key] 2 2 [concat [lindex [dict get $units $key] 2] [list $pin]]]
  }
  return $units
}

# Mean clock arrival of each unit at one corner
proc unit_arrivals {units corner} {
  sta::worst_slack -max
  set means {}
  dict for {name unit} $units {
    set arrivals [lmap pin [lindex $unit 2] {pin_clock_arrival [get_full_name $pin] $corner}]
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Nets from a unit's anchor up to the clock port, leaf first
proc clock_path {anchor} {
  set nets {}
  set input [$anchor findITerm A]
  if {$input eq "NULL"} {
    set input [$anchor findITerm CLK]
  }
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set net [$input getNet]
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
  }
  return $nets
}

# Each buffer goes in next to the loads, so the last one drives the leaf.
# That one is a buf_8, since a buf_4 on a whole leaf left its clock pins at
# 199 ps at the typical corner, against 150.
proc delay_chain {loads location stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [expr {$stage == $stages - 1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name clk_level -net_name clk_level_net
  }
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Useful skew
# In the path gain, the step from the lookup registers to the partial
# products holds a 16x8 multiply and the wire down the spine, while the
# steps after it hold a 32-bit add and the rounding. On the routed top the
# first missed setup by 0.2 ns, and the other two had 0.23 and 0.76 ns to
# spare. The partial-product registers take their clock 0.25 ns after the
# rest and the product registers 0.125 ns after, so the spare time moves
# forward. Every other unit has an offset of 0.
set clock_offsets {u_gain.u_partial_gate.u_cell 0.25 u_gain.u_product_gate.u_cell 0.125}

proc clock_offset {unit} {
  global clock_offsets
  if {[dict exists $clock_offsets $unit]} {
    return [dict get $clock_offsets $unit]
  }
  return 0.0
}

# Delays every unit of clk that is early at one corner toward the latest
# unit, with chains of buf_4 of the given step. The ungated leaves first
# share a chain ahead of the deepest tree buffer that they have in common,
# as far as the earliest of them allows, and every unit then gets its own.
proc level_clock {corner step parasitics} {
  set units [clock_units]
  set means [unit_arrivals $units $corner]
  set target [tcl::mathfunc::max {*}[lmap name [dict keys $means] {expr {[dict get $means $name] - [clock_offset $name]}}]]

  set ungated {}
  set gated_nets {}
  dict for {name unit} $units {
    set path [clock_path [lindex $unit 0]]
    if {[llength [lindex $unit 1]] == 1 && [[lindex $unit 0] findITerm GCLK] ne "NULL"} {
      lappend gated_nets {*}$path
    } else {
      dict set ungated $name $path
    }
  }
  set shared [expr {$target - [tcl::mathfunc::max {*}[lmap name [dict keys $ungated] {dict get $means $name}]]}]
  set stages [expr {int($shared / $step + 0.5)}]
  set common ""
  if {$stages > 0} {
    foreach net [lindex [dict values $ungated] 0] {
      set everywhere 1
      foreach path [dict values $ungated] {
        if {$net ni $path} {
          set everywhere 0
          break
        }
      }
      if {$everywhere} {
        set common $net
        break
      }
    }
  }
  if {$common ne "" && $common ni $gated_nets} {
    set driver [[$common getFirstOutput] getInst]
    delay_chain [get_pins [$driver getName]/A] [location_of $driver] $stages
    puts [format "clk %s: %d shared stages ahead of %s" $corner $stages [$driver getName]]
    estimate_parasitics $parasitics
    set means [unit_arrivals $units $corner]
  }

  set added 0
  dict for {name unit} $units {
    lassign $unit anchor loads
    set stages [expr {int(($target + [clock_offset $name] - [dict get $means $name]) / $step + 0.5)}]
    delay_chain $loads [location_of $anchor] $stages
    incr added $stages
  }
  puts [format "clk %s: %d units, latest %.3f ns, %d level buffers" $corner [dict size $units] $target $added]
}

# The partitions' registers see the clock at their pin plus their own
# latency, max_clock_tree_path of the Liberty view.
proc partition_arrival {corner} {
  set total 0.0
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set total [expr {$total + [pin_clock_arrival $name/clk $corner]}]
  }
  return [expr {$total / 4 + [partition_latency $corner]}]
}

# Whichever of the partitions and the top's registers comes early at the
# slow corner gets a delay line of buf_8 beside the root. The partitions'
# branch is what hangs from the root net under a clk_partitions_ name, and
# the rest of the root net's loads lead to the top's registers. insert_buffer
# appends a number to every name, the root's too.
proc balance_partitions {parasitics} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {clk_root[0-9]*} [$inst getName]]} {
      set root $inst
    }
  }
  set branch {}
  set registers {}
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[string match clk_partitions_* [[$iterm getInst] getName]]} {
      lappend branch $pin
    } else {
      lappend registers $pin
    }
  }

  set difference [expr {[mean_clock_arrival clk slow] - [partition_arrival slow]}]
  set stages [expr {round(abs($difference) / 0.10)}]
  set side [expr {$difference > 0 ? "partitions" : "registers"}]
  set loads [expr {$difference > 0 ? $branch : $registers}]
  puts [format "clk: top registers %.3f ns after the partitions at the slow corner, %d delay stages for the %s" \
    $difference $stages $side]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [location_of $root] \
      -buffer_name clk_${side}_delay -net_name clk_${side}_delay_net
  }

  estimate_parasitics $parasitics
  foreach corner {slow fast} {
    puts [format "clk %s: top registers %.3f ns, partitions %.3f ns (pin and own latency)" $corner \
      [mean_clock_arrival clk $corner] [partition_arrival $corner]]
  }
}

# Setup repair strings chains of up to 26 unit buffers, one load each and
# all at one spot, into the gain's multipliers, and then reports the paths
# through them as the ones that it could not repair (2.6 ns on one path
# after the tree). Every rebuffer cell within 5 um of the rebuffer cell that
# drives it or that it drives is removed, and a second pass may only
# resize. Repeaters along a long wire stand farther apart and stay.
# remove_buffers with no names would strip every buffer, the clock tree too,
# so it runs only with a list.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend neighbours [$driver getInst]
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend neighbours [$load getInst]
      }
    }
    lassign [$inst getLocation] x y
    foreach other $neighbours {
      lassign [$other getLocation] other_x other_y
      if {[string match rebuffer* [$other getName]] && abs($other_x - $x) + abs($other_y - $y) <= $reach} {
        lappend names [$inst getName]
        break
      }
    }
  }
  puts "rebuffer chains: [llength $names] buffers removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# Detailed routing, then rounds of diodes while check_antennas finds a net.
# Each round costs another pass of the router.
proc route_with_antennas {stage} {
  global reports
  set route_args [list -output_drc $reports/${stage}_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
}

# End of an incremental global route, done again in full where it leaves
# overflow. The incremental router moves only the changed nets. With the
# spare clusters in place it left one track too few on 20 edges across
# the spine (y = 2,326 to 2,340 um) after the clock levelling, where the
# first global route of the same database had none; 1.0's antenna trial
# found the same of its incremental route. A full route that still
# overflows stops the stage.
proc end_incremental_route {report} {
  file delete $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {[file exists $report]} {
    set source [open $report]
    set edges [llength [regexp -all -inline {violation type} [read $source]]]
    close $source
    if {$edges > 0} {
      puts "incremental global route: $edges congested edges, routing again in full"
      global_route -congestion_iterations 50 -congestion_report_file [file rootname $report]_full.rpt -verbose
    }
  }
}
