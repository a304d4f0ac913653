# Scan chains stitched by location, through the RTL's own scan ports

source [file dirname [info script]]/setup.tcl
open_stage 3_1_place_gp.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan port $name is missing"
  }
  return [$bterm getNet]
}

# Scan flops
# A scan flop has scan data (SCD) and enable (SCE). The clock gates have an
# enable of the same name but no scan data, and stay on test_mode.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is already connected"
    }
  }
  lappend flops $inst
}

# Order
# A serpentine over stripes of nine rows, from north to south, splits into
# two chains of equal length at the middle. Both chains start there and run
# outward, so that the scan inputs, which sit near mid-height, have short
# hops and each scan output one long one.
set stripe [expr {9 * [dbu 3.78]}]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set row [expr {([$core yMax] - ([$box yMin] + [$box yMax]) / 2) / $stripe}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$box yMin] $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend order [lindex $entry 3]
}
set middle [expr {([llength $order] + 1) / 2}]
set chains [list [lreverse [lrange $order 0 $middle-1]] [lrange $order $middle end]]

# Stitching
# The RTL ties each scan output low, so its tie cell is replaced by the last
# flop of the chain.
set scan_enable [port_net scan_en]
set order_file [open $build/scan_chains.txt.[pid] w]
foreach chain {0 1} {
  set previous [port_net scan_in\[$chain\]]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$q getNet]
    puts $order_file "$chain $position [string map {\\ ""} [$inst getName]]"
    incr position
  }

  set output [$block findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $output disconnect
  odb::dbNet_destroy $tied
  $output connect $previous
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}
close $order_file
file rename -force $build/scan_chains.txt.[pid] $build/scan_chains.txt

write_db $build/3_2_stitch.odb
