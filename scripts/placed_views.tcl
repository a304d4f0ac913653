# Netlist and placement-estimated SPEF of a placed database, to run flat timing before routing.
# Usage: PLACED_ODB=build/fcg_top/3_place.odb VIEW_OUT=build/checks/placed/fcg_top \
#          openroad -no_init -no_splash -exit scripts/placed_views.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]

read_db $::env(PLACED_ODB)

# Liberty of the kit's cells and SRAMs, and of the partition where the top holds it
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_files]
dict for {corner names} $corner_files {
  foreach name $names {
    read_liberty -corner $corner $platform/lib/$name.lib
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/fcg_partition_$corner.lib
  }
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
puts "wrote $out.v and [glob $out*.spef]"
