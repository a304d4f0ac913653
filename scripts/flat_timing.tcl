# One flat timing session of fcg_top with the partition netlists in place of the macros, for one mode and corner.
# scripts/flat_timing.py runs it for every mode and corner and judges what it prints.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS]
set report_dir [setting FLAT_REPORTS]
set partitions {u_part0 u_part1 u_part2 u_part3}
set sram_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $report_dir

# Liberty
set platform [setting FLOW_HOME]/platforms/ihp-sg13g2
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
foreach name [dict get $corner_files $corner] {
  read_liberty [readable $platform/lib/$name.lib]
}

# Netlists
# The partition's netlist defines fcg_partition, so the top links it in place of the macro.
read_verilog [readable [setting PARTITION_NETLIST]]
read_verilog [readable [setting TOP_NETLIST]]
link_design fcg_top
foreach partition $partitions {
  set inst [get_cells -quiet $partition]
  if {$inst eq "" || [get_property $inst ref_name] ne "fcg_partition"} {
    error "$partition is not an instance of fcg_partition"
  }
}

# Parasitics
foreach partition $partitions {
  read_spef -path $partition [readable [setting PARTITION_SPEF]]
}
read_spef [readable [setting TOP_SPEF]]

# The top SPEF holds the crossing nets joined with the partition's port nets. A driver with parasitics
# on none or part of its net fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial ""
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    # Before the tree the clock nets are ideal, so their wires are never timed.
    if {$clocks eq "ideal" && [get_ports -quiet $name] ne "" && $name in {clk ring_clk}} {
      incr partial -1
      puts "note: parasitics on part of the ideal clock net $name, which is not timed"
    } else {
      puts "note: parasitics on part of the net of $name"
    }
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    # Ports that drive nothing, such as scan inputs of chains not stitched yet, need no parasitics.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0} {
      incr unannotated
      puts "note: no parasitics on the net of $name"
    }
  }
}
if {$section ne "partial"} {
  error "report_parasitic_annotation gave no count of partially annotated drivers"
}
puts "annotation $mode $corner unannotated $unannotated partial $partial"

# Constraints
# Propagated clocks need a built tree. Before it the tree's latency is unknown, so clocks stay ideal.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}
read_sdc [readable [setting FLAT_SDC]]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Slack
# Setup is judged at the slow corner and hold at the fast one.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set worst [sta::worst_slack_cmd $side]
if {$worst > 1e20} {
  error "no constrained $check path"
}
set worst [sta::time_sta_ui $worst]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [sta::endpoint_violation_count $side]
puts [format "slack %s %s %s worst %.3f tns %.3f failing %d" $mode $corner $check $worst $total $failing]
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 3 \
  > $report_dir/$check.rpt

# Boundary budgets
# The partition SDC gives the top side 60% of the period at every port, from the mean clock arrival at the
# partition's registers (late for setup, early for hold). Clock uncertainty is counted on both sides of
# the split and cancels, so it is removed before the margins are taken.
set_clock_uncertainty 0 [all_clocks]
sta::worst_slack_cmd $side
set period [get_property [get_clocks clk] period]
set top_share [expr {0.6 * $period}]

proc interface_of {port} {
  switch -glob -- $port {
    cfg_* { return cfg }
    upd_* { return update }
    out_* { return output }
    rst_n { return reset }
    scan_* - test_mode { return scan }
    inst_id* { return strap }
    clk { return clock }
  }
  return other
}

proc leaf_pins {pin partition} {
  set inside {}
  set pins [sta::Pin_connected_pin_iterator $pin]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [string match "$partition/*" [get_full_name $other]]} {
      lappend inside $other
    }
  }
  $pins finish
  return $inside
}

# Mean clock arrival of the rising edge at the partition's own registers, SRAMs and clock gates aside.
# Ideal clocks arrive at 0, as in the partition's own SDC before its tree.
proc mean_arrival {partition side} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  if {![info exists ::latencies]} {
    set ::latencies [::clock_arrival::latencies $::sram_cells]
  }
  set sum 0.0
  set count 0
  dict for {clock pins} $::latencies {
    if {$clock ne "clk"} {
      continue
    }
    foreach pin [dict keys $pins] {
      if {![string match "$partition/*" [get_full_name $pin]]} {
        continue
      }
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        lassign $key name scene edge
        if {$name eq "clk" && $edge eq "rise"} {
          set sum [expr {$sum + [sta::time_sta_ui $time]}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no clocked register found in $partition"
  }
  return [expr {$sum / $count}]
}

# Arrival or required time at a leaf pin over both edges, the one that binds (latest arrival and earliest
# required for setup, the reverse for hold), or "" where the pin is untimed. Hold slack is arrival less
# required, setup slack the reverse.
proc timing {pin what side} {
  set found ""
  set latest [expr {($what eq "arrival") == ($side eq "max")}]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set value $arrival
    if {$what eq "required"} {
      set slack [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
    if {$found eq "" || ($latest ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

foreach partition $partitions {
  set reference [mean_arrival $partition $side]
  if {$clocks eq "propagated"} {
    puts [format "note: %s mean clock arrival %.3f ns (%s)" $partition $reference $side]
  }
  set margins {}
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    set interface [interface_of [regsub {\[.*} $port ""]]
    if {$interface eq "clock"} {
      continue
    }
    set direction [get_property $pin direction]
    set margin ""
    foreach leaf [leaf_pins $pin $partition] {
      set value ""
      if {$direction eq "input" && [$leaf is_load]} {
        set arrival [timing $leaf arrival $side]
        if {$arrival ne ""} {
          set value [expr {$side eq "max" ? $reference + $top_share - $arrival : $arrival - $reference}]
        }
      } elseif {$direction eq "output" && [$leaf is_driver]} {
        set required [timing $leaf required $side]
        if {$required ne ""} {
          set value [expr {$side eq "max" ? $required - ($reference + $period - $top_share) : $reference - $required}]
        }
      }
      if {$value eq ""} {
        continue
      }
      if {$margin eq "" || $value < $margin} {
        set margin $value
      }
    }
    dict lappend margins "$interface $direction" [list $margin [get_full_name $pin]]
  }
  dict for {key entries} $margins {
    lassign $key interface direction
    set timed [lsearch -all -inline -not -index 0 $entries ""]
    if {[llength $timed] == 0} {
      puts "budget $mode $corner $check $partition $interface $direction untimed 0 [llength $entries]"
      continue
    }
    lassign [lindex [lsort -real -index 0 $timed] 0] margin pin
    puts [format "budget %s %s %s %s %s %s margin %.3f %d %d %s" $mode $corner $check $partition $interface \
      $direction $margin [llength $timed] [llength $entries] $pin]
  }
}

puts "session $mode $corner done"
