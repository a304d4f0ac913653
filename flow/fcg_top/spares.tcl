# Top spare cells for metal-only fixes, beside the spine's control units
# Sourced by the placement after the chains are stitched.

source [file dirname [info script]]/../spare_cells.tcl

# Four clusters of two gates of each type beside each of the sequencer,
# the merge, the gain and the ring node, about 2% of the top's cells
set top_mix {}
foreach master $spare::types {
  dict set top_mix $master 2
}
set spare_pitch [ord::microns_to_dbu 35.0]
set reach_x [ord::microns_to_dbu 15.0]
set reach_y [ord::microns_to_dbu 10.0]

# Keep-outs: the partitions with their halos. Every cluster joins them once
# placed, so that no two overlap.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 5.0]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

foreach unit {u_sequencer u_merge u_gain u_ring_node} {
  lassign [spare::centre "^$unit\\."] unit_x unit_y count
  puts [format "%s: %d cells, centre at %.1f %.1f um" $unit $count \
    [ord::dbu_to_microns $unit_x] [ord::dbu_to_microns $unit_y]]
  set index 0
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    lassign [spare::nearest_free [expr {$unit_x + $dx * $spare_pitch / 2}] [expr {$unit_y + $dy * $spare_pitch / 2}] \
      $keepouts $reach_x $reach_y] x y
    if {$x eq ""} {
      error "no room for spare cells near $unit"
    }
    spare::cluster spare_[string range $unit 2 end]$index $x $y $top_mix
    lappend keepouts [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
    incr index
  }
}
spare::finish
