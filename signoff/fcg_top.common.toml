# Modes, kit SRAMs, scan and crossings of fcg_top, for the frozen design and its ECO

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
from = ["*bridge*request_hold", "*answer_addr"]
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
