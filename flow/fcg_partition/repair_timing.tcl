# Timing repair at both corners, and the placed reports

source [file dirname [info script]]/setup.tcl
open_stage 3_2_place_dp.odb

# The setup margin covers the shift at legalization and leaves a little for
# the clock tree. Hold is repaired again once the tree is built; here it
# mainly meets the SRAM inputs' hold times at the fast corner.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack at the corner that binds each check. The timer's own calls work in
# seconds, so they are scaled to ns.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_slack [expr {1e9 * [sta::worst_slack_scene $slow max]}]
set hold_slack [expr {1e9 * [sta::worst_slack_scene $fast min]}]
puts [format "setup at slow: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns" $setup_slack \
  [expr {min(0.0, $setup_slack)}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "hold at fast: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns" $hold_slack \
  [expr {min(0.0, $hold_slack)}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
report_design_area

# Worst setup paths by start and end register, with their depth in logic
# cells and in buffers or inverters
set seen {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set logic 0
  set buffers 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr buffers
    } else {
      incr logic
    }
  }
  set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  regsub -all {\[[0-9]+\]} $route {[*]} route
  if {[dict exists $seen $route] || [dict size $seen] >= 15} {
    continue
  }
  dict set seen $route 1
  puts [format "%8.3f ns  logic %2d  buffers %2d  %s" [get_property $path slack] $logic $buffers $route]
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -digits 3

write_db $build/3_place.odb
write_def $build/3_place.def
