# fcg_top: ORFS synthesis, views of the partition, then our own stages to a routed database and GDS

TOP_BUILD ?= build/fcg_top
TOP_RTL_DIR ?= rtl
TOP_SDC ?= constraints/fcg_top_func.sdc
PARTITION_BUILD ?= build/fcg_partition
PARTITION_VIEWS ?= $(PARTITION_BUILD)

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OPENROAD = openroad -no_init -no_splash -threads 8 -exit

# Kit Liberty per corner
TOP_STDCELL_slow := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_STDCELL_typ := $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_STDCELL_fast := $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TOP_SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAM_slow := $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM)/lib/$(name)_slow_1p08V_125C.lib)
TOP_SRAM_typ := $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM)/lib/$(name)_typ_1p20V_25C.lib)
TOP_SRAM_fast := $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM)/lib/$(name)_fast_1p32V_m55C.lib)

.PHONY: top-synth partition-views top-floorplan top-place top-cts top-route top-final check-top-floorplan

# Partition views
# Each corner's timing model is written in a session of its own. With several
# corners loaded, every view gets the slow corner's clock-to-output.
# The views come from the routed partition with its extracted parasitics
# (PARTITION_VIEW_SOURCE = final), or, in CI, which routes nothing, from the
# placed one (placed), which has no clock tree and so no insertion delay.
PARTITION_VIEW_SOURCE ?= final
PARTITION_VIEW_ODB_final = $(PARTITION_BUILD)/final.odb
PARTITION_VIEW_ODB_placed = $(PARTITION_BUILD)/3_place.odb
PARTITION_VIEW_ODB ?= $(PARTITION_VIEW_ODB_$(PARTITION_VIEW_SOURCE))
PARTITION_VIEW_SPEF ?= $(PARTITION_BUILD)/final.spef
PARTITION_VIEW_SCRIPT_final = flow/fcg_partition/views.tcl
PARTITION_VIEW_SCRIPT_placed = flow/fcg_top/partition_views.tcl
PARTITION_VIEW_SCRIPT = $(PARTITION_VIEW_SCRIPT_$(PARTITION_VIEW_SOURCE))
PARTITION_VIEW_INPUTS_final = $(PARTITION_VIEW_SPEF)
# The routed partition's abstract also carries each pin's antenna areas.
PARTITION_VIEW_ANTENNAS_final = $(PARTITION_FLOW)/pin_antennas.py
PARTITION_VIEW_ANTENNAS = $(PARTITION_VIEW_ANTENNAS_$(PARTITION_VIEW_SOURCE))
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/fcg_partition.lef \
	$(foreach corner,slow typ fast,$(PARTITION_VIEWS)/fcg_partition_$(corner).lib)

partition-views: $(PARTITION_VIEW_FILES)

$(PARTITION_VIEWS)/fcg_partition.lef: $(PARTITION_VIEW_ODB) $(PARTITION_VIEW_SCRIPT) $(PARTITION_VIEW_ANTENNAS)
	$(call guarded,mkdir -p $(PARTITION_VIEWS) && PARTITION_ODB=$(abspath $<) VIEW=lef VIEW_OUT=$(abspath $@) \
		$(TOP_OPENROAD) $(PARTITION_VIEW_SCRIPT) \
		$(if $(PARTITION_VIEW_ANTENNAS),&& PARTITION_ODB=$(abspath $<) VIEW_OUT=$(abspath $@) \
			$(TOP_OPENROAD) -python $(PARTITION_VIEW_ANTENNAS)))

$(PARTITION_VIEWS)/fcg_partition_%.lib: $(PARTITION_VIEW_ODB) $(PARTITION_VIEW_INPUTS_$(PARTITION_VIEW_SOURCE)) \
		$(PARTITION_VIEW_SCRIPT) flow/fcg_top/partition_views.sdc
	$(call guarded,mkdir -p $(PARTITION_VIEWS) && PARTITION_ODB=$(abspath $<) VIEW=$* VIEW_OUT=$(abspath $@) \
		VIEW_LIBS="$(TOP_STDCELL_$*) $(TOP_SRAM_$*)" VIEW_SPEF=$(abspath $(PARTITION_VIEW_SPEF)) \
		VIEW_SDC=$(abspath flow/fcg_top/partition_views.sdc) PLATFORM_DIR=$(TOP_PLATFORM) \
		$(TOP_OPENROAD) $(PARTITION_VIEW_SCRIPT))

