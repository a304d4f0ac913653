# Strict antenna check of whole layouts, macros included (scripts/antenna_strict.py)

# make antenna-strict ANTENNA_GDS=layout.gds ANTENNA_TOP=cell ANTENNA_OUT=folder. No target names a
# layout as a prerequisite, so that none of them starts a flow stage.

PYTHON ?= python3
PARTITION_BUILD ?= build/fcg_partition
TOP_BUILD ?= build/fcg_top
ECO_PARTITION_BUILD ?= build/fcg_partition_eco
ECO_TOP_BUILD ?= build/fcg_top_eco
CHECKS_OUT ?= build/checks

# The script reads the report with Python alone; with the klayout module it also counts the placements
# of the cells that hold items.
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 90
ANTENNA_LEFS ?= $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/*.lef) $(PARTITION_BUILD)/fcg_partition.lef
ANTENNA_DEF ?=

ANTENNA_OUT_PARTITION ?= $(CHECKS_OUT)/antenna/fcg_partition
ANTENNA_OUT_TOP ?= $(CHECKS_OUT)/antenna/fcg_top
ANTENNA_OUT_PARTITION_ECO ?= $(CHECKS_OUT)/antenna/fcg_partition_eco
ANTENNA_OUT_TOP_ECO ?= $(CHECKS_OUT)/antenna/fcg_top_eco
ANTENNA_OUT_SELFTEST ?= $(CHECKS_OUT)/antenna/selftest

# GDS, top cell, output folder, and LEF files other than ANTENNA_LEFS
ANTENNA_RUN = $(ANTENNA_PYTHON) scripts/antenna_strict.py --gds $(1) --top $(2) --out $(3) \
	--threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) $(if $(ANTENNA_DEF),--def $(ANTENNA_DEF)) \
	--lef $(or $(4),$(ANTENNA_LEFS))

.PHONY: antenna-strict antenna-strict-partition antenna-strict-top antenna-strict-partition-eco \
	antenna-strict-top-eco antenna-strict-selftest

antenna-strict:
	$(if $(and $(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT)),,\
		$(error antenna-strict needs ANTENNA_GDS, ANTENNA_TOP and ANTENNA_OUT))
	$(call ANTENNA_RUN,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT))

antenna-strict-partition:
	$(call ANTENNA_RUN,$(PARTITION_BUILD)/final.gds,fcg_partition,$(ANTENNA_OUT_PARTITION))

antenna-strict-top:
	$(call ANTENNA_RUN,$(TOP_BUILD)/final.gds,fcg_top,$(ANTENNA_OUT_TOP))

antenna-strict-partition-eco:
	$(call ANTENNA_RUN,$(ECO_PARTITION_BUILD)/final.gds,fcg_partition,$(ANTENNA_OUT_PARTITION_ECO))

antenna-strict-top-eco:
	$(call ANTENNA_RUN,$(ECO_TOP_BUILD)/final.gds,fcg_top,$(ANTENNA_OUT_TOP_ECO))

# Self-test on layouts made afresh from the kit's standard cells (scripts/antenna_cells.py):
# bad, an inverter's input with a large Metal2 plate and no driver, must fail with Ant.b items;
# good, the same with an antenna diode joined by Metal1, must pass; late, a Metal1 plate with the
# diode joined only through Metal2, must fail with Ant.b_Metal1 items: the kit's deck takes the diode
# for the whole net and passes it.
# The check's exit code is 1 on items and 2 when it could not run, so only 1 counts as failing here.
ANTENNA_STDCELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_SELFTEST_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ANTENNA_SELFTEST_EXPECT = bad:1:Ant.b_ good:0: late:1:Ant.b_Metal1

antenna-strict-selftest:
	rm -rf $(ANTENNA_OUT_SELFTEST) && mkdir -p $(ANTENNA_OUT_SELFTEST)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/antenna_cells.py \
		-rd library=$(ANTENNA_STDCELL_GDS) -rd out=$(abspath $(ANTENNA_OUT_SELFTEST))
	@status=0; for expect in $(ANTENNA_SELFTEST_EXPECT); do \
		case=$${expect%%:*}; rest=$${expect#*:}; code=$${rest%%:*}; rule=$${rest#*:}; \
		folder=$(ANTENNA_OUT_SELFTEST)/$$case; start=$$(date +%s); \
		$(call ANTENNA_RUN,$$folder/final.gds,antenna_$$case,$$folder,$(ANTENNA_SELFTEST_LEF)) \
			> $$folder.txt 2>&1; got=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		verdict=$$(tail -n 1 $$folder.txt); \
		items=$$(awk -v rule="$$rule" '$$1 == "rule" && index($$2, rule) == 1 { n += $$3 } END { print n + 0 }' \
			$$folder/summary.txt 2>/dev/null || echo 0); \
		if [ "$$got" = "$$code" ] && { [ -z "$$rule" ] || [ "$$items" -gt 0 ]; }; then result=ok; \
		else result=WRONG; status=1; fi; \
		echo "antenna-strict-selftest: $$case: $$verdict (exit $$got$${rule:+, $$items items of $$rule*}," \
			"$$seconds s, expected exit $$code$${rule:+ with $$rule* items}): $$result"; \
		if [ "$$result" != ok ]; then cat $$folder.txt; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "antenna-strict-selftest: PASS"; else echo "antenna-strict-selftest: FAIL"; fi; \
	exit $$status
