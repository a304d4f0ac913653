# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the supply pins

source [file dirname [info script]]/setup.tcl
open_stage 2_2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails and Metal5 both run east-west, so the rails drop straight from the
# TopMetal1 straps. The Metal5 straps sit mid-row, clear of the TopVia1 pads
# of those stacks. On or next to a rail they left rails without vias
# (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 13.92 -pitch 30.24 -offset 8.85
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 22.96 -pitch 50.32 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supplies are upright Metal4 bars (VDD! and VDDARRAY! in
# different rows of the array), so Metal5 straps across the whole macro
# reach every bar of both.
set sram_masters {}
foreach inst [macro_instances] {
  lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Each net whole from the rails to the pins; cells are not placed yet
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/2_3_pdn.odb
