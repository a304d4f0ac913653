# The lane rounding ECO on the frozen partition database. It is run from
# the patched copy of the project (eco/eco.mk), so the design and its bench
# are the patched ones, and the build folders are the project's own.
include = [
  "signoff/fcg_partition.limits.toml",
  "signoff/fcg_partition.feeds.toml",
  "signoff/fcg_partition.common.toml",
]
name = "fcg_partition_eco"
design = "designs/fcg_partition.json"

[vars]
build = "../../fcg_partition_eco"
frozen = "../../fcg_partition"

[files]
synth = "$build/resynth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The ECO adds the rounding cells and rewires the word registers' inputs.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO keeps outline, pins, macro places and every frozen cell, and adds logic only between the accumulators and the word registers"

# At most 2% of the partition's instances, counted against the cells of the
# patched RTL's synthesis, which has fewer instances than the layout.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / synth_cells"
max = 0.02
