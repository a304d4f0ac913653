# fcg_partition: ORFS synthesis, then the project's own stages to the routed database and GDS

PARTITION_FLOW := flow/fcg_partition
PARTITION_BUILD ?= build/fcg_partition
PARTITION_RTL ?= rtl
PARTITION_SDC ?= constraints/fcg_partition_func.sdc
PARTITION_THREADS ?= 8

PARTITION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(PARTITION_BUILD))/orfs \
	PARTITION_RTL=$(abspath $(PARTITION_RTL)) \
	PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
	NUM_CORES=$(PARTITION_THREADS)
PARTITION_ORFS_RESULTS = $(PARTITION_BUILD)/orfs/results/ihp-sg13g2/fcg_partition/base

# Each stage reads the database of the one before and writes its own, with a log beside it.
# A stage that runs more than once takes its databases from the environment
# ($(3)) and writes a log of its own ($(2)).
PARTITION_STAGE = mkdir -p $(PARTITION_BUILD)/logs && \
	PARTITION_BUILD=$(abspath $(PARTITION_BUILD)) \
	PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
	PARTITION_THREADS=$(PARTITION_THREADS) $(3) \
	openroad -no_init -no_splash -exit -threads $(PARTITION_THREADS) \
	$(PARTITION_FLOW)/$(1).tcl > $(PARTITION_BUILD)/logs/$(or $(2),$(1)).log 2>&1 \
	|| { tail -n 40 $(PARTITION_BUILD)/logs/$(or $(2),$(1)).log; exit 1; }

# Every stage reads the constraints, but only repair depends on them.
PARTITION_COMMON = $(PARTITION_FLOW)/setup.tcl

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final \
	partition-ci partition-check partition-check-floorplan check-floorplan

partition-synth: $(PARTITION_BUILD)/1_synth.odb
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-place: $(PARTITION_BUILD)/3_place.odb $(PARTITION_BUILD)/place.png partition-check
partition-cts: $(PARTITION_BUILD)/4_cts.odb
partition-route: $(PARTITION_BUILD)/5_6_fix.odb
partition-final: $(PARTITION_BUILD)/final.gds $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.png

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
$(PARTITION_BUILD)/3_1_place_gp.odb: $(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_BUILD)/1_synth.v \
		$(PARTITION_FLOW)/global_place.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,global_place))

# The chain order goes to scan_chains.txt beside the database.
$(PARTITION_BUILD)/3_2_stitch.odb: $(PARTITION_BUILD)/3_1_place_gp.odb $(PARTITION_FLOW)/stitch.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,stitch))

$(PARTITION_BUILD)/scan_chains.txt: $(PARTITION_BUILD)/3_2_stitch.odb
	@test -f $@

# Spare cells for metal-only fixes, ahead of every repair
$(PARTITION_BUILD)/3_3_spares.odb: $(PARTITION_BUILD)/3_2_stitch.odb $(PARTITION_FLOW)/spares.tcl flow/spare_cells.tcl \
		$(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,spares))

$(PARTITION_BUILD)/3_4_place_dp.odb: $(PARTITION_BUILD)/3_3_spares.odb $(PARTITION_FLOW)/detail_place.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,detail_place))

$(PARTITION_BUILD)/3_place.odb: $(PARTITION_BUILD)/3_4_place_dp.odb $(PARTITION_FLOW)/repair_timing.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,repair_timing))

# Clock tree
$(PARTITION_BUILD)/4_1_cts.odb: $(PARTITION_BUILD)/3_place.odb $(PARTITION_FLOW)/cts.tcl $(PARTITION_COMMON) $(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,cts))

$(PARTITION_BUILD)/4_cts.odb: $(PARTITION_BUILD)/4_1_cts.odb $(PARTITION_FLOW)/cts_repair.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,cts_repair))

# Routing
$(PARTITION_BUILD)/5_1_grt.odb: $(PARTITION_BUILD)/4_cts.odb $(PARTITION_FLOW)/global_route.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,global_route))

$(PARTITION_BUILD)/5_2_fill.odb: $(PARTITION_BUILD)/5_1_grt.odb $(PARTITION_FLOW)/fill.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,fill))

$(PARTITION_BUILD)/5_3_route.odb: $(PARTITION_BUILD)/5_2_fill.odb $(PARTITION_FLOW)/detail_route.tcl $(PARTITION_COMMON)
	$(call guarded,$(call PARTITION_STAGE,detail_route))

# Parasitics and timing of the routed database, then repair on it
# Two rounds: the nets that the first round routes again come out longer than
# their estimates, and the second round repairs what that costs.
$(PARTITION_BUILD)/5_3_route.spef: $(PARTITION_BUILD)/5_3_route.odb $(PARTITION_FLOW)/extract.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,extract,extract,ROUTED_STAGE=5_3_route))

$(PARTITION_BUILD)/5_4_eco.odb: $(PARTITION_BUILD)/5_3_route.odb $(PARTITION_BUILD)/5_3_route.spef \
		$(PARTITION_FLOW)/eco.tcl $(PARTITION_FLOW)/reroute.tcl $(PARTITION_COMMON) $(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,eco,eco,ROUTED_STAGE=5_3_route ECO_STAGE=5_4_eco))

