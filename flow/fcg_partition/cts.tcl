# Clock tree from the clk pin on the west edge

source [file dirname [info script]]/setup.tcl
open_stage 3_place.odb

# Liberty limits every pin to a fanout of 8, clock nets too, so a leaf
# cluster holds 8 sinks at most and the trunk is buffered every 100 um.
# The tree goes without dummy loads, for which the builder finds no
# physical cell on this kit (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -root_buf sg13g2_buf_8 -repair_clock_nets -dont_use_dummy_load

detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
