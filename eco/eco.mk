# Lane rounding ECO: function checks on a patched copy of the project

ECO_PATCH ?= eco/lane_rounding.patch
ECO_SOURCE ?= build/eco/source
ECO_OUT ?= $(abspath build/eco/signoff)
ECO_JOBS ?= 4
ECO_CHECKS = design,bench,mutants,coverage
ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# The stamp and its digest sit inside the copy, so a removed copy is rebuilt.
ECO_STAMP = $(ECO_SOURCE)/.patched

.PHONY: eco-source eco-function eco-model-test eco-inputs

eco-source: $(ECO_STAMP)

# Copy, patch and vectors
# The tracked files are hashed by stage_guard and never named as
# prerequisites, because some of them (the feeds files) are targets of the
# flow, and make would rebuild the layouts to remake them. The patch is
# applied without fuzz, so a change near one of its hunks stops the build
# instead of landing in the wrong place. The vectors are made by the copy's
# generator itself, not by a recursive make: make -n runs every recipe line
# that names $(MAKE), and passes -n on, so a dry run once wrote the stamp
# over a copy without its patched vectors.
$(ECO_STAMP): eco-inputs
	@set -o pipefail; inputs="$(ECO_PATCH) $(ECO_MAKEFILE) $$(git ls-files | tr '\n' ' ')"; \
	if scripts/stage_guard check $@ $$inputs; then echo "$@: inputs unchanged"; \
	else rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) \
		&& git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_SOURCE) \
		&& { patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) \
			|| { echo "eco: $(ECO_PATCH) does not apply to the tracked files" >&2; exit 1; }; } \
		&& (cd $(ECO_SOURCE) && $(PYTHON) model/make_vectors.py) \
		&& touch $@ && scripts/stage_guard write $@ $$inputs; fi

# The layout ECO synthesizes the rounding module from the copy.
$(ECO_SOURCE)/rtl/fcg_round_saturate.sv: $(ECO_STAMP)
	@test -f $@

eco-function: $(ECO_STAMP)
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/fcg_partition.toml --only $(ECO_CHECKS) -j $(ECO_JOBS) \
		--out $(ECO_OUT)/fcg_partition
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/fcg_top.toml --only $(ECO_CHECKS) -j $(ECO_JOBS) \
		--out $(ECO_OUT)/fcg_top

eco-model-test: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) model-test

# Synthesis of the patched partition
# Equivalence compares the ECO'd netlist with the patched RTL's own
# synthesis, made with the frozen partition's settings. The copy's stamp
# digest changes with every input of the copy.
ECO_RESYNTH = $(ECO_PARTITION_BUILD)/resynth.v

$(ECO_STAMP).inputs.sha256: $(ECO_STAMP)
	@test -f $@

$(ECO_RESYNTH): $(ECO_STAMP).inputs.sha256 $(PARTITION_FLOW)/config.mk $(PARTITION_SDC)
	$(call guarded,$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
		WORK_HOME=$(abspath $(ECO_PARTITION_BUILD))/resynth \
		PARTITION_RTL=$(abspath $(ECO_SOURCE))/rtl PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
		NUM_CORES=$(ECO_JOBS) synth && \
	cp $(ECO_PARTITION_BUILD)/resynth/results/ihp-sg13g2/fcg_partition/base/1_2_yosys.v $@)

# Sign-off of the ECO
# Both runs start in the patched copy, whose configurations name the
# project's build folders from there.
.PHONY: eco-signoff-partition eco-signoff-top

# With SIGNOFF_RECORD=--record the copy's renewed figures are taken back
# into the project's runs/signoff.csv, to be committed.
eco-signoff-partition: $(ECO_STAMP) $(ECO_RESYNTH) partition-eco
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/fcg_partition_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) \
		--out $(ECO_OUT)/fcg_partition_eco
	$(if $(SIGNOFF_RECORD),python3 scripts/take_record.py fcg_partition_eco $(ECO_SOURCE)/runs/signoff.csv runs/signoff.csv)

eco-signoff-top: $(ECO_STAMP) eco-before-top top-eco
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/fcg_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) \
		--out $(ECO_OUT)/fcg_top_eco
	$(if $(SIGNOFF_RECORD),python3 scripts/take_record.py fcg_top_eco $(ECO_SOURCE)/runs/signoff.csv runs/signoff.csv)

# Before the top is reassembled, the ECO'd partition's insertion delay and
# the flat hold with it in the frozen top are compared with the frozen
# design's, since the top's tree was balanced against the frozen partition.
ECO_BEFORE_TOP_OUT = $(ECO_CHECKS_OUT)/before_top

.PHONY: eco-before-top

