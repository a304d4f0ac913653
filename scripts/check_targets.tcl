# Floorplan, IR-drop and clock targets that signoff does not judge, from both levels' databases and signoff reports.
# Usage: PARTITION_START_ODB=... PARTITION_ODB=... TOP_ODB=... PARTITION_REPORT=... TOP_REPORT=... \
#          openroad -no_init -no_splash -exit scripts/check_targets.tcl

set utilization_target 56.0
set utilization_tolerance 1.0
set aspect_low 1.2
set aspect_high 1.8
set channel_limit 40.0
set ir_drop_limit 3.0
set clock_figures {clock_latency_ns clock_skew_ns port_skew_ns}

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc judge {ok message} {
  if {$ok} {
    pass $message
  } else {
    fail $message
  }
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  return $::env($variable)
}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc master_area {block inst} {
  set master [$inst getMaster]
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Partition outline
proc check_partition {} {
  global utilization_target utilization_tolerance aspect_low aspect_high

  set start [open_block [input_file PARTITION_START_ODB]]
  set block [open_block [input_file PARTITION_ODB]]
  puts "partition: [input_file PARTITION_ODB], start [input_file PARTITION_START_ODB]"

  set core [$block getCoreArea]
  set start_core [$start getCoreArea]
  judge [expr {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin] &&
               [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]}] \
    "the start and the layout have one core"

  # Utilization at the start: cells and SRAMs from synthesis over the core
  set used 0.0
  foreach inst [$start getInsts] {
    set used [expr {$used + [master_area $start $inst]}]
  }
  set width [um $block [$core dx]]
  set height [um $block [$core dy]]
  set utilization [expr {100.0 * $used / ($width * $height)}]
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%% (%.0f%% within %.0f point)" $utilization $utilization_target $utilization_tolerance]

  set aspect [expr {$height / $width}]
  judge [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "core %.2f x %.2f um, aspect %.3f (%.1f to %.1f)" $width $height $aspect $aspect_low $aspect_high]

  # Outline shape
  set die [$block getDieArea]
  judge [[$block getDieAreaPolygon] isRect] \
    [format "die outline is a rectangle, %.2f x %.2f um" [um $block [$die dx]] [um $block [$die dy]]]
  judge [expr {[$die xMin] <= [$core xMin] && [$die yMin] <= [$core yMin] &&
               [$die xMax] >= [$core xMax] && [$die yMax] >= [$core yMax]}] "core lies inside the die"
}

# Channels between the partitions of each column
proc check_top {} {
  global channel_limit

  set block [open_block [input_file TOP_ODB]]
  puts "top: [input_file TOP_ODB]"
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fcg_partition"} {
      error "$name is not an instance of fcg_partition"
    }
    if {![$inst isPlaced]} {
      error "$name is not placed"
    }
    set box($name) [$inst getBBox]
  }
  foreach {column north south} {east u_part0 u_part1 west u_part3 u_part2} {
    set overlap [expr {min([$box($north) xMax], [$box($south) xMax]) - max([$box($north) xMin], [$box($south) xMin])}]
    set channel [um $block [expr {[$box($north) yMin] - [$box($south) yMax]}]]
    set message [format "%s column: %.2f um between %s and %s (at most %.0f um)" $column $channel $south $north $channel_limit]
    judge [expr {$overlap > 0 && $channel > 0.0 && $channel <= $channel_limit}] $message
  }
}

# Signoff figures
proc read_report {variable name} {
  set path [input_file $variable]
  if {![file exists $path]} {
    puts "$name report: none at $path"
    return {}
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  # A run is named after its configuration (fcg_partition_eco for the ECO);
  # its top module says which level it judged.
  if {![dict exists $report top] || [dict get $report top] ne $name || ![dict exists $report figures]} {
    error "$path is not a signoff report of $name"
  }
  puts "$name report: $path, run [dict get $report name], verdict [dict get $report verdict]"
  return [dict get $report figures]
}

proc figure {figures name} {
  if {[dict exists $figures $name]} {
    return [dict get $figures $name]
  }
  return ""
}

proc check_reports {} {
  global ir_drop_limit clock_figures
  package require json

  set partition [read_report PARTITION_REPORT fcg_partition]
  set top [read_report TOP_REPORT fcg_top]

  # The two levels' drops add on each rail
  set partition_drop [figure $partition ir_drop_pct]
  set top_drop [figure $top ir_drop_pct]
  if {$partition_drop eq "" || $top_drop eq ""} {
    set missing {}
    foreach {name value} [list fcg_partition $partition_drop fcg_top $top_drop] {
      if {$value eq ""} {
        lappend missing $name
      }
    }
    fail "IR drop not measured ([join $missing { and }] without ir_drop_pct)"
  } else {
    set total [expr {$partition_drop + $top_drop}]
    judge [expr {$total <= $ir_drop_limit}] \
      [format "IR drop %.2f%% + %.2f%% = %.2f%% (at most %.1f%%)" $partition_drop $top_drop $total $ir_drop_limit]
  }

  foreach {name figures} [list fcg_partition $partition fcg_top $top] {
    set values {}
    set missing {}
    foreach key $clock_figures {
      set value [figure $figures $key]
      if {$value eq ""} {
        lappend missing $key
      } else {
        lappend values [format "%s %.3f" $key $value]
      }
    }
    if {[llength $missing]} {
      fail "$name clock skew and insertion delay not measured (no [join $missing {, }])"
    } else {
      pass "$name [join $values {, }]"
    }
  }
}

foreach step {check_partition check_top check_reports} {
  if {[catch $step message]} {
    fail "$step could not run: $message"
  }
}

if {$failures} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: all passed"
exit 0
