# Partition ports timed by their budget, for the repairs ahead of detailed routing

# The partition's SDC promises each output from 40% of the period after its
# reference register's clock (setup) and not before that clock (hold), and
# takes each input up to 60% of the period after it and not before it. For
# repair, the timing view's arcs at every partition port are replaced by
# those promises, so that the top side meets its own share on its own, as
# flat timing checks it. The view's own arcs are never looser, because the
# partition's sign-off holds it to the same budget. The reference arrivals
# carry the partition's derates already, and the top's SDC derates the
# assigned arcs once more, so their values are divided by its factors.
# As in flat timing, setup is judged at the slow corner and hold at the fast
# one, and the view's arcs stand at the other. rst_n keeps the view's
# recovery and removal arcs, and the strap, scan enable and test mode are
# constants in operation.
proc time_partitions_by_budget {clock_file} {
  set file [open $clock_file]
  set reference {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(max|min) (slow|fast) ([0-9.]+)$} $line -> side corner value]} {
      dict set reference $side $corner $value
    }
  }
  close $file
  foreach side {max min} {
    foreach corner {slow fast} {
      if {![dict exists $reference $side $corner]} {
        error "$clock_file gives no $side arrival at $corner"
      }
    }
  }

  set period [get_property [get_clocks clk] period]
  set top_share [expr {0.6 * $period}]
  set late_derate 1.05
  set early_derate 0.95
  set counts {output 0 input 0}
  set unchecked {}
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    set clock_pin [get_pins $partition/clk]
    foreach pin [get_pins $partition/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk rst_n scan_en test_mode VDD VSS} || [string match inst_id* $port]} {
        continue
      }
      set direction [get_property $pin direction]
      set late [dict get $reference max slow]
      set early [dict get $reference min fast]
      if {$direction eq "output"} {
        set_assigned_delay -cell -corner slow -max -from $clock_pin -to $pin \
          [expr {($late + $period - $top_share) / $late_derate}]
        set_assigned_delay -cell -corner fast -min -from $clock_pin -to $pin [expr {$early / $early_derate}]
        set probe $pin
        set probe_clock $clock_pin
      } elseif {[catch {
        set_assigned_check -setup -clock rise -corner slow -from $clock_pin -to $pin [expr {$period - $late - $top_share}]
        set_assigned_check -hold -clock rise -corner fast -from $clock_pin -to $pin $early
      }]} {
        lappend unchecked [get_full_name $pin]
      }
      dict incr counts $direction
    }
  }
  puts "partition ports timed by budget: [dict get $counts output] outputs, [dict get $counts input] inputs"

  # The derates are the SDC's, so one output's arrivals are checked against the budget.
  set setup [expr {[get_property $probe arrival_max_rise] - [get_property $probe_clock arrival_max_rise]}]
  set hold [expr {[get_property $probe arrival_min_rise] - [get_property $probe_clock arrival_min_rise]}]
  if {abs($setup - ($late + $period - $top_share)) > 0.002 || abs($hold - $early) > 0.002} {
    error [format "%s: clock to output %.3f ns late and %.3f ns early, not the budget's %.3f and %.3f" \
      [get_full_name $probe] $setup $hold [expr {$late + $period - $top_share}] $early]
  }
  if {[llength $unchecked]} {
    error "inputs without a check arc in the timing view: [lsort $unchecked]"
  }
}
