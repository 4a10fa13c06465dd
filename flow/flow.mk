# Implementation flow of the mailbox engine, included by the top Makefile

THREADS ?= 8
FLOW_OUT := build/mailbox_engine
FLOW_PLATFORM := $(FLOW_OUT)/platform/platform.tcl
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/func.sdc
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_ENV = PLATFORM_TCL=$(FLOW_PLATFORM) OUT_DIR=$(FLOW_OUT) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC)
FLOW_OPENROAD := openroad -no_splash -no_init -exit
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/supplies.tcl $(FLOW_SDC)

# Content stamps
# A stage is redone when the content of its scripts or sources changes, not
# their dates, so a fresh checkout reuses a build folder kept from before.
FLOW_STAMPS = $(FLOW_OUT)/stamps
FLOW_STAGE_INPUTS_platform = flow/setup.tcl
FLOW_STAGE_INPUTS_synth = flow/synth.tcl $(FLOW_RTL)
FLOW_STAGE_INPUTS_floorplan = flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON)
FLOW_STAGE_INPUTS_place = $(FLOW_PLACE_SCRIPTS)

.PHONY: flow-force
$(FLOW_STAMPS)/%.md5: flow-force
	@mkdir -p $(FLOW_STAMPS)
	@md5sum $(FLOW_STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The database written last, which the checks read
FLOW_DATABASES = $(wildcard $(FLOW_OUT)/3_1_place_gp.odb $(FLOW_OUT)/3_place.odb \
	$(FLOW_OUT)/4_cts.odb $(FLOW_OUT)/5_route.odb $(FLOW_OUT)/6_final.odb)
FLOW_LATEST_DB = $(firstword $(if $(FLOW_DATABASES),$(shell ls -t $(FLOW_DATABASES))) $(FLOW_OUT)/3_1_place_gp.odb)

.PHONY: setup synth floorplan place cts route finish ci-flow
.PHONY: check-floorplan check-cells check-slvt check-no256x128 check-scan-enable check-spares check-spares-self-test

setup: $(FLOW_PLATFORM)
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
finish: $(FLOW_OUT)/6_final.gds

# Platform
$(FLOW_PLATFORM): $(FLOW_STAMPS)/platform.md5
	tclsh flow/setup.tcl $(FLOW_OUT)/platform

# Synthesis
# Sign-off reads the netlist as 1_synth.v. synth.v names the same file.
$(FLOW_OUT)/1_synth.v: $(FLOW_PLATFORM) $(FLOW_STAMPS)/synth.md5
	mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	ln -sf 1_synth.v $(FLOW_OUT)/synth.v

# Floorplan
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v $(FLOW_STAMPS)/floorplan.md5
	set -o pipefail; $(FLOW_ENV) $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log

# Placement
FLOW_PLACE_SCRIPTS := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl flow/gate.tcl $(FLOW_COMMON)

FLOW_TIMING_DRIVEN := 1

$(FLOW_OUT)/3_1_place_gp.odb: $(FLOW_OUT)/2_floorplan.odb $(FLOW_STAMPS)/place.md5
	set -o pipefail; $(FLOW_ENV) PLACE_STEP=global PLACE_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) \
	  $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_place_gp.log
	echo $(FLOW_TIMING_DRIVEN) > $(FLOW_OUT)/3_1_place_gp.timing_driven

# A global placement left from CI has no timing weights, so it is redone.
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_1_place_gp.odb $(FLOW_STAMPS)/place.md5
	grep -qx 1 $(FLOW_OUT)/3_1_place_gp.timing_driven || \
	  { rm -f $(FLOW_OUT)/3_1_place_gp.odb; $(MAKE) $(FLOW_OUT)/3_1_place_gp.odb; }
	set -o pipefail; $(FLOW_ENV) PLACE_STEP=repair $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_2_place_repair.log
	set -o pipefail; $(FLOW_ENV) PLACE_STEP=legal $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log