# Synthesis
TOP_ORFS_WORK := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/ihp-sg13g2/fcg_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/ihp-sg13g2/fcg_top/base

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(wildcard $(TOP_RTL_DIR)/*.sv) $(TOP_SDC) flow/fcg_top/config.mk \
		$(PARTITION_VIEWS)/fcg_partition.lef $(PARTITION_VIEWS)/fcg_partition_typ.lib
	$(call guarded,$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/fcg_top/config.mk) \
		WORK_HOME=$(abspath $(TOP_ORFS_WORK)) NUM_CORES=4 \
		FCG_TOP_RTL_DIR=$(abspath $(TOP_RTL_DIR)) FCG_TOP_SDC=$(abspath $(TOP_SDC)) \
		FCG_PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
		clean_synth synth && \
		cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt && \
		cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@)

# Floorplan and placement
TOP_STAGE_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
	TOP_BUILD=$(abspath $(TOP_BUILD)) \
	TOP_SDC=$(abspath $(TOP_SDC)) \
	PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
	LIBS_SLOW="$(TOP_STDCELL_slow) $(abspath $(PARTITION_VIEWS))/fcg_partition_slow.lib" \
	LIBS_FAST="$(TOP_STDCELL_fast) $(abspath $(PARTITION_VIEWS))/fcg_partition_fast.lib"

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(PARTITION_VIEW_FILES) \
		flow/fcg_top/floorplan.tcl flow/fcg_top/pdn.tcl
	$(call guarded,$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log flow/fcg_top/floorplan.tcl)

top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/place.png

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) flow/fcg_top/place.tcl flow/fcg_top/scan.tcl \
		flow/fcg_top/spares.tcl flow/spare_cells.tcl \
		$(PARTITION_VIEW_FILES)
	$(call guarded,$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/fcg_top/place.tcl)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/3_place.odb flow/fcg_top/picture.tcl
	TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_STAGE=place QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) flow/fcg_top/picture.tcl

# Clock tree and routing
# The tree is balanced against the partitions' own latency in their slow view.
TOP_COMMON = flow/fcg_top/setup.tcl $(TOP_SDC)
TOP_ANTENNAS = flow/fcg_top/antennas.tcl

top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb

# Budget reference of the partition
# The repairs ahead of detailed routing time the partition ports by the
# partition's budget, which counts from one register's clock arrival inside it.
TOP_BUDGET = flow/fcg_top/budget.tcl $(TOP_BUILD)/partition_clock.txt

$(TOP_BUILD)/partition_clock.txt: $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef \
		flow/fcg_top/partition_clock.tcl flow/fcg_top/partition_views.sdc
	$(call guarded,mkdir -p $(TOP_BUILD) && PARTITION_ODB=$(abspath $<) PARTITION_SPEF=$(abspath $(PARTITION_BUILD)/final.spef) \
		PARTITION_LIBS_SLOW="$(TOP_STDCELL_slow) $(TOP_SRAM_slow)" PARTITION_LIBS_FAST="$(TOP_STDCELL_fast) $(TOP_SRAM_fast)" \
		VIEW_SDC=$(abspath flow/fcg_top/partition_views.sdc) CLOCK_OUT=$(abspath $@) \
		$(TOP_OPENROAD) flow/fcg_top/partition_clock.tcl)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/fcg_top/cts.tcl $(TOP_COMMON) $(PARTITION_VIEW_FILES) $(TOP_BUDGET)
	$(call guarded,PARTITION_CLOCK=$(abspath $(TOP_BUILD)/partition_clock.txt) $(TOP_STAGE_ENV) \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/4_cts.log flow/fcg_top/cts.tcl)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/fcg_top/global_route.tcl $(TOP_COMMON) $(TOP_ANTENNAS) $(TOP_BUDGET)
	$(call guarded,PARTITION_CLOCK=$(abspath $(TOP_BUILD)/partition_clock.txt) $(TOP_STAGE_ENV) \
		$(TOP_OPENROAD) -log $(TOP_BUILD)/5_1_grt.log flow/fcg_top/global_route.tcl)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/fcg_top/detail_route.tcl $(TOP_COMMON)
	$(call guarded,$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_2_route.log flow/fcg_top/detail_route.tcl)

# Final database, netlist, GDS and picture
# The GDS is streamed from the DEF's own folder, because the technology
# file names its LEFs relative to that folder.
TOP_PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
TOP_LYT = $(TOP_BUILD)/klayout.lyt

# The kit's SRAM layouts hold these cells empty, as the platform itself allows.
TOP_GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# Repair on extracted parasitics, two rounds, as in the partition
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/fcg_top/extract.tcl $(TOP_COMMON)
	$(call guarded,ROUTED_STAGE=5_2_route $(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_2_extract.log \
		flow/fcg_top/extract.tcl)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/fcg_top/eco.tcl flow/fcg_top/eco_common.tcl $(TOP_COMMON) $(TOP_ANTENNAS) $(TOP_BUDGET)
	$(call guarded,ROUTED_STAGE=5_2_route ECO_STAGE=5_3_eco $(TOP_STAGE_ENV) $(TOP_OPENROAD) \
		-log $(TOP_BUILD)/5_3_eco.log flow/fcg_top/eco.tcl)

$(TOP_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.odb flow/fcg_top/extract.tcl $(TOP_COMMON)
	$(call guarded,ROUTED_STAGE=5_3_eco $(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_3_extract.log \
		flow/fcg_top/extract.tcl)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef flow/fcg_top/eco.tcl flow/fcg_top/eco_common.tcl $(TOP_COMMON) $(TOP_ANTENNAS) $(TOP_BUDGET)
	$(call guarded,ROUTED_STAGE=5_3_eco ECO_STAGE=5_4_eco $(TOP_STAGE_ENV) $(TOP_OPENROAD) \
		-log $(TOP_BUILD)/5_4_eco.log flow/fcg_top/eco.tcl)

$(TOP_BUILD)/5_4_eco.spef: $(TOP_BUILD)/5_4_eco.odb flow/fcg_top/extract.tcl $(TOP_COMMON)
	$(call guarded,ROUTED_STAGE=5_4_eco $(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_4_extract.log \
		flow/fcg_top/extract.tcl)

# Slow drivers on the paths short of margin, after the second round
$(TOP_BUILD)/5_5_size.odb: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_4_eco.spef flow/fcg_top/eco_size.tcl \
		flow/fcg_top/eco_common.tcl $(TOP_COMMON) $(TOP_ANTENNAS) $(TOP_BUDGET)
	$(call guarded,ROUTED_STAGE=5_4_eco ECO_STAGE=5_5_size $(TOP_STAGE_ENV) $(TOP_OPENROAD) \
		-log $(TOP_BUILD)/5_5_size.log flow/fcg_top/eco_size.tcl)

# Partition outputs on the block's ports, against flat timing's reference
$(TOP_BUILD)/5_5_size.spef: $(TOP_BUILD)/5_5_size.odb flow/fcg_top/extract.tcl $(TOP_COMMON)
	$(call guarded,ROUTED_STAGE=5_5_size $(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/5_5_extract.log \
		flow/fcg_top/extract.tcl)

$(TOP_BUILD)/5_6_ports.odb: $(TOP_BUILD)/5_5_size.odb $(TOP_BUILD)/5_5_size.spef flow/fcg_top/eco_ports.tcl \
		flow/fcg_top/eco_common.tcl $(TOP_COMMON) $(TOP_ANTENNAS) $(TOP_BUDGET)
	$(call guarded,ROUTED_STAGE=5_5_size ECO_STAGE=5_6_ports $(TOP_STAGE_ENV) $(TOP_OPENROAD) \
		-log $(TOP_BUILD)/5_6_ports.log flow/fcg_top/eco_ports.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/5_6_ports.odb flow/fcg_top/final.tcl $(TOP_COMMON) $(TOP_ANTENNAS)
	$(call guarded,$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/final.log flow/fcg_top/final.tcl)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb

$(TOP_LYT): $(TOP_PLATFORM)/sg13g2.lyt $(PARTITION_VIEWS)/fcg_partition.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(PARTITION_VIEWS)/fcg_partition.lef \
		--reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_LYT) $(TOP_PARTITION_GDS)
	$(call guarded,(cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=fcg_top -rd in_def=final.def \
		-rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(abspath $(TOP_PARTITION_GDS))" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=klayout.lyt -rd out_file=final.gds \
		-r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1) \
		|| { rm -f $@; tail -n 20 $(TOP_BUILD)/final_gds.log; exit 1; })

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/fcg_top/picture.tcl
	TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) flow/fcg_top/picture.tcl

# Floorplan check
check-top-floorplan: $(TOP_BUILD)/3_place.odb
	TOP_ODB=$(abspath $<) $(TOP_OPENROAD) scripts/check_top_floorplan.tcl
