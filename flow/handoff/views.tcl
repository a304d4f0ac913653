# Hand-off views of a routed level, one view a session

read_db $::env(HANDOFF_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}
if {$::env(VIEW) eq "verilog"} {
  write_verilog $::env(VIEW_OUT)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
# The tree is built, so the SDC's port delays count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Constraints with every value resolved
# The port delays count from the register nearest the tree's mean arrival,
# which the SDC finds on the routed database, so the written SDC names that
# register's clock pin and needs none of the sign-off's helpers.
if {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEW_OUT)
  exit
}

# Timing model of the whole level, with the tree's insertion delay from
# the clock pins and no latency ahead of them
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEW_OUT)