# Clock tree, routing, ECO and finishing
FLOW_LAYOUT_COMMON := $(FLOW_COMMON) flow/layout_settings.tcl
FLOW_STAGE_INPUTS_cts = flow/cts.tcl flow/spare_clocks.tcl flow/gate_split.tcl flow/tree_balance.tcl flow/clock_drivers.tcl flow/gate_balance.tcl flow/port_skew.tcl flow/scan_reorder.tcl flow/hold.tcl \
	constraints/shift.sdc $(FLOW_LAYOUT_COMMON)
FLOW_STAGE_INPUTS_global_route = flow/global_route.tcl flow/clock_slew.tcl flow/route_adjust.tcl flow/grt_hold.tcl \
	flow/eco_hold.sdc $(FLOW_LAYOUT_COMMON)
FLOW_STAGE_INPUTS_route = flow/detail_route.tcl $(FLOW_LAYOUT_COMMON)
FLOW_STAGE_INPUTS_eco = flow/eco.tcl flow/eco_hold_swap.tcl flow/extract.tcl flow/eco_hold.sdc $(FLOW_LAYOUT_COMMON)
FLOW_STAGE_INPUTS_eco_setup = flow/eco_setup.tcl flow/extract.tcl $(FLOW_LAYOUT_COMMON)
FLOW_STAGE_INPUTS_finish = flow/finish.tcl flow/stream.tcl $(FLOW_LAYOUT_COMMON)

.PHONY: global-route eco gds clock-reports

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb $(FLOW_STAMPS)/cts.md5
	set -o pipefail; $(FLOW_ENV) CTS_STEP=tree $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log
	set -o pipefail; $(FLOW_ENV) CTS_STEP=legal $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_2_cts_legal.log
	set -o pipefail; $(FLOW_ENV) HOLD_IN=$(FLOW_OUT)/4_2_cts_setup.odb HOLD_OUT=$(FLOW_OUT)/4_3_cts_hold.odb \
	  HOLD_SDC=constraints/func.sdc $(FLOW_OPENROAD) flow/hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_3_hold_func.log
	set -o pipefail; $(FLOW_ENV) HOLD_IN=$(FLOW_OUT)/4_3_cts_hold.odb HOLD_OUT=$@ \
	  HOLD_SDC=constraints/shift.sdc $(FLOW_OPENROAD) flow/hold.tcl 2>&1 | tee $(FLOW_LOGS)/4_4_hold_shift.log

