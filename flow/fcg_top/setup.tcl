# Session set-up shared by the top stages after placement

set_thread_count 4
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
