# Abstract and timing model of the routed partition, one view a session

read_db $::env(PARTITION_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion delay from the clk pin, which the
# top's tree balances against, and no latency ahead of the pin.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fcg_partition_$::env(VIEW) -cell_name fcg_partition $::env(VIEW_OUT)
