include = "signoff/fcg_top.limits.toml"
design = "designs/fcg_top.json"
patience = 2

[files]
synth = "build/fcg_top/1_synth.v"
odb = "build/fcg_top/final.odb"
gds = "build/fcg_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcg_top_shift.sdc"]

# Kit SRAMs inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened partition
[[macro]]
name = "fcg_partition"
lef = "build/fcg_partition/fcg_partition.lef"
gds = "build/fcg_partition/final.gds"
lib = { slow = "build/fcg_partition/fcg_partition_slow.lib", typical = "build/fcg_partition/fcg_partition_typ.lib", fast = "build/fcg_partition/fcg_partition_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's core and ring chains are stitched by location after placement, and the RTL only declares the scan ports"

# Configuration bridge
[[crossing]]
scheme = "synchroniser"
from = ["*bridge*req"]
reason = "request level from the ring side, taken by fcg_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*bridge*ack"]
reason = "acknowledge level from the core side, taken by fcg_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["*bridge*request_hold", "*bridge*command_write", "*answer_addr"]
reason = "held request words, sampled through a clock gate that the synchronized req opens (synthesis names some of the holding flops by the nets they drive)"

[[crossing]]
scheme = "qualified"
from = ["*bridge*response_error", "*bridge*response_rdata"]
reason = "held answer words, sampled only once the synchronized ack is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through fcg_reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift every reset pin follows its port, which the tester holds steady while it shifts"
