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
