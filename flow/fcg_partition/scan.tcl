# Scan flops in place of every flop, before the power grid

source [file dirname [info script]]/setup.tcl
open_stage 2_1_outline.odb

# Chains are stitched after placement, through the RTL's own scan ports
foreach port {scan_en test_mode scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  if {[get_ports -quiet $port] eq ""} {
    error "scan port $port is missing"
  }
}
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace

# Flops left without scan
set plain 0
set scan 0
foreach register [all_registers -edge_triggered -cells] {
  set cell [get_lib_cells -of_objects $register]
  if {[get_property $cell is_memory]} {
    continue
  }
  if {[llength [get_lib_pins -quiet [get_full_name $cell]/SCE]] > 0} {
    incr scan
  } else {
    incr plain
    puts "not a scan flop: [get_full_name $register]"
  }
}
puts "scan flops: $scan, others: $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $build/2_2_scan.odb
