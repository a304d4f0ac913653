# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels
# Rails exist only where rows are left, so only the top's own cells get them.
# TopMetal2 runs over the whole die and is the block's supply pin layer.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 45.0 -offset 10.0

# The TopMetal2 straps come in VDD and VSS pairs 12 um apart, and one pair is
# centred on the channels. Otherwise the short TopMetal1 straps there can miss
# one of the nets.
set strap_width 5.0
set strap_pitch 50.0
set pair_gap 7.0
set channel_middle [expr {($south_y + $part_height + $north_y) / 2.0}]
set vdd_strap [expr {$channel_middle - ($strap_width + $pair_gap) / 2.0}]
set strap_offset [expr {fmod($vdd_strap - $margin_y, $strap_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -spacing $pair_gap -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins and meet our TopMetal2 here.
define_pdn_grid -name partitions -macro -cells fcg_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
