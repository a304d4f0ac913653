# Top detailed routing and antenna repair

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb

# Detailed routing
# Four threads, so that every run of the router repeats exactly.
set route_args [list -output_drc $reports/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of diodes costs another pass of the router, so the rounds stop
# once check_antennas is clean.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $build/5_2_route.odb
