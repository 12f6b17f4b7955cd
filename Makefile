# odp_tracker: synthesis to global route through ORFS, and the project's own checks

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# the unit benches read the kit through it
export FLOW_HOME
PYTHON ?= python3
KLAYOUT ?= klayout
BUILD ?= build/flow
VARIANT ?= base
NUM_CORES ?= 8
# The detailed router alone gets more threads; at 13 it took 47 GB (run r08).
ROUTE_CORES ?= 10

CONFIG := flow/odp_tracker/config.mk

# RTL revision: base (rtl/ as frozen), or eco1, eco2 and eco (both), each a copy of rtl/ with
# the patches in eco/ applied, in build/rtl/REVISION
RTL_REV ?= base
DESIGN_FILE := $(if $(filter base,$(RTL_REV)),design.json,$(shell $(PYTHON) flow/scripts/rtl_revision.py . $(RTL_REV)))
ifeq ($(DESIGN_FILE),)
$(error RTL revision $(RTL_REV) could not be built)
endif
RTL_FILES ?= $(shell $(PYTHON) flow/scripts/rtl_files.py . $(DESIGN_FILE))
SDC_FILE ?= constraints/odp_tracker.func.sdc
SDC_SOURCES = flow/scripts/flow.sdc $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/$(VARIANT)/results
REPORTS := $(WORK)/$(VARIANT)/reports
LOGS := $(WORK)/$(VARIANT)/logs
STAMPS := $(WORK)/$(VARIANT)/stamps

# The platform file overwrites DONT_USE_CELLS, so the flow gets it here.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(LOGS) OBJECTS_DIR=$(WORK)/$(VARIANT)/objects \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" ODP_FUNC_SDC=$(abspath $(SDC_FILE)) \
	DONT_USE_CELLS="$(DONT_USE)" $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH))

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# threshold swap from the routed database to the one that the final report reads
VT_ENV = ODP_VT_DB=$(RESULTS)/6_1_routed.odb ODP_VT_OUT=$(RESULTS)/6_1_fill.odb \
	ODP_VT_RECORD=$(REPORTS)/vt_swap.txt ODP_SHIFT_SDC=$(abspath constraints/odp_tracker.shift.sdc)
VT_SWAP = env $(VT_ENV) $(call ORFS_RUN,flow/scripts/vt_swap.tcl,6_1_vt_swap) && \
	env $(VT_ENV) $(call ORFS_RUN,flow/scripts/vt_swap_apply.tcl,6_1_vt_swap_apply)

