# Session set-up shared by the partition stages

set_thread_count $::env(PARTITION_THREADS)
set build $::env(PARTITION_BUILD)
set sdc_file $::env(PARTITION_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Liberty voltage of each corner, as in the kit's file names
set corner_voltage {slow 1p08V fast 1p32V}

# Reads a stage's database with its Liberty views, wire parasitics, routing
# layers and the constraints. The macros' views are found from the block
# masters in the database. Returns what reading the SDC printed.
proc open_stage {database} {
  global build platform corner_voltage sdc_file
  read_db $build/$database

  set views sg13g2_stdcell
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend views [$master getName]
      }
    }
  }
  # The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a
  # library whose unit is the pF, which no net meets and which stops
  # repair_design (RSZ-0169). The value is meant in farads, and sign-off
  # holds the pins to 64 fF, so the stages read a copy with 0.064 pF.
  file mkdir $build/lib
  define_corners {*}[dict keys $corner_voltage]
  dict for {corner voltage} $corner_voltage {
    foreach view $views {
      set files [glob -nocomplain $platform/lib/${view}_${corner}_${voltage}_*.lib]
      if {[llength $files] != 1} {
        error "expected one $corner Liberty file for $view, found [llength $files]"
      }
      set file [lindex $files 0]
      if {$view ne "sg13g2_stdcell"} {
        set source [open $file]
        set text [read $source]
        close $source
        set file $build/lib/[file tail $file]
        set copy [open $file.[pid] w]
        if {[regsub -all -line {^(\s*max_capacitance\s*:\s*)"6.4e-14"(\s*;\s*)$} $text {\1"0.064"\2} text] == 0} {
          error "$file has no A_DOUT max_capacitance of 6.4e-14"
        }
        puts -nonewline $copy $text
        close $copy
        file rename -force $file.[pid] $file
      }
      read_liberty -corner $corner $file
    }
  }

  source $platform/setRC.tcl

  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }

  utl::teeStringBegin
  read_sdc $sdc_file
  return [utl::teeStringEnd]
}

# Partitions route signals up to Metal5, with Metal1 for pin access only
proc set_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.3
}

# Instances of block masters, that is the SRAMs
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Bands of the floorplan, north to south, with the units that each holds
set band_units {
  filter {fcg_noise fcg_filter fcg_interp}
  control {fcg_part_ctrl fcg_part_cfg fcg_part_out}
  correlator {fcg_xbuf fcg_lane}
}

# Each SRAM belongs to the band that its pin edge faces
set sram_bands {
  u_fs_ram filter
  u_ss_ram filter
  u_factor_ram1 correlator
  u_factor_ram0 correlator
}

# Band of every instance. Cells of a unit take its band and an SRAM the band
# of its pin edge. The rest (glue at the top level, SRAM wrappers, clock
# gates and ties) take the band where most of their neighbours are, found in
# rounds outward from the units. Nets from a port, such as test_mode to the
# clock gates, reach every band and cast no vote, nor do nets of more than
# 64 pins.
proc cell_bands {} {
  global build band_units sram_bands
  set block [ord::get_db_block]

  set unit_of_instance {}
  set netlist [open $build/1_synth.v]
  set module ""
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
      continue
    }
    if {$module eq "fcg_partition" && [regexp {^\s+\\?(fcg_[a-z0-9_]+)\S*\s+\\?(\S+)\s+\($} $line -> unit instance]} {
      dict set unit_of_instance $instance $unit
    }
  }
  close $netlist

  set bands {}
  foreach inst [$block getInsts] {
    set top [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {[[$inst getMaster] isBlock]} {
      dict set bands $inst [dict get $sram_bands $top]
    } elseif {[dict exists $unit_of_instance $top]} {
      set unit [dict get $unit_of_instance $top]
      dict for {band units} $band_units {
        if {$unit in $units} {
          dict set bands $inst $band
        }
      }
    }
  }

  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {[dict exists $bands $inst]} {
        continue
      }
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64
            || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach other [$net getITerms] {
          if {[dict exists $bands [$other getInst]]} {
            dict incr votes [dict get $bands [$other getInst]]
          }
        }
      }
      if {[dict size $votes] > 0} {
        dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set bands [dict merge $bands $found]
  }

  foreach inst [$block getInsts] {
    if {![dict exists $bands $inst]} {
      dict set bands $inst control
    }
  }
  return $bands
}

# Extracted parasitics of a routed database, one SPEF per corner. The kit's
# extraction rules are nominal, and the sign-off corners take their
# capacitance times 1.12 at slow and 0.88 at fast, so each corner's copy
# carries that factor in its capacitance unit.
proc read_routed_parasitics {spef} {
  foreach {scene factor} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set text [read $source]
    close $source
    set scaled [file rootname $spef]_$scene.spef
    set copy [open $scaled w]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
      error "$spef has no capacitance unit of 1 PF"
    }
    puts -nonewline $copy $text
    close $copy
    read_spef -corner $scene $scaled
  }
}

# From the stitched chains on, the stages read the constraints with scan_en
# and test_mode free, so that electrical and hold repair see the scan nets
# and the shift paths. Setup is judged in operation, with both at 0, since
# the shift runs at 50 ns and neither port switches at speed.
proc in_operation {script} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  uplevel 1 $script
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc repair_setup {margin} {
  in_operation [list repair_timing -setup -setup_margin $margin]
}

# Slack at the corner that binds each check, in operation, and the hold
# slack of the shift paths. The timer's own calls work in seconds, so they
# are scaled to ns.
proc slack_line {check scene side} {
  set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  puts [format "%s: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns" $check $slack \
    [expr {min(0.0, $slack)}] [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]]
}

proc report_slack {} {
  in_operation {
    slack_line "setup at slow" slow max
    slack_line "hold at fast" fast min
  }
  slack_line "hold at fast with scan free" fast min
}

# Worst setup paths at the slow corner by start and end register, with their
# depth in logic cells and in buffers or inverters, then the worst path of
# each check in full
proc report_worst_paths {} {
  in_operation {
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
  }
  report_checks -path_delay min -scenes fast -digits 3
}

# Insertion delay and skew of the clock tree at both corners
proc report_clock_tree {} {
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -include_internal_latency -digits 3
    puts [format "mean clock arrival at the registers, %s: %.3f ns" $scene [mean_clock_arrival clk $scene]]
  }
  report_clock_skew -setup -scenes slow -digits 3
  report_clock_skew -hold -scenes fast -digits 3
}