# Global route with setup and hold repair at SS, then hold at FF twice and
# setup at SS once more on global-route parasitics, each in a session of its
# own (flow/grt_hold.tcl); the last writes the database and the guides. The
# second hold session judges the first one's repair on a fresh global route.
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/4_cts.odb $(FLOW_STAMPS)/global_route.md5
	set -o pipefail; $(FLOW_ENV) $(FLOW_OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_global_route.log
	set -o pipefail; $(FLOW_ENV) GRT_STEP=hold GRT_IN=$(FLOW_OUT)/5_1_1_grt_setup.odb GRT_OUT=$(FLOW_OUT)/5_1_2_grt_hold.odb \
	  $(FLOW_OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_2_grt_hold.log
	set -o pipefail; $(FLOW_ENV) GRT_STEP=hold GRT_IN=$(FLOW_OUT)/5_1_2_grt_hold.odb GRT_OUT=$(FLOW_OUT)/5_1_3_grt_hold.odb \
	  $(FLOW_OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_3_grt_hold.log
	set -o pipefail; $(FLOW_ENV) GRT_STEP=setup GRT_IN=$(FLOW_OUT)/5_1_3_grt_hold.odb GRT_OUT=$@ \
	  $(FLOW_OPENROAD) flow/grt_hold.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_4_grt_setup.log

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_1_grt.odb $(FLOW_STAMPS)/route.md5
	set -o pipefail; $(FLOW_ENV) $(FLOW_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_detail_route.log

# Hold at the fast corner, then setup at the slow corner, each a stage of its
# own. The routed database's parasitics come from a session of their own
# before each step. The hold step covers the SI pins of shift mode as well
# (flow/eco_hold.sdc). It first gives cells on the failing paths their RVT
# twins where setup at SS allows, in two sessions (flow/eco_hold_swap.tcl),
# which routes nothing; then, if anything is still under the trigger of
# flow/eco.tcl, it adds buffers and routes them; when the router stops
# on a pin without access the stage starts again in a new session from the
# routed database, with that pin's net cleared too (flow/eco.tcl), up to the
# rounds that flow/layout_settings.tcl allows. The setup step swaps
# threshold voltages alone, which moves no pin (flow/eco_setup.tcl).
FLOW_EXTRACT = $(FLOW_ENV) EXTRACT_DB=$(1) EXTRACT_SPEF=$(2) $(FLOW_OPENROAD) flow/extract.tcl
FLOW_ECO = $(FLOW_ENV) ECO_IN=$(1) ECO_SPEF=$(2) ECO_OUT=$(3) ECO_CORNER=$(4) ECO_STEP=$(5) \
	ECO_SDC=$(6) $(FLOW_OPENROAD) flow/eco.tcl

$(FLOW_OUT)/5_3_1_eco_hold.odb: $(FLOW_OUT)/5_route.odb $(FLOW_STAMPS)/eco.md5
	set -o pipefail; $(call FLOW_EXTRACT,$(FLOW_OUT)/5_route.odb,$(FLOW_OUT)/5_route.spef) \
	  2>&1 | tee $(FLOW_LOGS)/5_3_extract.log
	set -o pipefail; $(FLOW_ENV) SWAP_STEP=find SWAP_IN=$(FLOW_OUT)/5_route.odb SWAP_SPEF=$(FLOW_OUT)/5_route.spef \
	  SWAP_LIST=$(FLOW_OUT)/5_3_0_eco_swap.list $(FLOW_OPENROAD) flow/eco_hold_swap.tcl \
	  2>&1 | tee $(FLOW_LOGS)/5_3_0_eco_swap.log
	set -o pipefail; $(FLOW_ENV) SWAP_STEP=swap SWAP_IN=$(FLOW_OUT)/5_route.odb SWAP_SPEF=$(FLOW_OUT)/5_route.spef \
	  SWAP_LIST=$(FLOW_OUT)/5_3_0_eco_swap.list SWAP_OUT=$(FLOW_OUT)/5_3_0_eco_swap.odb $(FLOW_OPENROAD) flow/eco_hold_swap.tcl \
	  2>&1 | tee -a $(FLOW_LOGS)/5_3_0_eco_swap.log
	rm -f $@.clear_nets $@.retry $(FLOW_LOGS)/5_3_1_eco_hold.log
	set -o pipefail; round=1; \
	while ! ECO_ROUND=$$round ECO_CLEAR_NETS=$@.clear_nets \
	  $(call FLOW_ECO,$(FLOW_OUT)/5_3_0_eco_swap.odb,$(FLOW_OUT)/5_route.spef,$@,FF,hold,flow/eco_hold.sdc) \
	  2>&1 | tee -a $(FLOW_LOGS)/5_3_1_eco_hold.log; do \
	  test -f $@.retry || exit 1; \
	  rm -f $@.retry; round=$$((round + 1)); \
	done

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_3_1_eco_hold.odb $(FLOW_STAMPS)/eco_setup.md5
	set -o pipefail; $(call FLOW_EXTRACT,$(FLOW_OUT)/5_3_1_eco_hold.odb,$(FLOW_OUT)/5_3_1_eco_hold.spef) \
	  2>&1 | tee $(FLOW_LOGS)/5_3_2_extract.log
	set -o pipefail; $(FLOW_ENV) ECO_IN=$(FLOW_OUT)/5_3_1_eco_hold.odb ECO_SPEF=$(FLOW_OUT)/5_3_1_eco_hold.spef \
	  ECO_OUT=$@ ECO_SDC=constraints/func.sdc $(FLOW_OPENROAD) flow/eco_setup.tcl \
	  2>&1 | tee $(FLOW_LOGS)/5_3_2_eco_setup.log

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_3_eco.odb $(FLOW_STAMPS)/finish.md5
	set -o pipefail; $(FLOW_ENV) $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/6_finish.log

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb
	set -o pipefail; $(FLOW_ENV) tclsh flow/stream.tcl 2>&1 | tee $(FLOW_LOGS)/6_stream.log

global-route: $(FLOW_OUT)/5_1_grt.odb
eco: $(FLOW_OUT)/5_3_eco.odb
gds: $(FLOW_OUT)/6_final.gds

# Views for chip integration
# Each corner's timing view (flow/views.tcl) and each mode's SDC at that
# corner (flow/view_sdc.tcl) come from sessions of their own, because the
# view is written without the SDC's port driver and the SDC with it.
FLOW_VIEW_CORNERS := SS TT FF
FLOW_VIEW_LIBS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_OUT)/views/mailbox_engine_$(corner).lib)
FLOW_VIEW_SDCS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(foreach mode,func shift,$(FLOW_OUT)/views/mailbox_engine_$(mode)_$(corner).sdc))
FLOW_VIEWS := $(FLOW_VIEW_LIBS) $(FLOW_VIEW_SDCS)
FLOW_HANDOFF := $(FLOW_OUT)/handoff

$(FLOW_OUT)/views/mailbox_engine_%.lib: $(FLOW_OUT)/6_final.odb flow/views.tcl flow/view_derates.tcl constraints/func.sdc
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=$* $(FLOW_OPENROAD) flow/views.tcl \
	  2>&1 | tee $(FLOW_LOGS)/7_view_$*.log

$(FLOW_OUT)/views/mailbox_engine_func_%.sdc: $(FLOW_OUT)/6_final.odb flow/view_sdc.tcl constraints/func.sdc
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=$* VIEW_MODE=func $(FLOW_OPENROAD) flow/view_sdc.tcl \
	  2>&1 | tee $(FLOW_LOGS)/7_sdc_func_$*.log

$(FLOW_OUT)/views/mailbox_engine_shift_%.sdc: $(FLOW_OUT)/6_final.odb flow/view_sdc.tcl constraints/shift.sdc
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(FLOW_OPENROAD) flow/view_sdc.tcl \
	  2>&1 | tee $(FLOW_LOGS)/7_sdc_shift_$*.log

.PHONY: views handoff handoff-check handoff-self-test
views: $(FLOW_VIEWS)

handoff: $(FLOW_OUT)/6_final.gds $(FLOW_VIEWS)
	rm -rf $(FLOW_HANDOFF)
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_OUT)/6_final.gds $(FLOW_HANDOFF)/mailbox_engine.gds
	cp $(FLOW_OUT)/6_final.lef $(FLOW_HANDOFF)/mailbox_engine.lef
	cp $(FLOW_OUT)/6_final.v $(FLOW_HANDOFF)/mailbox_engine.v
	cp $(FLOW_OUT)/6_final_pg.v $(FLOW_HANDOFF)/mailbox_engine_pg.v
	cp $(FLOW_OUT)/6_final.spef $(FLOW_HANDOFF)/mailbox_engine.spef
	cp $(FLOW_VIEW_LIBS) $(FLOW_HANDOFF)/
	for corner in $(FLOW_VIEW_CORNERS); do \
	  for mode in func shift; do \
	    cp $(FLOW_OUT)/views/mailbox_engine_$${mode}_$$corner.sdc $(FLOW_HANDOFF)/ || exit 1; \
	  done; \
	done

