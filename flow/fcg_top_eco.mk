# fcg_top after the ECO: the frozen top's database with the ECO'd partition

ECO_TOP_BUILD ?= build/fcg_top_eco

.PHONY: top-eco

top-eco: $(ECO_TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/final.gds

# Reassembly
# The partition's abstract is the frozen one (its view rule checks that),
# so the frozen top's routed layout is read again onto the ECO'd abstract,
# and the GDS is streamed again with the ECO'd partition's layout. The DEF is copied,
# because the technology file names its LEFs relative to the DEF's folder.
$(ECO_TOP_BUILD)/final.odb: $(TOP_BUILD)/final.def $(ECO_PARTITION_BUILD)/fcg_partition.lef \
		flow/fcg_top_eco/reassemble.tcl
	$(call guarded,mkdir -p $(ECO_TOP_BUILD) && PLATFORM_DIR=$(TOP_PLATFORM) \
		ECO_PARTITION_LEF=$(abspath $(ECO_PARTITION_BUILD)/fcg_partition.lef) TOP_DEF=$(abspath $(TOP_BUILD)/final.def) \
		ECO_TOP_ODB=$(abspath $@) openroad -no_init -no_splash -exit -threads 4 flow/fcg_top_eco/reassemble.tcl \
		> $(ECO_TOP_BUILD)/reassemble.log 2>&1 || { tail -n 20 $(ECO_TOP_BUILD)/reassemble.log; exit 1; })

$(ECO_TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_PLATFORM)/sg13g2.lyt \
		$(ECO_PARTITION_BUILD)/fcg_partition.lef $(ECO_PARTITION_BUILD)/final.gds
	$(call guarded,mkdir -p $(ECO_TOP_BUILD) && cp $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.def && \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
		--output $(ECO_TOP_BUILD)/klayout.lyt \
		--lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(ECO_PARTITION_BUILD)/fcg_partition.lef \
		--reference-dir $(ECO_TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map && \
	(cd $(ECO_TOP_BUILD) && GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=fcg_top \
		-rd in_def=final.def \
		-rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(abspath $(ECO_PARTITION_BUILD)/final.gds)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=klayout.lyt -rd out_file=final.gds \
		-r $(FLOW_HOME)/util/def2stream.py > final_gds.log 2>&1) \
		|| { rm -f $@; tail -n 20 $(ECO_TOP_BUILD)/final_gds.log; exit 1; })
