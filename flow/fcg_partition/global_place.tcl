# Global placement

source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan.odb

# Timing-driven mode stays off on IHP with scan flops. Timing is repaired
# after legalization instead.
global_placement -density 0.65 -routability_driven

write_db $build/3_1_place_gp.odb