LIB_TCL := $(wildcard flow/lib/*.tcl) flow/odp_tracker/setup.tcl

.PHONY: all synth floorplan place groute cts grt route final flow-ci pictures picture-final check-floorplan check-floorplan-selftest clean FORCE
all: groute

# Each stage stamp holds a hash of the stage's own inputs: its scripts, its
# section of the config and the make variables. It is rewritten only when that
# hash changes, so a stage reruns when the content of its inputs changes and
# not when a file is merely touched.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); sed -n '/^# $(2)$$/,/^# $(3)$$/p' $(CONFIG); echo '$(FLOW_VARS)'; $(if $(4),echo '$(4)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(notdir $@)"; fi
endef

FLOW_VARS = $(RTL_FILES) $(SDC_FILE) $(DONT_USE) $(CORE_WIDTH)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_SOURCES),sources,floorplan)

$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/odp_tracker/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/floorplan_check.tcl flow/scripts/fastroute.tcl,floorplan,placement)

$(STAMPS)/place.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/scripts/scan_stitch.tcl flow/scripts/scan_buffers.tcl flow/scripts/place_connect.tcl,placement,clock tree)

$(STAMPS)/groute.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/scripts/groute.tcl flow/scripts/groute_report.tcl,placement,clock tree)

# synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(PYTHON) scripts/slvt_share.py $(RESULTS)/1_synth.v

# floorplan: outline, macros, keep-outs, pins, taps, grid and the scan flop swap
# All of it is built in the floorplan step's hook, so the stock macro, tap and
# grid steps are not run.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.sdc $(RESULTS)/2_floorplan.sdc
	$(call ORFS_RUN,flow/scripts/floorplan_check.tcl,2_5_floorplan_check)
	cp $(RESULTS)/2_1_floorplan.odb $@

# placement: global (timing driven), scan stitch, repair, detailed
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

# global route over the placed design, for the congestion map
groute: $(RESULTS)/3_7_groute.odb
$(RESULTS)/3_7_groute.odb: $(RESULTS)/3_place.odb $(STAMPS)/groute.sha
	$(call ORFS_RUN,flow/scripts/groute.tcl,3_7_groute)
	$(call ORFS_RUN,flow/scripts/groute_report.tcl,3_7_groute_report)

$(STAMPS)/cts.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/odp_tracker/clock.tcl flow/odp_tracker/clock_trunk.tcl flow/odp_tracker/clock_balance.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_buffers.tcl flow/scripts/flow.sdc,clock tree,routing)

$(STAMPS)/route.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/scripts/fastroute.tcl flow/scripts/global_route.tcl,routing,detailed routing)

$(STAMPS)/drt.sha: FORCE
	$(call stamp,$(LIB_TCL),detailed routing,route repair)

$(STAMPS)/repair.sha: FORCE
	$(call stamp,$(LIB_TCL) flow/scripts/fastroute.tcl flow/scripts/route_repair_extract.tcl flow/scripts/route_repair.tcl flow/scripts/route_repair_detail.tcl flow/scripts/detail_route_retry.tcl flow/scripts/route_repair_full.tcl flow/scripts/route_repair_drt.tcl,route repair,finishing,ROUTE_REPAIR=$(ROUTE_REPAIR))

$(STAMPS)/final.sha: FORCE
	$(call stamp,$(LIB_TCL),finishing,end)

$(STAMPS)/vt.sha: FORCE
	$(call stamp,flow/scripts/vt_swap.tcl flow/scripts/vt_swap_apply.tcl,finishing,end)

# clock tree, with the SRAM clock pins hung on the register tree and timing
# repaired at both corners against the SDC read again on the built tree
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global route with repair and antennas
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(call ORFS_RUN,flow/scripts/global_route.tcl,5_1_grt)

# detailed route; then, if asked, timing repair on its extracted parasitics;
# then fill cells. ROUTE_REPAIR picks the repair and how the repaired design
# is routed:
#   none         no repair; the detailed route is final. In run r28 the
#                repair and the second whole route took 72 of the flow's 197
#                minutes and took setup from -63.1 to -103.4 ps (hold from
#                -7.4 to -3.7 ps).
#   full         every wire is removed and the design routed again along the
#                global routes that followed the edits (route_repair_full.tcl,
#                route_repair_drt.tcl; the base of runs r23 and r28)
#   incremental  only the changed nets are routed again (route_repair.tcl,
#                route_repair_detail.tcl); an attempt that ends in DRT-1231 on
#                pins not named before starts another, up to four, and then
#                every net is routed along its global route (run r25, whose
#                edits lost 97 ps of setup on the extracted routes)
ROUTE_REPAIR ?= none
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_2_route_first.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.sha
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_first.odb $(STAMPS)/repair.sha
ifeq ($(ROUTE_REPAIR),none)
	cp $(RESULTS)/5_2_route_first.odb $(RESULTS)/5_2_route.odb
else ifeq ($(ROUTE_REPAIR),full)
	$(call ORFS_RUN,flow/scripts/route_repair_full.tcl,5_2_route_repair)
	$(call ORFS_RUN,flow/scripts/route_repair_drt.tcl,5_2_route_repair_drt) NUM_CORES=$(ROUTE_CORES)
else
	$(call ORFS_RUN,flow/scripts/route_repair_extract.tcl,5_2_route_repair_extract)
	rm -f $(RESULTS)/5_2_route_repair_open.txt
	$(call ORFS_RUN,flow/scripts/route_repair.tcl,5_2_route_repair) NUM_CORES=$(ROUTE_CORES)
	for try in 1 2 3 4 all; do \
	  if $(call ORFS_RUN,flow/scripts/route_repair_detail.tcl,5_2_route_repair_detail_$$try) NUM_CORES=$(ROUTE_CORES) \
	      ODP_DETAIL_ALL=$$(test $$try = all && echo 1 || echo 0); then break; fi; \
	  test -f $(RESULTS)/5_2_route_repair_retry -a $$try != all || exit 1; \
	done
endif
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill; then the threshold swap on the routed database (vt_swap.tcl), the final
# database, netlist and the GDS. 6_1_routed is the database ahead of the swap, where the ECO
# stages start: a swap moves no cell and no wire, and each revision gets its own.
final: $(RESULTS)/6_final.gds
ifeq ($(filter eco1 eco2 eco,$(or $(ECO_REV),$(VARIANT))),)
$(RESULTS)/6_1_routed.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_routed.sdc
	cp $(RESULTS)/6_1_fill.odb $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_1_routed.odb $(STAMPS)/vt.sha
	$(VT_SWAP)
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
endif

# Hand-off views of a routed variant, in results/handoff: GDS, netlist, LEF
# abstract, SPEF and a Liberty model at each corner, and the SDC of each mode,
# then the views check and the trial top on the new views. The flow's final
# files are only read here, so no flow stage reruns.
HANDOFF := $(RESULTS)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC := $(WORK)/$(VARIANT)/objects/handoff_views.sdc
HANDOFF_ENV = ODP_HANDOFF_DB=$(RESULTS)/6_final.odb ODP_HANDOFF_DIR=$(HANDOFF) ODP_HANDOFF_SDC=$(HANDOFF_SDC)
HANDOFF_VIEWS := $(HANDOFF)/odp_tracker.gds $(HANDOFF)/odp_tracker.v $(HANDOFF)/odp_tracker.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/odp_tracker_$(corner).spef $(HANDOFF)/odp_tracker_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/odp_tracker.$(mode).sdc)

.PHONY: handoff check-views check-views-selftest
handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory handoff-trial TRIAL_VIEWS=$(HANDOFF)

$(RESULTS)/6_final.odb:
	@echo "variant $(VARIANT) has no routed database $@"; exit 1

$(HANDOFF)/odp_tracker.gds $(HANDOFF)/odp_tracker.v: $(RESULTS)/6_final.odb
	@test -f $(RESULTS)/6_final$(suffix $@) || { echo "handoff: no $(RESULTS)/6_final$(suffix $@)"; exit 1; }
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final$(suffix $@) $@

$(HANDOFF)/odp_tracker.%.sdc: constraints/odp_tracker.%.sdc constraints/odp_tracker.sdc scripts/handoff_sdc.py
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_sdc.py $< $@

$(HANDOFF_SDC): constraints/odp_tracker.func.sdc constraints/odp_tracker.sdc scripts/handoff_sdc.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/handoff_sdc.py $< $@ --no-driving-cell

# one extraction for all three corners (the kit has one set of rules)
$(HANDOFF)/odp_tracker_SS.spef $(HANDOFF)/odp_tracker.lef &: $(RESULTS)/6_final.odb flow/scripts/handoff_extract.tcl
	mkdir -p $(HANDOFF)
	env $(HANDOFF_ENV) $(call ORFS_RUN,flow/scripts/handoff_extract.tcl,handoff_extract)
	mv $(HANDOFF)/odp_tracker.spef $(HANDOFF)/odp_tracker_SS.spef

$(HANDOFF)/odp_tracker_TT.spef $(HANDOFF)/odp_tracker_FF.spef: $(HANDOFF)/odp_tracker_SS.spef
	cp $< $@

# a session for each corner, with that corner's libraries alone
$(HANDOFF)/odp_tracker_%.lib: $(HANDOFF)/odp_tracker_%.spef $(HANDOFF_SDC) flow/scripts/handoff_model.tcl
	env $(HANDOFF_ENV) ODP_HANDOFF_CORNER=$* $(call ORFS_RUN,flow/scripts/handoff_model.tcl,handoff_model_$*)
	@test -s $@ || { echo "handoff: no model written for $*"; exit 1; }

# Ports of the netlist, the LEF and each Liberty model agree, and each model
# has the clocks with their checks and clock-to-output arcs.
VIEWS_DIR ?= $(HANDOFF)
check-views:
	$(PYTHON) scripts/check_views.py --netlist $(VIEWS_DIR)/odp_tracker.v --lef $(VIEWS_DIR)/odp_tracker.lef \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(VIEWS_DIR)/odp_tracker_$(corner).lib)

# A small top around a LEF abstract and SS model (the committed base views by
# default): a few pins of each edge routed with no violation, and the model timed
TRIAL_VIEWS ?= views/base
TRIAL_ORIGIN ?= 24.0 53.952
.PHONY: handoff-trial handoff-trial-selftest
handoff-trial:
	env ODP_TRIAL_VIEWS=$(abspath $(TRIAL_VIEWS)) ODP_TRIAL_DIR=$(WORK)/handoff-trial ODP_TRIAL_ORIGIN="$(TRIAL_ORIGIN)" \
		$(call ORFS_RUN,flow/scripts/handoff_trial.tcl,handoff_trial)

# Placed off the top's tracks, the block's pins must be out of the router's
# reach, and an abstract without its VSS pin must leave VSS unjoined.
TRIAL_BAD := $(WORK)/handoff-trial-bad
handoff-trial-selftest:
	if $(MAKE) --no-print-directory handoff-trial TRIAL_ORIGIN="24.0 54.0" > $(WORK)/handoff_trial_selftest.out 2>&1; then \
		echo "handoff-trial passed a block off the tracks"; exit 1; fi
	grep -E "No access point for u_block/" $(WORK)/handoff_trial_selftest.out
	mkdir -p $(TRIAL_BAD)
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(TRIAL_VIEWS)/odp_tracker.lef > $(TRIAL_BAD)/odp_tracker.lef
	cp $(TRIAL_VIEWS)/odp_tracker_SS.lib $(TRIAL_BAD)/
	if $(MAKE) --no-print-directory handoff-trial TRIAL_VIEWS=$(TRIAL_BAD) > $(WORK)/handoff_trial_selftest.out 2>&1; then \
		echo "handoff-trial passed an abstract without VSS"; exit 1; fi
	grep -E "handoff_trial: VSS NOT joined" $(WORK)/handoff_trial_selftest.out
	echo "handoff-trial-selftest: PASS (a block off the tracks and an abstract without VSS failed)"

# The views check must pass the small good views and reject each bad one, with
# the miss that its "expect:" line names; a bad file stands in for the good
# file of its kind.
VIEWS_CASES := tests/cases/views
check-views-selftest:
	mkdir -p $(WORK)
	$(PYTHON) scripts/check_views.py --netlist $(VIEWS_CASES)/good.v --lef $(VIEWS_CASES)/good.lef \
		--liberty $(VIEWS_CASES)/good.lib > $(WORK)/views_selftest.out 2>&1 || { \
		cat $(WORK)/views_selftest.out; echo "check_views failed the good views"; exit 1; }
	for bad in $(VIEWS_CASES)/bad_*; do \
		netlist=$(VIEWS_CASES)/good.v; lef=$(VIEWS_CASES)/good.lef; liberty=$(VIEWS_CASES)/good.lib; \
		case $$bad in *.v) netlist=$$bad;; *.lef) lef=$$bad;; *.lib) liberty=$$bad;; esac; \
		expect=$$(head -1 $$bad | sed -E 's/^.*expect: //; s/ \*\/$$//'); \
		if $(PYTHON) scripts/check_views.py --netlist $$netlist --lef $$lef --liberty $$liberty \
			> $(WORK)/views_selftest.out 2>&1; then echo "check_views passed $$bad"; exit 1; fi; \
		grep -qF "$$expect" $(WORK)/views_selftest.out || { \
			echo "$$bad failed without: $$expect"; cat $(WORK)/views_selftest.out; exit 1; }; \
		echo "$$bad rejected: $$expect"; \
	done

# CI: through placement, then the gates. A name in the SDC that matches
# nothing is only a warning to the timer, so its log is searched for them.
UNMATCHED := \[WARNING STA-[0-9]+\] ([a-z ]+ '[^']+' not found|no valid objects)
flow-ci: place
	$(call ORFS_RUN,flow/scripts/place_check.tcl,3_8_place_check)
	@if grep -E "$(UNMATCHED)" $(LOGS)/3_8_place_check.log; then \
		echo "flow-ci: the SDC names objects that do not exist"; exit 1; fi
	$(PYTHON) scripts/slvt_share.py $(RESULTS)/3_place.v
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(RESULTS)/3_place.odb
	$(call ORFS_RUN,flow/scripts/floorplan_facts.tcl,3_9_floorplan_facts)
	$(PYTHON) scripts/check_floorplan.py $(REPORTS)/floorplan_facts.txt

# The floorplan check must reject each of these inputs, with the miss that the
# input's "# expect:" line names.
check-floorplan-selftest:
	mkdir -p $(WORK)
	for facts in tests/cases/floorplan_*.txt; do \
		expect=$$(sed -n 's/^# expect: //p' $$facts); \
		if $(PYTHON) scripts/check_floorplan.py $$facts > $(WORK)/selftest.out 2>&1; then \
			echo "check_floorplan passed $$facts"; exit 1; fi; \
		grep -qF "$$expect" $(WORK)/selftest.out || { echo "$$facts failed without: $$expect"; cat $(WORK)/selftest.out; exit 1; }; \
		echo "$$facts rejected: $$expect"; \
	done

# small pictures of the placed layout and the congestion map, kept in runs/
pictures: $(RESULTS)/3_7_groute.odb
	$(call ORFS_RUN,flow/scripts/floorplan_facts.tcl,3_9_floorplan_facts)
	$(KLAYOUT) -zz -r flow/scripts/pictures.py -rd facts=$(REPORTS)/floorplan_facts.txt \
		-rd congestion=$(REPORTS)/3_7_congestion_map.txt -rd folder=$(REPORTS)
	for picture in placed congestion; do \
		test $$(stat -c %s $(REPORTS)/$$picture.png) -lt 300000 || { echo "$$picture.png is over 300 KB"; exit 1; }; \
		cp $(REPORTS)/$$picture.png runs/$$picture.png; \
	done

# a small picture of the final GDS (routing layers and outlines), kept in runs/
picture-final: $(RESULTS)/6_final.gds
	$(KLAYOUT) -zz -r flow/scripts/gds_picture.py -rd gds=$(RESULTS)/6_final.gds -rd out=$(REPORTS)/routed.png
	test $$(stat -c %s $(REPORTS)/routed.png) -lt 300000 || { echo "routed.png is over 300 KB"; exit 1; }
	cp $(REPORTS)/routed.png runs/routed.png

clean:
	rm -rf $(WORK)
include checks.mk
include eco.mk
