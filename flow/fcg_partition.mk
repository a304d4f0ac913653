# fcg_partition: ORFS synthesis, then the project's own floorplan and placement stages

PARTITION_FLOW := flow/fcg_partition
PARTITION_BUILD ?= build/fcg_partition
PARTITION_RTL ?= rtl
PARTITION_SDC ?= constraints/fcg_partition_func.sdc
PARTITION_THREADS ?= 4

PARTITION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(PARTITION_BUILD))/orfs \
	PARTITION_RTL=$(abspath $(PARTITION_RTL)) \
	PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
	NUM_CORES=$(PARTITION_THREADS)
PARTITION_ORFS_RESULTS = $(PARTITION_BUILD)/orfs/results/ihp-sg13g2/fcg_partition/base

# Each stage reads the database of the one before and writes its own, with a log beside it.
PARTITION_STAGE = mkdir -p $(PARTITION_BUILD)/logs && \
	PARTITION_BUILD=$(abspath $(PARTITION_BUILD)) \
	PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
	PARTITION_THREADS=$(PARTITION_THREADS) \
	openroad -no_init -no_splash -exit -threads $(PARTITION_THREADS) \
	$(PARTITION_FLOW)/$(1).tcl > $(PARTITION_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(PARTITION_BUILD)/logs/$(1).log; exit 1; }

# Every stage reads the constraints, but only repair depends on them.
PARTITION_COMMON = $(PARTITION_FLOW)/setup.tcl

.PHONY: partition-synth partition-floorplan partition-place partition-ci partition-check \
	partition-check-floorplan check-floorplan

partition-synth: $(PARTITION_BUILD)/1_synth.odb
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-place: $(PARTITION_BUILD)/3_place.odb $(PARTITION_BUILD)/place.png partition-check

# Synthesis
$(PARTITION_BUILD)/1_synth.odb: $(wildcard $(PARTITION_RTL)/fcg_*.sv) $(PARTITION_FLOW)/config.mk $(PARTITION_SDC)
	$(call guarded,$(PARTITION_ORFS) synth && \
		cp $(PARTITION_ORFS_RESULTS)/1_2_yosys.v $(PARTITION_BUILD)/1_synth.v && \
		cp $(PARTITION_ORFS_RESULTS)/1_synth.odb $@)

# Floorplan
$(PARTITION_BUILD)/2_1_outline.odb: $(PARTITION_BUILD)/1_synth.odb $(PARTITION_FLOW)/outline.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,outline))

$(PARTITION_BUILD)/2_2_scan.odb: $(PARTITION_BUILD)/2_1_outline.odb $(PARTITION_FLOW)/scan.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,scan))

$(PARTITION_BUILD)/2_3_pdn.odb: $(PARTITION_BUILD)/2_2_scan.odb $(PARTITION_FLOW)/pdn.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,pdn))

$(PARTITION_BUILD)/2_floorplan.odb: $(PARTITION_BUILD)/2_3_pdn.odb $(PARTITION_FLOW)/pins.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,pins))

# Placement
$(PARTITION_BUILD)/3_1_place_gp.odb: $(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_FLOW)/global_place.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,global_place))

$(PARTITION_BUILD)/3_2_place_dp.odb: $(PARTITION_BUILD)/3_1_place_gp.odb $(PARTITION_FLOW)/detail_place.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,detail_place))

$(PARTITION_BUILD)/3_place.odb: $(PARTITION_BUILD)/3_2_place_dp.odb $(PARTITION_FLOW)/repair_timing.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,repair_timing))

# Layout picture
PARTITION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef)

$(PARTITION_BUILD)/place.png: $(PARTITION_BUILD)/3_place.odb $(PARTITION_FLOW)/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PARTITION_FLOW)/picture.py \
		-rd database=$(PARTITION_BUILD)/3_place.def -rd lefs="$(PARTITION_LEFS)" \
		-rd picture=$@ -rd width=480 -rd height=720

# Floorplan and scan targets, on the placed database and on the one that CI places
PARTITION_CHECK = FLOORPLAN_ODB=$(PARTITION_BUILD)/2_1_outline.odb PLACED_ODB=$(1) \
	openroad -no_init -no_splash -exit -threads $(PARTITION_THREADS) scripts/check_floorplan.tcl

partition-check: $(PARTITION_BUILD)/3_place.odb scripts/check_floorplan.tcl
	$(call PARTITION_CHECK,$(PARTITION_BUILD)/3_place.odb)

partition-check-floorplan: $(PARTITION_BUILD)/3_1_place_gp.odb scripts/check_floorplan.tcl
	$(call PARTITION_CHECK,$(PARTITION_BUILD)/3_1_place_gp.odb)

check-floorplan: partition-check-floorplan

# CI: through global placement, then the gates on constraints, macros and supplies
partition-ci: $(PARTITION_BUILD)/3_1_place_gp.odb
	$(call PARTITION_STAGE,ci_gate)
	@tail -n 1 $(PARTITION_BUILD)/logs/ci_gate.log
