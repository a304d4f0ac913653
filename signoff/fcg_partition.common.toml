# Modes, budgets, macros and scan of fcg_partition, for the frozen design and its ECO

[[mode]]
name = "func"
sdc = ["constraints/fcg_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcg_partition_shift.sdc"]

# Boundary budget
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the RTL only declares the scan ports with its outputs tied low"
