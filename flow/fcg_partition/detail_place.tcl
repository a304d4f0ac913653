# Port buffers, electrical repair and legalization

source [file dirname [info script]]/setup.tcl
set ::env(SCAN_FREE) 1
open_stage 3_3_spares.odb

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Output buffers
# buffer_ports puts each output buffer at its pin. Where the register behind
# it sits far inside the band, the register's own clock-to-output would then
# drive the whole wire to the pin, so the buffer moves next to the register,
# at a size that drives the wire instead.
set block [ord::get_db_block]
set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal]} {
        $buffer setLocation {*}[[$source getInst] getLocation]
        $buffer swapMaster $output_buffer
      }
    }
  }
}

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_4_place_dp.odb
