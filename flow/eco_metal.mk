# Metal-only ECO on spare cells, included by the top Makefile after flow/flow.mk

ECO_BASE ?= $(FLOW_OUT)
ECO_CHANGES ?=
ECO_NAME = $(basename $(notdir $(ECO_CHANGES)))
ECO_OUT ?= build/eco-$(ECO_NAME)
ECO_LOGS = $(ECO_OUT)/logs
ECO_ENV = PLATFORM_TCL=$(ECO_BASE)/platform/platform.tcl OUT_DIR=$(ECO_OUT) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC)
ECO_SCRIPTS := flow/eco_metal.tcl $(FLOW_LAYOUT_COMMON)

.PHONY: eco-metal eco-signoff eco-metal-rehearsal eco-metal-guard-test

ifneq ($(filter eco-metal,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHANGES),)
$(error eco-metal: ECO_CHANGES names no change list)
endif
endif

eco-metal: $(ECO_OUT)/6_final.gds $(ECO_OUT)/1_synth.v

# Equivalence compares the ECO's netlist with the base's synthesized one.
$(ECO_OUT)/1_synth.v: $(ECO_BASE)/1_synth.v
	mkdir -p $(ECO_LOGS)
	cp $< $@

# Edit, guard and routing of the touched nets. A round that stops on a pin
# without access starts again from the base with that pin's net cleared
# too, up to the rounds of flow/layout_settings.tcl, as the hold ECO does.
$(ECO_OUT)/5_3_eco.odb: $(ECO_BASE)/6_final.odb $(ECO_CHANGES) $(ECO_SCRIPTS)
	mkdir -p $(ECO_LOGS)
	cp $(ECO_CHANGES) $(ECO_OUT)/changes.eco
	rm -f $@ $@.clear_nets $@.retry $(ECO_LOGS)/5_3_eco.log
	set -o pipefail; round=1; \
	while ! $(ECO_ENV) ECO_STEP=apply ECO_IN=$(ECO_BASE)/6_final.odb ECO_CHANGES=$(ECO_CHANGES) \
	  ECO_ROUND=$$round ECO_CLEAR_NETS=$@.clear_nets $(FLOW_OPENROAD) flow/eco_metal.tcl \
	  2>&1 | tee -a $(ECO_LOGS)/5_3_eco.log; do \
	  test -f $@.retry || exit 1; \
	  rm -f $@.retry; round=$$((round + 1)); \
	done

# The base's finishing script, on the ECO's folder; its fill step must find
# no room, which the comparison with the base holds it to.
# A failed step removes the database, which finish.tcl writes before its
# extraction and reports.
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/5_3_eco.odb flow/finish.tcl $(FLOW_LAYOUT_COMMON)
	set -o pipefail; \
	$(ECO_ENV) $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_finish.log && \
	$(ECO_ENV) ECO_STEP=compare ECO_IN=$(ECO_BASE)/6_final.odb ECO_FINAL=$@ \
	  $(FLOW_OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_LOGS)/6_compare.log || { rm -f $@; exit 1; }

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb
	set -o pipefail; $(ECO_ENV) tclsh flow/stream.tcl 2>&1 | tee $(ECO_LOGS)/6_stream.log

eco-signoff:
	@test -f $(ECO_OUT)/6_final.gds || { echo "eco-signoff: no $(ECO_OUT)/6_final.gds; run make eco-metal first"; exit 1; }
	signoff run signoff/mailbox_engine_eco.toml -D flow_out=$(ECO_OUT) -D eco_base=$(ECO_BASE) \
	  -j $(THREADS) --out build/signoff-eco

# Change list that keeps the function, for a rehearsal on the base. A placed
# database has no parasitics: set ECO_REHEARSAL_SPEF empty for placement
# estimates.
ECO_REHEARSAL_DB ?= $(ECO_BASE)/6_final.odb
ECO_REHEARSAL_SPEF ?= $(ECO_BASE)/6_final.spef
ECO_REHEARSAL_LIST ?= tests/cases/rehearsal.eco

eco-metal-rehearsal:
	$(ECO_ENV) ECO_STEP=rehearsal ECO_IN=$(ECO_REHEARSAL_DB) ECO_SPEF=$(ECO_REHEARSAL_SPEF) \
	  ECO_LIST=$(ECO_REHEARSAL_LIST) $(FLOW_OPENROAD) flow/eco_metal.tcl
	cat $(ECO_REHEARSAL_LIST)

# The guard on the lists of tests/cases, stopped before routing, on any
# database with spares (tests/eco_metal_guard.sh)
ECO_GUARD_DB ?= $(FLOW_OUT)/3_place.odb

eco-metal-guard-test:
	tests/eco_metal_guard.sh $(ECO_GUARD_DB) $(ECO_BASE)/platform/platform.tcl build/eco-guard-test