# Read-back of every view with the tool that uses it, and the port timing of
# the slow view against the port budgets (tests/handoff_check.sh)
handoff-check: handoff
	tests/handoff_check.sh $(FLOW_HANDOFF) $(FLOW_PLATFORM) $(FLOW_OUT)/handoff_check

handoff-self-test: handoff
	tests/handoff_check.sh --self-test $(FLOW_HANDOFF) $(FLOW_PLATFORM) $(FLOW_OUT)/handoff_self_test

# Insertion delay and skew at the port registers and the banks, one corner a
# session, on the tree with placement parasitics and on the final layout
clock-reports: $(FLOW_OUT)/6_final.odb
	for corner in SS FF; do \
	  $(FLOW_ENV) CORNER=$$corner CLOCK_DB=$(FLOW_OUT)/4_cts.odb \
	    $(FLOW_OPENROAD) flow/clock_report.tcl > $(FLOW_OUT)/4_cts_clock_$$corner.rpt || exit 1; \
	  $(FLOW_ENV) CORNER=$$corner CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_SPEF=$(FLOW_OUT)/6_final.spef \
	    $(FLOW_OPENROAD) flow/clock_report.tcl > $(FLOW_OUT)/6_final_clock_$$corner.rpt || exit 1; \
	done
	grep -h "clock_report\|registers" $(FLOW_OUT)/4_cts_clock_*.rpt $(FLOW_OUT)/6_final_clock_*.rpt

