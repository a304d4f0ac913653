# CI gate on the globally placed partition: constraints, macros and supplies

source [file dirname [info script]]/setup.tcl
set sdc_messages [open_stage 3_1_place_gp.odb]
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing or do not read cleanly
foreach line [split $sdc_messages \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and other holes in the constraints
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  lappend failures "check_setup: [lindex [split $setup_messages \n] 0]"
}

# The scan flops' SCD and SCE pins stay unconnected until the chains are
# stitched, so those alone are let through.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_messages [utl::redirectStringEnd]
set unstitched 0
foreach line [split $endpoint_messages \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning: There are *" $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [string map {[ \[ ] \]} $pin]]]
  if {[regexp {/(SCD|SCE)$} $pin] && $net in {"" NULL}} {
    incr unstitched
  } else {
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "unstitched scan inputs: $unstitched"

# Macros: placed and fixed, inside the core, on the row and site grid,
# clear of each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros [macro_instances]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 \
      || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    lappend failures "macro $name is off the row and site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each grid whole down to the
# macros' pins. Standard cells are not legal yet, so the rails are judged
# without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] CI gate failures"
}
puts "CI gate passed: constraints, [llength $macros] macros, supplies"
