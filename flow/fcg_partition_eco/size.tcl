# Sizing of the rounding cells, where their paths need it

source [file dirname [info script]]/setup.tcl
open_stage 2_eco.odb
set block [ord::get_db_block]
file mkdir $build/reports
read_routed_parasitics $build/2_eco.spef

# The word registers load on acc_last, so the rounding has the whole cycle
# and is expected to pass. Setup below the margin of the flow's repair
# rounds sizes the rounding cells, with every other cell held.
set margin 0.03
in_operation {
  set setup [round_slack max]
}
puts [format "rounding logic: setup slack at slow %.3f ns against a margin of %.3f ns" $setup $margin]

if {$setup < $margin} {
  set before [net_pins]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  set_dont_touch [get_cells *]
  unset_dont_touch [round_cells]
  in_operation {
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  unset_dont_touch [get_cells *]

  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "rounding cells resized: $resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_changes $before 3_size
} else {
  puts "rounding logic meets setup, no sizing"
}

write_db $build/3_size.odb
