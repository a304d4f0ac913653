# Abstract and timing model of the placed partition, one view a session

read_db $::env(PARTITION_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# The placed partition has no clock tree yet, so its model carries no insertion
# delay. A top balanced against these views must be balanced again once the
# partition's routed views exist.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fcg_partition_$::env(VIEW) -cell_name fcg_partition $::env(VIEW_OUT)