$(PARTITION_BUILD)/5_4_eco.spef: $(PARTITION_BUILD)/5_4_eco.odb $(PARTITION_FLOW)/extract.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,extract,extract_2,ROUTED_STAGE=5_4_eco))

$(PARTITION_BUILD)/5_5_eco.odb: $(PARTITION_BUILD)/5_4_eco.odb $(PARTITION_BUILD)/5_4_eco.spef \
		$(PARTITION_FLOW)/eco.tcl $(PARTITION_FLOW)/reroute.tcl $(PARTITION_COMMON) $(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,eco,eco_2,ROUTED_STAGE=5_4_eco ECO_STAGE=5_5_eco))

# Scripted fixes for what repair leaves: a buffer at the driver of a long
# net on a failing path, one at each overloaded SRAM output, and a nearer
# leaf for a slow clock pin
$(PARTITION_BUILD)/5_5_eco.spef: $(PARTITION_BUILD)/5_5_eco.odb $(PARTITION_FLOW)/extract.tcl $(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,extract,extract_3,ROUTED_STAGE=5_5_eco))

$(PARTITION_BUILD)/5_6_fix.odb: $(PARTITION_BUILD)/5_5_eco.odb $(PARTITION_BUILD)/5_5_eco.spef \
		$(PARTITION_FLOW)/fix.tcl $(PARTITION_FLOW)/reroute.tcl $(PARTITION_COMMON) $(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,fix,fix,ROUTED_STAGE=5_5_eco ECO_STAGE=5_6_fix))

# Final database, DEF, netlist and SPEF
$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/5_6_fix.odb $(PARTITION_FLOW)/final.tcl $(PARTITION_FLOW)/outputs.tcl \
		$(PARTITION_COMMON) \
		$(PARTITION_SDC)
	$(call guarded,$(call PARTITION_STAGE,final))

$(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef: $(PARTITION_BUILD)/final.odb
	@test -f $@

# GDS
# KLayout streams the DEF with the cells' and SRAMs' GDS, as ORFS does. The
# technology file finds its LEFs relative to the DEF's folder, so it is
# written there.
PARTITION_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PARTITION_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_GDS_FILES = $(PARTITION_PLATFORM)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(PARTITION_SRAMS),$(PARTITION_PLATFORM)/gds/$(sram).gds)
PARTITION_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.def $(PARTITION_GDS_FILES)
	$(call guarded,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PARTITION_PLATFORM)/sg13g2.lyt --output $(PARTITION_BUILD)/klayout.lyt \
		--lef-files $(PARTITION_LEFS) --reference-dir $(PARTITION_BUILD) \
		--map-files $(PARTITION_PLATFORM)/sg13g2.map && \
	GDS_ALLOW_EMPTY='$(PARTITION_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=fcg_partition -rd in_def=$(PARTITION_BUILD)/final.def \
		-rd in_files="$(PARTITION_GDS_FILES)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(PARTITION_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(PARTITION_BUILD)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(PARTITION_BUILD)/logs/gds.log; exit 1; })

# Layout picture
PARTITION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef)

$(PARTITION_BUILD)/place.png: $(PARTITION_BUILD)/3_place.odb $(PARTITION_FLOW)/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PARTITION_FLOW)/picture.py \
		-rd database=$(PARTITION_BUILD)/3_place.def -rd lefs="$(PARTITION_LEFS)" \
		-rd picture=$@ -rd width=480 -rd height=720

$(PARTITION_BUILD)/final.png: $(PARTITION_BUILD)/final.def $(PARTITION_FLOW)/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PARTITION_FLOW)/picture.py \
		-rd database=$(PARTITION_BUILD)/final.def -rd lefs="$(PARTITION_LEFS)" \
		-rd picture=$@ -rd width=480 -rd height=720 -rd routes=1

# Floorplan, scan and spare targets, on the placed database and on the one that CI stitches
# and gives its spares
PARTITION_CHECK = FLOORPLAN_ODB=$(PARTITION_BUILD)/2_1_outline.odb PLACED_ODB=$(1) \
	SCAN_ORDER=$(PARTITION_BUILD)/scan_chains.txt \
	openroad -no_init -no_splash -exit -threads $(PARTITION_THREADS) scripts/check_floorplan.tcl

partition-check: $(PARTITION_BUILD)/3_place.odb $(PARTITION_BUILD)/scan_chains.txt scripts/check_floorplan.tcl
	$(call PARTITION_CHECK,$(PARTITION_BUILD)/3_place.odb)

partition-check-floorplan: $(PARTITION_BUILD)/3_3_spares.odb $(PARTITION_BUILD)/scan_chains.txt scripts/check_floorplan.tcl
	$(call PARTITION_CHECK,$(PARTITION_BUILD)/3_3_spares.odb)

check-floorplan: partition-check-floorplan

# CI: through global placement, then the gates on constraints, macros and supplies
partition-ci: $(PARTITION_BUILD)/3_1_place_gp.odb
	$(call PARTITION_STAGE,ci_gate)
	@tail -n 1 $(PARTITION_BUILD)/logs/ci_gate.log
