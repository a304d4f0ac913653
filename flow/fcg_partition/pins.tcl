# Partition pins on the west edge, clustered at mid-height

source [file dirname [info script]]/setup.tcl
open_stage 2_3_pdn.odb
set block [ord::get_db_block]
set height [microns [[$block getDieArea] yMax]]

# Interfaces, north to south, with the clock and reset in the middle
set interfaces {
  configuration {cfg_*}
  update {upd_*}
  clock {clk rst_n inst_id*}
  output {out_*}
  scan {scan_* test_mode}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set groups {}
foreach {interface patterns} $interfaces {
  set members {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend members $port
      }
    }
  }
  dict set groups $interface [lsort -dictionary $members]
}
set grouped [concat {*}[dict values $groups]]
foreach port $ports {
  if {$port ni $grouped} {
    error "port $port belongs to no interface"
  }
}

# Slots
# A slot is two tracks (0.84 um). Pins alternate between Metal3 and Metal5,
# so that each layer has a pin every fourth track. A slot under a Metal5
# strap takes a Metal3 pin instead.
set slot 0.84
set group_gap 4
set pin_length 1.2
set pin_width 0.2
set strap_clearance 0.6

set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      if {[microns [$box xMin]] <= $pin_length} {
        lappend strap_spans [list [expr {[microns [$box yMin]] - $strap_clearance}] \
          [expr {[microns [$box yMax]] + $strap_clearance}]]
      }
    }
  }
}

set slots [expr {[llength $grouped] + $group_gap * ([dict size $groups] - 1)}]
set y [expr {round(($height + $slots * $slot) / 2.0 / 0.42) * 0.42}]
set cluster_top $y
set index 0
dict for {interface members} $groups {
  foreach port $members {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    foreach span $strap_spans {
      if {$layer eq "Metal5" && $y > [lindex $span 0] && $y < [lindex $span 1]} {
        set layer Metal3
      }
    }
    place_pin -pin_name $port -layer $layer -location [list 0 $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y - $slot}]
    incr index
  }
  set y [expr {$y - $group_gap * $slot}]
}
puts [format "pins: %d on the west edge from y = %.2f to %.2f um" [llength $grouped] $cluster_top [expr {$y + ($group_gap + 1) * $slot}]]

write_db $build/2_floorplan.odb