# Clock tree in segments, its cells with their power and the slew inside it,
# one corner a session on the final layout with sign-off's parasitics; then
# hold before the tree stage's repair, and the hold cells of every stage by
# the endpoint they serve. TREE_RUN and TREE_SIGNOFF can name the build and
# sign-off folders of another run.
TREE_RUN ?= $(FLOW_OUT)
TREE_SIGNOFF ?= build/signoff/mailbox_engine
TREE_REPORTS := $(FLOW_OUT)/tree_breakdown
TREE_ENV = PLATFORM_TCL=$(TREE_RUN)/platform/platform.tcl THREADS=$(THREADS)
TREE_STAGES = tree-func:$(TREE_RUN)/4_2_cts_setup.odb:$(TREE_RUN)/4_3_cts_hold.odb \
	tree-shift:$(TREE_RUN)/4_3_cts_hold.odb:$(TREE_RUN)/4_cts.odb \
	global-route:$(TREE_RUN)/5_1_1_grt_setup.odb:$(TREE_RUN)/5_1_3_grt_hold.odb \
	routed-eco:$(TREE_RUN)/5_route.odb:$(TREE_RUN)/5_3_1_eco_hold.odb

.PHONY: tree-breakdown
tree-breakdown:
	mkdir -p $(TREE_REPORTS)
	for corner in SS TT FF; do \
	  $(TREE_ENV) CORNER=$$corner TREE_DB=$(TREE_RUN)/6_final.odb \
	    TREE_SPEF=$(TREE_SIGNOFF)/parasitics/$$corner.spef SDC_FILE=constraints/func.sdc \
	    TREE_POWER=$(TREE_SIGNOFF)/power/instances.tsv TREE_SUMMARY=$(TREE_SIGNOFF)/report.json \
	    TREE_MOVES=$(TREE_RUN)/logs/4_cts.log \
	    $(FLOW_OPENROAD) flow/tree_breakdown.tcl > $(TREE_REPORTS)/tree_$$corner.rpt 2>&1 \
	    || { tail -3 $(TREE_REPORTS)/tree_$$corner.rpt; exit 1; }; \
	done
	$(TREE_ENV) CORNER=FF HOLD_DB=$(TREE_RUN)/4_2_cts_setup.odb SDC_FILE=constraints/func.sdc \
	  $(FLOW_OPENROAD) flow/hold_cells.tcl > $(TREE_REPORTS)/hold_before_FF.rpt 2>&1 \
	  || { tail -3 $(TREE_REPORTS)/hold_before_FF.rpt; exit 1; }
	$(TREE_ENV) CORNER=FF HOLD_DB=$(TREE_RUN)/6_final.odb HOLD_SPEF=$(TREE_SIGNOFF)/parasitics/FF.spef \
	  SDC_FILE=flow/eco_hold.sdc HOLD_STAGES="$(TREE_STAGES)" \
	  $(FLOW_OPENROAD) flow/hold_cells.tcl > $(TREE_REPORTS)/hold_cells_FF.rpt 2>&1 \
	  || { tail -3 $(TREE_REPORTS)/hold_cells_FF.rpt; exit 1; }
	grep -hv "^\[" $(TREE_REPORTS)/*.rpt

# Hold slack at FF, routed less global route, per endpoint of a run's own
# databases (flow/hold_delta.tcl), one session each; TREE_RUN names the run
.PHONY: hold-delta
hold-delta:
	mkdir -p $(TREE_REPORTS)
	$(TREE_ENV) OUT_DIR=$(TREE_REPORTS) SDC_FILE=constraints/func.sdc HOLD_DELTA_STEP=grt \
	  HOLD_DELTA_DB=$(TREE_RUN)/5_1_grt.odb HOLD_DELTA_OUT=$(TREE_REPORTS)/hold_grt_FF.tsv \
	  $(FLOW_OPENROAD) flow/hold_delta.tcl > $(TREE_REPORTS)/hold_grt_FF.log 2>&1 \
	  || { tail -3 $(TREE_REPORTS)/hold_grt_FF.log; exit 1; }
	$(TREE_ENV) OUT_DIR=$(TREE_REPORTS) SDC_FILE=constraints/func.sdc HOLD_DELTA_STEP=routed \
	  HOLD_DELTA_DB=$(TREE_RUN)/5_route.odb HOLD_DELTA_SPEF=$(TREE_RUN)/5_route.spef \
	  HOLD_DELTA_OUT=$(TREE_REPORTS)/hold_routed_FF.tsv \
	  $(FLOW_OPENROAD) flow/hold_delta.tcl > $(TREE_REPORTS)/hold_routed_FF.log 2>&1 \
	  || { tail -3 $(TREE_REPORTS)/hold_routed_FF.log; exit 1; }
	HOLD_DELTA_STEP=compare HOLD_DELTA_GRT=$(TREE_REPORTS)/hold_grt_FF.tsv \
	  HOLD_DELTA_ROUTED=$(TREE_REPORTS)/hold_routed_FF.tsv \
	  $(FLOW_OPENROAD) flow/hold_delta.tcl | tee $(TREE_REPORTS)/hold_delta_FF.rpt

# Power in the bench workload on a stage's database (flow/power_estimate.tcl):
# POWER_DB, POWER_ACTIVITY (sign-off's activity/activity.tcl of an earlier run
# on the same RTL), POWER_SPEF for a routed database, POWER_RUN for the build
# folder whose platform copy is read.
POWER_RUN ?= $(FLOW_OUT)
POWER_DB ?= $(FLOW_OUT)/4_cts.odb
POWER_ACTIVITY ?= build/signoff/mailbox_engine/activity/activity.tcl
POWER_SPEF ?=

.PHONY: power-estimate
power-estimate:
	PLATFORM_TCL=$(POWER_RUN)/platform/platform.tcl THREADS=$(THREADS) POWER_DB=$(POWER_DB) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) SDC_FILE=constraints/func.sdc \
	  $(FLOW_OPENROAD) flow/power_estimate.tcl 2>&1 | grep -v "^\[WARNING STA-1212\]"; \
	  exit $${PIPESTATUS[0]}

# CI: synthesis, floorplan and global placement at full size. The placement
# step stops on an unconstrained endpoint, an unmatched constraint, a bad
# macro or a floating supply pin, and the floorplan check follows. CI places
# without timing weights, because their trial repairs take 10 to 15 minutes
# at full size.
ci-flow: FLOW_TIMING_DRIVEN := 0
ci-flow: $(FLOW_OUT)/3_1_place_gp.odb check-floorplan

# Checks
check-floorplan: $(FLOW_OUT)/3_1_place_gp.odb
	FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_ODB=$(FLOW_OUT)/2_floorplan.odb \
	PLACED_ODB=$(FLOW_LATEST_DB) $(FLOW_OPENROAD) checks/floorplan.tcl

check-cells: $(FLOW_OUT)/1_synth.v
	CHECK_INPUT=$(FLOW_OUT)/1_synth.v $(FLOW_OPENROAD) checks/cell_count.tcl

check-slvt: $(FLOW_OUT)/3_1_place_gp.odb
	CHECK_INPUT=$(FLOW_LATEST_DB) $(FLOW_OPENROAD) checks/slvt_share.tcl

check-no256x128: $(FLOW_OUT)/1_synth.v
	CHECK_INPUT=$(FLOW_OUT)/1_synth.v $(FLOW_OPENROAD) checks/no_256x128.tcl
	$(if $(wildcard $(FLOW_OUT)/*.odb),CHECK_INPUT=$(FLOW_LATEST_DB) $(FLOW_OPENROAD) checks/no_256x128.tcl)

# Scan shift simulation through every chain of the final layout, and the
# check's own test on broken copies of a database
.PHONY: scan-shift scan-shift-self-test
scan-shift: $(FLOW_OUT)/6_final.odb
	tests/scan_shift.sh $(FLOW_OUT)/6_final.odb

scan-shift-self-test: $(FLOW_OUT)/3_place.odb
	tests/scan_shift.sh --self-test $(FLOW_OUT)/3_place.odb

# Spare cells on the newest database: mix, reach, share and dont_touch; the
# self-test deletes clusters spare_c1* and passes only if the check fails
check-spares: $(FLOW_OUT)/3_1_place_gp.odb
	FLOW_SETTINGS=flow/settings.tcl CHECK_INPUT=$(FLOW_LATEST_DB) $(FLOW_OPENROAD) checks/spare_cover.tcl

check-spares-self-test: $(FLOW_OUT)/3_1_place_gp.odb
	set -o pipefail; ! FLOW_SETTINGS=flow/settings.tcl CHECK_INPUT=$(FLOW_LATEST_DB) SPARE_DROP='spare_c1*' \
	  $(FLOW_OPENROAD) checks/spare_cover.tcl 2>&1 | tee $(FLOW_OUT)/spare_cover_self_test.log
	grep -q "placed cells farther than" $(FLOW_OUT)/spare_cover_self_test.log
	grep -q "deleted for the test" $(FLOW_OUT)/spare_cover_self_test.log

check-scan-enable: $(FLOW_OUT)/6_final.odb
	CHECK_INPUT=$(FLOW_OUT)/6_final.odb $(FLOW_OPENROAD) checks/scan_enable.tcl

# Layout picture of the README, from the newest placed database (needs ImageMagick)
picture: $(FLOW_OUT)/3_1_place_gp.odb
	PICTURE_ODB=$(FLOW_LATEST_DB) PICTURE_DUMP=$(FLOW_OUT)/picture.txt $(FLOW_OPENROAD) flow/picture.tcl
	/usr/bin/python3 flow/picture.py $(FLOW_OUT)/picture.txt doc/layout.png

# Slack of the placed design at the fast corner (hold) and the slow one
place-corners: $(FLOW_OUT)/3_place.odb
	$(FLOW_ENV) CORNER=FF $(FLOW_OPENROAD) flow/report_corner.tcl
	$(FLOW_ENV) CORNER=SS $(FLOW_OPENROAD) flow/report_corner.tcl
