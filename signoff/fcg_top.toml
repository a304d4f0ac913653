include = [
  "signoff/fcg_top.limits.toml",
  "signoff/fcg_top.feeds.toml",
  "signoff/fcg_top.common.toml",
]
design = "designs/fcg_top.json"
patience = 2

# Build folders. CI, which routes nothing, points views at the placed
# partition's views.
[vars]
build = "build/fcg_top"
partition = "build/fcg_partition"
views = "build/fcg_partition"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Hardened partition
[[macro]]
name = "fcg_partition"
lef = "$views/fcg_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$views/fcg_partition_slow.lib", typical = "$views/fcg_partition_typ.lib", fast = "$views/fcg_partition_fast.lib" }

# Two lanes
# signoff's bench runs the design as it stands, with one lane, so a fault
# inside a LANES = 2 branch shows only in make lanes2, which builds both
# benches on a copy of the RTL with two lanes.
[[fault]]
patch = "tests/faults/filter_lanes2_product.patch"
command = "make lanes2 LANES_OUT=build/lanes2_fault"
says = "LANES2 FAIL"
