# The top reassembled with the ECO'd partition. The partition's abstract and
# the top's database are unchanged, so the top keeps every cell and wire, and
# only its GDS and the partition's views, layout and RTL are new. It is run
# from the patched copy of the project (eco/eco.mk).
include = [
  "signoff/fcg_top.limits.toml",
  "signoff/fcg_top.feeds.toml",
  "signoff/fcg_top.common.toml",
]
name = "fcg_top_eco"
design = "designs/fcg_top.json"
patience = 2

[vars]
build = "../../fcg_top"
eco = "../../fcg_top_eco"
partition = "../../fcg_partition_eco"

[files]
synth = "$build/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$build/final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the partition's abstract is unchanged, so the top is reassembled from its frozen database with the ECO'd partition's views and layout"

# Hardened partition after the ECO
[[macro]]
name = "fcg_partition"
lef = "$partition/fcg_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/fcg_partition_slow.lib", typical = "$partition/fcg_partition_typ.lib", fast = "$partition/fcg_partition_fast.lib" }
report = "../signoff/fcg_partition_eco/report.json"