# The flat timing's own verdict (its budgets) is judged by eco-flat-timing
# in eco-checks, so here its exit code is not taken; compare.py fails when a
# session's hold line is missing, so a session that did not finish still
# fails this target.
eco-before-top:
	rm -rf $(ECO_BEFORE_TOP_OUT)/flat_timing/final
	-$(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(ECO_BEFORE_TOP_OUT) \
		FLAT_PARTITION_NETLIST=$(ECO_PARTITION_BUILD)/final.v \
		FLAT_PARTITION_SPEF_SLOW=$(ECO_OUT)/fcg_partition_eco/parasitics/slow_1p08V_125C.spef \
		FLAT_PARTITION_SPEF_FAST=$(ECO_OUT)/fcg_partition_eco/parasitics/fast_1p32V_m40C.spef
	set -o pipefail; python3 $(ECO_PARTITION_FLOW)/compare.py $(SIGNOFF_OUT)/fcg_partition/report.json \
		$(ECO_OUT)/fcg_partition_eco/report.json $(CHECKS_OUT)/flat_timing/final \
		$(ECO_BEFORE_TOP_OUT)/flat_timing/final | tee $(ECO_BEFORE_TOP_OUT)/compare.txt

# Own checks of the ECO
# Flat timing reads the ECO'd partition's netlist and the parasitics of
# both ECO sign-off runs. The chains and the reset check are run again on
# the ECO'd netlists and the patched RTL.
ECO_CHECKS_OUT ?= build/eco/checks

.PHONY: eco-checks eco-flat-timing eco-scan-shift eco-four-state eco-targets eco-share eco-delta

eco-checks: eco-four-state eco-scan-shift eco-flat-timing eco-targets eco-share eco-delta

# Changed instances of the metal-only ECO against the patched RTL's
# synthesis, at most 2%, and no cell added, removed, resized or moved
eco-share: $(ECO_RESYNTH)
	@mkdir -p $(ECO_CHECKS_OUT) && set -o pipefail && \
		python3 $(ECO_PARTITION_FLOW)/share.py $(PARTITION_BUILD)/final.def $(ECO_PARTITION_BUILD)/final.def \
		$(ECO_RESYNTH) | tee $(ECO_CHECKS_OUT)/share.txt

# The ECO'd netlist against the frozen one: flip-flops, macros and every
# other frozen cell unchanged but for pins moved onto the spares' outputs.
# It stands in for signoff's rtl check of the ECO (signoff/pending).
eco-delta:
	@mkdir -p $(ECO_CHECKS_OUT) && set -o pipefail && \
		python3 $(ECO_PARTITION_FLOW)/delta.py $(PARTITION_BUILD)/final.v $(ECO_PARTITION_BUILD)/final.v \
		| tee $(ECO_CHECKS_OUT)/delta.txt

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(ECO_CHECKS_OUT) \
		FLAT_PARTITION_NETLIST=$(ECO_PARTITION_BUILD)/final.v \
		FLAT_PARTITION_SPEF_SLOW=$(ECO_OUT)/fcg_partition_eco/parasitics/slow_1p08V_125C.spef \
		FLAT_PARTITION_SPEF_FAST=$(ECO_OUT)/fcg_partition_eco/parasitics/fast_1p32V_m40C.spef \
		FLAT_TOP_SPEF_SLOW=$(ECO_OUT)/fcg_top_eco/parasitics/slow_1p08V_125C.spef \
		FLAT_TOP_SPEF_FAST=$(ECO_OUT)/fcg_top_eco/parasitics/fast_1p32V_m40C.spef

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=fcg_partition CHECKS_OUT=$(ECO_CHECKS_OUT) \
		SCAN_PARTITION_NETLIST=$(ECO_PARTITION_BUILD)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=fcg_top CHECKS_OUT=$(ECO_CHECKS_OUT) \
		SCAN_PARTITION_NETLIST=$(ECO_PARTITION_BUILD)/final.v

# The plan targets on the ECO'd databases and the ECO sign-off reports. The
# ECO keeps the frozen outline, so utilization is measured against the
# frozen partition's start database.
eco-targets:
	$(MAKE) --no-print-directory targets \
		TARGETS_PARTITION_ODB=$(ECO_PARTITION_BUILD)/final.odb TARGETS_TOP_ODB=$(ECO_TOP_BUILD)/final.odb \
		TARGETS_PARTITION_REPORT=$(ECO_OUT)/fcg_partition_eco/report.json \
		TARGETS_TOP_REPORT=$(ECO_OUT)/fcg_top_eco/report.json

eco-four-state: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) four-state CHECKS_OUT=$(abspath $(ECO_CHECKS_OUT))
