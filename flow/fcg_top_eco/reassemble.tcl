# The frozen top's layout read onto the ECO'd partition's abstract

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(ECO_PARTITION_LEF)
read_def $::env(TOP_DEF)

# The four placements keep their places and orientations.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "%s: %s at %s, %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
write_db $::env(ECO_TOP_ODB)
