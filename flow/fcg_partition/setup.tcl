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
  # The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which
  # no net meets and which stops repair_design (RSZ-0169). The stages read a
  # copy of those views without it.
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
        puts -nonewline $copy [regsub -all -line {^\s*max_capacitance\s*:\s*"6.4e-14"\s*;\s*$} $text ""]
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
