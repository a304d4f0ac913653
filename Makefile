# Fading-coefficient generator: model, benches, flow and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4
SIGNOFF_JOBS ?= 8
CI_OUT ?= build/ci

.PHONY: all ci vectors model-test function signoff-early check-floorplan-all signoff clean

all: partition-place top-place

# A stage runs only when the content of its inputs has changed since it last
# ran, so a fresh checkout with new file dates keeps the databases it has.
guarded = @if scripts/stage_guard check $@ $^; then echo "$@: inputs unchanged"; touch $@; \
	else $(1) && scripts/stage_guard write $@ $^; fi

# Model and vectors
vectors:
	$(PYTHON) model/make_vectors.py

model-test:
	$(PYTHON) -m unittest -v model/test_model.py

# Physical flow
include flow/fcg_partition.mk
include flow/fcg_top.mk
include scripts/checks.mk
include scripts/lanes.mk

# Lane rounding ECO on the frozen databases
include flow/fcg_partition_eco.mk
include eco/eco.mk
include flow/fcg_top_eco.mk

# Strict antenna check of the layouts, after the flow's and the ECO's folders
include scripts/antenna.mk

# Hand-off views
include flow/handoff.mk

# Function checks of signoff that need only the sources
function:
	$(SIGNOFF) run signoff/fcg_partition.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/signoff/fcg_partition
	$(SIGNOFF) run signoff/fcg_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/signoff/fcg_top

# Constraints and taps of both levels before routing
# The top's early check reads the partition's Liberty views of every corner.
signoff-early: partition-ci partition-views top-synth
	$(SIGNOFF) run signoff/fcg_partition.toml --early $(PARTITION_BUILD)/3_1_place_gp.odb -j $(THREADS) \
		--out $(CI_OUT)/signoff/fcg_partition.early
	$(SIGNOFF) run signoff/fcg_top.toml --early $(TOP_BUILD)/1_synth.v -j $(THREADS) \
		-D views=$(PARTITION_VIEWS) --out $(CI_OUT)/signoff/fcg_top.early

check-floorplan-all: check-floorplan check-top-floorplan

# CI routes nothing, so the top is synthesized and placed on the placed
# partition's views, in folders of its own.
CI_TARGETS = model-test four-state function lanes2 antenna-strict-selftest partition-ci signoff-early check-floorplan-all \
	eco-model-test eco-function

ci:
	$(MAKE) --no-print-directory PARTITION_VIEW_SOURCE=placed PARTITION_VIEWS=$(CI_OUT)/partition_views \
		TOP_BUILD=$(CI_OUT)/fcg_top LANES_OUT=$(CI_OUT)/lanes2 $(CI_TARGETS)

# Sign-off
# Both levels are rebuilt to GDS and judged by signoff, the partition first,
# since the top's levels check reads the partition's whole run. The own
# scripts follow, then the ECO on the frozen databases and its checks.
# With -k every step runs even when one before it failed, and the target
# still fails at the end.
SIGNOFF_STEPS = signoff-partition signoff-top four-state scan-shift-partition scan-shift-top flat-timing targets \
	antenna-strict-partition antenna-strict-top eco-signoff-partition eco-signoff-top eco-checks \
	antenna-strict-partition-eco antenna-strict-top-eco

.PHONY: $(SIGNOFF_STEPS)

signoff: partition-final partition-views top-final
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

# The partition's IR drop is judged with the feeds that the top's grid gives
# it. The south placements get the fewest TopMetal2 vias, 551 a net.
signoff/fcg_partition.feeds.toml: $(TOP_BUILD)/final.odb scripts/feed_points.tcl
	FEEDS=partition TOP_ODB=$< PARTITION_INSTANCE=u_part1 FEEDS_OUT=$@ \
		openroad -no_init -no_splash -exit scripts/feed_points.tcl

# SIGNOFF_RECORD=--record renews the levels' rows in runs/signoff.csv after
# a change that moves their figures. SIGNOFF_RELEASE=--release applies the
# release bars in every sign-off run, the ECO's included.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

signoff-partition: signoff/fcg_partition.feeds.toml
	$(SIGNOFF) run signoff/fcg_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/fcg_partition

signoff/fcg_top.feeds.toml: $(TOP_BUILD)/final.odb scripts/feed_points.tcl
	FEEDS=top TOP_ODB=$< FEEDS_OUT=$@ openroad -no_init -no_splash -exit scripts/feed_points.tcl

signoff-top: signoff/fcg_top.feeds.toml
	$(SIGNOFF) run signoff/fcg_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/fcg_top

scan-shift-partition:
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=fcg_partition

scan-shift-top:
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=fcg_top

clean:
	rm -rf $(PARTITION_BUILD) $(TOP_BUILD) $(CI_OUT)
