# Hand-off views of the frozen and the ECO'd design
# Each is taken from the databases that the sign-off runs judged and from
# those runs' own extraction, so a sign-off run must have been made first.

HANDOFF ?= build/handoff
HANDOFF_ECO_FILES = $(ECO_PATCH) eco/eco.mk flow/fcg_partition_eco.mk flow/fcg_top_eco.mk \
	$(wildcard flow/fcg_partition_eco/*) $(wildcard flow/fcg_top_eco/*)

HANDOFF_LIBS = TOP_LIBS_slow="$(TOP_STDCELL_slow)" TOP_LIBS_typ="$(TOP_STDCELL_typ)" TOP_LIBS_fast="$(TOP_STDCELL_fast)" \
	PARTITION_LIBS_slow="$(TOP_STDCELL_slow) $(TOP_SRAM_slow)"

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

handoff-frozen:
	$(HANDOFF_LIBS) HANDOFF_OUT=$(HANDOFF)/frozen PARTITION_BUILD=$(PARTITION_BUILD) TOP_BUILD=$(TOP_BUILD) \
		PARTITION_SIGNOFF=$(SIGNOFF_OUT)/fcg_partition TOP_SIGNOFF=$(SIGNOFF_OUT)/fcg_top \
		flow/handoff/handoff.sh

handoff-eco:
	$(HANDOFF_LIBS) HANDOFF_OUT=$(HANDOFF)/eco PARTITION_BUILD=$(ECO_PARTITION_BUILD) TOP_BUILD=$(ECO_TOP_BUILD) \
		PARTITION_SIGNOFF=$(ECO_OUT)/fcg_partition_eco TOP_SIGNOFF=$(ECO_OUT)/fcg_top_eco \
		ECO_FILES="$(HANDOFF_ECO_FILES)" flow/handoff/handoff.sh
