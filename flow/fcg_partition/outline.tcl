# Outline, rows, tracks and SRAM placement

source [file dirname [info script]]/setup.tcl
open_stage 1_synth.odb
set block [ord::get_db_block]

puts "netlist: [llength [$block getInsts]] instances from synthesis"

# Synthesis buffers and ties
# Tie cells are spread before the buffers go, because one tie can drive several buffers.
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi] -filter "direction == output"]
remove_buffers

# Synthesized size
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized: %d standard cells, %.0f um2; SRAMs %.0f um2" $cell_count $cell_area $macro_area]

# Cell area of each band. A flop counts at the size of its scan twin, which
# the scan stage puts in its place.
set band_area {filter 0.0 control 0.0 correlator 0.0}
dict for {inst band} [cell_bands] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {band area} $band_area {
  puts [format "band %-10s %8.0f um2" $band $area]
  if {$area == 0.0} {
    error "no cells found for the $band band"
  }
}

# SRAM stack, north to south, with each macro's pin edge
set stack {
  u_fs_ram      R0 south
  u_ss_ram      MX north
  u_factor_ram1 R0 south
  u_factor_ram0 MX north
}
set macros {}
foreach {name orientation pin_edge} $stack {
  set found {}
  foreach inst [macro_instances] {
    if {[regexp "(^|/)$name\(/|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM instance for $name, found [llength $found]"
  }
  dict set macros $name [lindex $found 0]
}
if {[llength [macro_instances]] != [dict size $macros]} {
  error "[llength [macro_instances]] SRAMs in the netlist, [dict size $macros] in the stack"
}

# Outline
# The west column carries the pins and the traffic between the bands. Every
# SRAM keeps the halo on each side, and more on its pin edge where its
# pins fan out into the band. Utilization counts cells and SRAMs over the
# core, as the sign-off figure does; the halos are room that the width and
# the stack must hold.
set target_utilization 0.56
set column_width 140.0
set halo 20.0
set pin_halo 30.0

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set widest 0.0
set stack_height 0.0
dict for {name inst} $macros {
  set widest [expr {max($widest, [microns [[$inst getMaster] getWidth]])}]
  set stack_height [expr {$stack_height + [microns [[$inst getMaster] getHeight]] + $halo + $pin_halo}]
}

# Rounds to a grid, with a tolerance for the microns' binary fractions
proc to_grid {value pitch rounding} {
  return [expr {$pitch * ($rounding eq "up" ? ceil($value / $pitch - 1e-6) : floor($value / $pitch + 1e-6))}]
}

set width [to_grid [expr {$column_width + $halo + $widest + $halo}] $site_width up]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height [to_grid [expr {$core_area / $width}] $row_height up]
set band_height [expr {$height - $stack_height}]
if {$band_height < 30 * $row_height} {
  error [format "the SRAM stack leaves %.1f um for the three bands" $band_height]
}

# The die keeps a site on the east and west and a row on the north and
# south around the core, so that the rails and the strap ends, which
# overhang the core edge by half a rail, stay inside it. The floorplan
# snaps the core to whole sites and rows from the die's origin.
set margin_x $site_width
set margin_y $row_height
set core_x [expr {$margin_x + $width}]
set core_y [expr {$margin_y + $height}]
initialize_floorplan -die_area "0 0 [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]" \
  -core_area "$margin_x $margin_y $core_x $core_y" -site CoreSite
puts [format "core: %.2f x %.2f um, %.0f um2, aspect %.3f, utilization %.1f%%; die %.2f x %.2f um" \
  $width $height [expr {$width * $height}] [expr {$height / $width}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# Bands
# Each band gets a share of the free area by its cells' area, so that all
# three fill to the same density. The filter band also has the corner west of
# the narrower u_fs_ram, and the correlator band the column beside
# u_factor_ram0. The column beside u_ss_ram and u_factor_ram1 is kept free of
# cells for the routes between the bands, so it counts for none.
proc corner_area {inst} {
  global width halo pin_halo
  set master [$inst getMaster]
  return [expr {($width - 2 * $halo - [microns [$master getWidth]]) \
    * ($halo + [microns [$master getHeight]] + $pin_halo)}]
}
set filter_corner [corner_area [dict get $macros u_fs_ram]]
set correlator_corner [corner_area [dict get $macros u_factor_ram0]]
set band_cells [tcl::mathop::+ {*}[dict values $band_area]]
set band_density [expr {$band_cells / ($band_height * $width + $filter_corner + $correlator_corner)}]
set correlator_height [expr {([dict get $band_area correlator] / $band_density - $correlator_corner) / $width}]
set control_height [expr {[dict get $band_area control] / $band_density / $width}]

# SRAM positions
# Strips are east-justified. The stack is built up from the south edge,
# each macro rounded up to the row grid, and u_fs_ram is set against the
# north edge, so that the filter band takes the rounding.
proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}
set factor0_y [to_grid $halo $row_height up]
set factor1_y [to_grid [expr {$factor0_y + [macro_height [dict get $macros u_factor_ram0]] \
  + 2 * $pin_halo + $correlator_height}] $row_height up]
set ss_y [to_grid [expr {$factor1_y + [macro_height [dict get $macros u_factor_ram1]] \
  + 2 * $halo + $control_height}] $row_height up]
set fs_y [to_grid [expr {$height - $halo - [macro_height [dict get $macros u_fs_ram]]}] $row_height down]
set rows_y [dict create u_fs_ram $fs_y u_ss_ram $ss_y u_factor_ram1 $factor1_y u_factor_ram0 $factor0_y]

set placed {}
foreach {name orientation pin_edge} $stack {
  set inst [dict get $macros $name]
  set macro_width [microns [[$inst getMaster] getWidth]]
  set x [expr {$margin_x + [to_grid [expr {$width - $halo - $macro_width}] $site_width down]}]
  set y [expr {$margin_y + [dict get $rows_y $name]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  dict set placed $name [list $x $y [expr {$x + $macro_width}] [expr {$y + [macro_height $inst]}] $pin_edge]
}

# Halos
# Rows are cut at the plain halo; a hard blockage widens it on the pin edge.
cut_rows -halo_width_x $halo -halo_width_y $halo
dict for {name box} $placed {
  lassign $box x1 y1 x2 y2 pin_edge
  set south [expr {$pin_edge eq "south" ? $pin_halo : $halo}]
  set north [expr {$pin_edge eq "north" ? $pin_halo : $halo}]
  create_blockage -region [list [expr {$x1 - $halo}] [expr {max($margin_y, $y1 - $south)}] \
    [expr {min($core_x, $x2 + $halo)}] [expr {min($core_y, $y2 + $north)}]]
  puts [format "%-14s %s at (%.2f, %.2f)" $name [[dict get $macros $name] getOrient] $x1 $y1]
}

# Band heights between the halos
set fs [dict get $placed u_fs_ram]
set ss [dict get $placed u_ss_ram]
set f1 [dict get $placed u_factor_ram1]
set f0 [dict get $placed u_factor_ram0]
puts [format "bands at %.1f%% of their free area: filter %.1f um, control %.1f um, correlator %.1f um" \
  [expr {100.0 * $band_density}] \
  [expr {[lindex $fs 1] - [lindex $ss 3] - 2 * $pin_halo}] \
  [expr {[lindex $ss 1] - [lindex $f1 3] - 2 * $halo}] \
  [expr {[lindex $f1 1] - [lindex $f0 3] - 2 * $pin_halo}]]

write_db $build/2_1_outline.odb
