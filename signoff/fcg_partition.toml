include = [
  "signoff/fcg_partition.limits.toml",
  "signoff/fcg_partition.feeds.toml",
  "signoff/fcg_partition.common.toml",
]
design = "designs/fcg_partition.json"

[vars]
build = "build/fcg_partition"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
