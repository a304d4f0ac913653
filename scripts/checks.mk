# Project checks that signoff does not make: reset in four states, scan shift, flat timing, plan targets

PYTHON ?= python3
PARTITION_BUILD ?= build/fcg_partition
TOP_BUILD ?= build/fcg_top
PARTITION_VIEWS ?= $(PARTITION_BUILD)
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 1

.PHONY: four-state scan-shift flat-timing flat-timing-placed targets

# Reset in four states, both levels from the RTL
four-state:
	@status=0; for level in fcg_partition fcg_top; do \
		$(PYTHON) scripts/four_state.py $$level --out $(CHECKS_OUT)/four_state || status=1; \
	done; exit $$status

# Scan shift through every chain of a stitched netlist
# make scan-shift SCAN_LEVEL=fcg_top once the top is stitched. Each chain is also compared with the
# stitch's own list where it exists (lines of "CHAIN INSTANCE", or the report of report_dft_plan -verbose).
SCAN_LEVEL ?= fcg_partition
SCAN_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_ORDER_fcg_partition ?= $(wildcard $(PARTITION_BUILD)/scan_chains.txt)
SCAN_ORDER_fcg_top ?= $(wildcard $(TOP_BUILD)/scan_chains.txt)
SCAN_ORDER ?= $(SCAN_ORDER_$(SCAN_LEVEL))
SCAN_NETLISTS_fcg_partition = --netlist $(SCAN_PARTITION_NETLIST)
SCAN_NETLISTS_fcg_top = --netlist $(SCAN_TOP_NETLIST) --partition-netlist $(SCAN_PARTITION_NETLIST)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_LEVEL) $(SCAN_NETLISTS_$(SCAN_LEVEL)) $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) \
		--threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/scan_shift

# Flat timing of both levels, with the budgets of all four partition placements
# The parasitics default to the ones that signoff extracts for each corner.
FLAT_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final.v
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_PARTITION_SPEF_SLOW ?= $(SIGNOFF_OUT)/fcg_partition/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_FAST ?= $(SIGNOFF_OUT)/fcg_partition/parasitics/fast_1p32V_m40C.spef
FLAT_TOP_SPEF_SLOW ?= $(SIGNOFF_OUT)/fcg_top/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_FAST ?= $(SIGNOFF_OUT)/fcg_top/parasitics/fast_1p32V_m40C.spef
FLAT_FUNC_SDC ?= constraints/fcg_top_func.sdc
FLAT_SHIFT_SDC ?= constraints/fcg_top_shift.sdc
FLAT_CLOCKS ?= propagated

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --jobs $(CHECKS_THREADS) \
	--func-sdc $(FLAT_FUNC_SDC) --shift-sdc $(FLAT_SHIFT_SDC)

flat-timing:
	$(FLAT_TIMING) --clocks $(FLAT_CLOCKS) --out $(CHECKS_OUT)/flat_timing/final \
		--partition-netlist $(FLAT_PARTITION_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
		--partition-spef-slow $(FLAT_PARTITION_SPEF_SLOW) --partition-spef-fast $(FLAT_PARTITION_SPEF_FAST) \
		--top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST)

# Before routing: netlists and placement-estimated parasitics of the placed databases, with ideal clocks
# The views are written afresh on every run and name no flow output as a prerequisite, so that this
# target never starts a flow stage in the shared build folders. The placed partition has no chains yet.
CHECKS_PLACED = $(CHECKS_OUT)/placed

flat-timing-placed:
	PLACED_ODB=$(PARTITION_BUILD)/3_place.odb VIEW_OUT=$(CHECKS_PLACED)/fcg_partition \
		$(CHECKS_OPENROAD) scripts/placed_views.tcl
	PLACED_ODB=$(TOP_BUILD)/3_place.odb VIEW_OUT=$(CHECKS_PLACED)/fcg_top PARTITION_VIEWS=$(PARTITION_VIEWS) \
		$(CHECKS_OPENROAD) scripts/placed_views.tcl
	$(FLAT_TIMING) --clocks ideal --unstitched --out $(CHECKS_OUT)/flat_timing/placed \
		--partition-netlist $(CHECKS_PLACED)/fcg_partition.v --top-netlist $(CHECKS_PLACED)/fcg_top.v \
		--partition-spef-slow $(CHECKS_PLACED)/fcg_partition_slow.spef \
		--partition-spef-fast $(CHECKS_PLACED)/fcg_partition_fast.spef \
		--top-spef-slow $(CHECKS_PLACED)/fcg_top_slow.spef --top-spef-fast $(CHECKS_PLACED)/fcg_top_fast.spef

# Floorplan, IR-drop and clock targets, from the latest database of each level
TARGETS_PARTITION_ODB ?= $(firstword $(wildcard $(PARTITION_BUILD)/final.odb) $(PARTITION_BUILD)/3_place.odb)
TARGETS_TOP_ODB ?= $(firstword $(wildcard $(TOP_BUILD)/final.odb) $(TOP_BUILD)/3_place.odb)
TARGETS_PARTITION_REPORT ?= $(SIGNOFF_OUT)/fcg_partition/report.json
TARGETS_TOP_REPORT ?= $(SIGNOFF_OUT)/fcg_top/report.json

targets:
	PARTITION_START_ODB=$(PARTITION_BUILD)/2_1_outline.odb PARTITION_ODB=$(TARGETS_PARTITION_ODB) \
		TOP_ODB=$(TARGETS_TOP_ODB) PARTITION_REPORT=$(TARGETS_PARTITION_REPORT) TOP_REPORT=$(TARGETS_TOP_REPORT) \
		$(CHECKS_OPENROAD) scripts/check_targets.tcl
