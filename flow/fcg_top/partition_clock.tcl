# Clock arrival at the partition's budget reference register, from its clk pin, per corner

read_db $::env(PARTITION_ODB)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(PARTITION_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Sign-off's corners scale the nominal extraction's capacitance, as in the views.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set source [open $::env(PARTITION_SPEF)]
  set text [read $source]
  close $source
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
    error "$::env(PARTITION_SPEF) has no capacitance unit of 1 PF"
  }
  set scaled $::env(CLOCK_OUT).$corner.spef
  set copy [open $scaled w]
  puts -nonewline $copy $text
  close $copy
  read_spef -corner $corner $scaled
  file delete $scaled
}

# The views' SDC has no driving cell on clk, so the arrivals count from the pin.
# The derates are the partition SDC's.
read_sdc $::env(VIEW_SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# The partition's SDC counts its port budgets from this register's clock pin.
set reference [lindex [at_mean_arrival clk] end]
if {[llength [at_mean_arrival clk]] != 4} {
  error "no reference register for clk"
}
set vertex [lindex [$reference vertices] 0]
set out [open $::env(CLOCK_OUT) w]
puts $out "# Written by flow/fcg_top/partition_clock.tcl: clk pin to the budget reference register, ns"
puts $out "reference [get_full_name $reference]"
foreach side {max min} {
  foreach corner {slow fast} {
    set found ""
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name scene edge
      if {$name eq "clk" && $edge eq "rise" && $scene eq $corner} {
        set found [sta::time_sta_ui $time]
      }
    }
    if {$found eq ""} {
      error "no $side arrival of clk at [get_full_name $reference] at $corner"
    }
    puts $out [format "%s %s %.4f" $side $corner $found]
  }
}
close $out
