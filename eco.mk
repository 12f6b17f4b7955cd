# ECO stages: the patch between a database's netlist and the resynthesized ECO revision,
# applied to that database and routed again (plan, "The ECO stage")
#
#   make eco VARIANT=eco1    ECO 1 on the routed base
#   make eco VARIANT=eco2    ECO 2 on the routed base
#   make eco VARIANT=eco     ECO 2 on the routed eco1
#
# ECO_DB names another start database (with its .sdc beside it), ECO_SYNTH another netlist of
# the revision, ECO_REV the revision when the variant has a name of its own, and ECO_ROUTE=0
# stops after the edit (for an unrouted start).

ECO_REV ?= $(VARIANT)
ECO_FROM = $(if $(filter eco,$(ECO_REV)),eco1,base)
ECO_TAG = $(if $(filter eco1,$(ECO_REV)),eco1,eco2)
ECO_DB ?= $(WORK)/$(ECO_FROM)/results/6_1_routed.odb
ECO_SYNTH ?= $(WORK)/$(ECO_REV)_syn/results/1_synth.v
ECO_ROUTE ?= 1
ECO_PYTHON := flow/scripts/eco_diff.py flow/scripts/eco_mask.py flow/scripts/eco_logic.py scripts/scan_netlist.py
# The edit ends with a repair of the new nets' slew and capacitance and a setup repair by sizing
# (plan, "The ECO stage"); ECO_REPAIR=0 leaves it out.
ECO_REPAIR ?= 1
ECO_ENV = env ODP_ECO_START=5_9_eco_start ODP_ECO_TAG=$(ECO_TAG) ODP_ECO_PATCH=$(RESULTS)/eco.patch \
	ODP_ECO_REPAIR=$(ECO_REPAIR)

.PHONY: eco eco-patch eco-edit eco-check eco-check-selftest eco-frozen eco-frozen-selftest

# The rules below write into the variant, so they exist only for an ECO revision.
ifneq ($(filter eco1 eco2 eco,$(ECO_REV)),)
# the resynthesized ECO revision, in a variant of its own
ifeq ($(origin ECO_SYNTH),file)
$(ECO_SYNTH): FORCE
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_REV)_syn RTL_REV=$(ECO_REV)
endif

$(RESULTS)/5_9_eco_start.odb: $(ECO_DB)
	@test -f $(basename $(ECO_DB)).sdc || { echo "eco: no $(basename $(ECO_DB)).sdc beside the start database"; exit 1; }
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	cp $(basename $(ECO_DB)).sdc $(RESULTS)/5_9_eco_start.sdc
	cp $(ECO_DB) $@

$(RESULTS)/5_9_eco_start.v: $(RESULTS)/5_9_eco_start.odb flow/scripts/eco_netlist.tcl
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_netlist.tcl,5_9_eco_netlist)

# ECO 1 masks the arbiters' requests in front of the unchanged base arbiter (plan, "The ECO
# stage"): the cone comparison finds no arbiter left in the flat netlist and needs 3,397 gates.
ECO_PATCH_SCRIPT = $(if $(filter eco1,$(ECO_TAG)),flow/scripts/eco_mask.py,flow/scripts/eco_diff.py)

# eco/TAG.differs lists points that sign-off's equiv found different after an earlier edit and
# that the random patterns of the cone comparison did not show; each takes its whole ECO cone.
ECO_DIFFERS ?= $(wildcard eco/$(ECO_TAG).differs)

eco-patch: $(RESULTS)/eco.patch
$(RESULTS)/eco.patch: $(RESULTS)/5_9_eco_start.v $(ECO_SYNTH) $(ECO_PYTHON) $(ECO_DIFFERS)
	$(PYTHON) $(ECO_PATCH_SCRIPT) --base $< --eco $(ECO_SYNTH) --platform $(FLOW_HOME)/platforms/asap7 \
		--tag $(ECO_TAG) --patch $@.new $(if $(ECO_DIFFERS),--differs $(ECO_DIFFERS)) \
		| tee $(REPORTS)/$(notdir $(basename $(ECO_PATCH_SCRIPT))).txt
	mv $@.new $@

eco-edit: $(RESULTS)/5_9_eco_edit.odb
$(RESULTS)/5_9_eco_edit.odb: $(RESULTS)/eco.patch flow/scripts/eco_edit.tcl $(LIB_TCL)
	$(ECO_ENV) ODP_ECO_OUT=5_9_eco_edit $(call ORFS_RUN,flow/scripts/eco_edit.tcl,5_9_eco_edit)

# The detailed route starts again, up to four times in all, while each attempt ends in DRT-1231
# on pins not named before (detail_route_retry.tcl). The threshold swap, the flow's final report
# and GDS steps then run on the routed and filled database, as for the base.
$(RESULTS)/6_1_routed.odb: $(RESULTS)/5_9_eco_edit.odb flow/scripts/eco_route.tcl flow/scripts/eco_route_detail.tcl \
		flow/scripts/detail_route_retry.tcl flow/scripts/eco_fill.tcl
	rm -f $(RESULTS)/5_10_eco_route_open.txt
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_route.tcl,5_10_eco_route)
	for try in 1 2 3 4; do \
	  if $(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_route_detail.tcl,5_10_eco_route_detail_$$try); then break; fi; \
	  test -f $(RESULTS)/5_10_eco_route_retry -a $$try -lt 4 || exit 1; \
	done
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_fill.tcl,5_10_eco_fill)
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_dead_nets.tcl,5_10_eco_dead_nets)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_routed.sdc
	cp $(RESULTS)/6_1_fill.odb $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_routed.odb flow/scripts/vt_swap.tcl flow/scripts/vt_swap_apply.tcl
	$(VT_SWAP)
	$(ORFS) do-6_report do-gds

# The stage ends with the check that the new netlist computes what the ECO synthesis does.
ECO_NETLIST ?= $(RESULTS)/$(if $(filter 1,$(ECO_ROUTE)),6_final.v,5_9_eco_edit.v)
ECO_CHECK = $(PYTHON) flow/scripts/eco_check.py --eco $(ECO_SYNTH) --start $(RESULTS)/5_9_eco_start.v \
	--platform $(FLOW_HOME)/platforms/asap7

eco: $(REPORTS)/eco_check.txt
eco-check: $(REPORTS)/eco_check.txt
$(REPORTS)/eco_check.txt: $(if $(filter 1,$(ECO_ROUTE)),$(RESULTS)/6_final.odb,$(RESULTS)/5_9_eco_edit.odb) flow/scripts/eco_check.py
	$(ECO_CHECK) --netlist $(ECO_NETLIST) | tee $@.new
	mv $@.new $@

# The check must fail on the start netlist, which lacks the ECO.
eco-check-selftest: $(RESULTS)/5_9_eco_start.v $(ECO_SYNTH)
	if $(ECO_CHECK) --netlist $(RESULTS)/5_9_eco_start.v > $(REPORTS)/eco_check_selftest.txt 2>&1; then \
		echo "eco-check-selftest: the netlist without the ECO passed"; exit 1; fi
	grep "^ECO CHECK FAIL" $(REPORTS)/eco_check_selftest.txt
	echo "eco-check-selftest: PASS (the netlist without the ECO failed)"

# Macros and the power grid stay as they were: the sign-off's frozen check does not cover them,
# so their shapes are listed in the start and the new database and must be equal.
ECO_FINAL_DB = $(if $(filter 1,$(ECO_ROUTE)),$(RESULTS)/6_final.odb,$(RESULTS)/5_9_eco_edit.odb)
ECO_FACTS = env ODP_FACTS_DB=$(1) ODP_FACTS_OUT=$(2) $(call ORFS_RUN,flow/scripts/eco_frozen_facts.tcl,$(3))

eco: $(REPORTS)/eco_frozen.txt
eco-frozen: $(REPORTS)/eco_frozen.txt
$(REPORTS)/eco_frozen.txt: $(RESULTS)/5_9_eco_start.odb $(ECO_FINAL_DB) flow/scripts/eco_frozen_facts.tcl
	$(call ECO_FACTS,$(RESULTS)/5_9_eco_start.odb,$(REPORTS)/frozen_start.txt,5_11_frozen_start)
	$(call ECO_FACTS,$(ECO_FINAL_DB),$(REPORTS)/frozen_final.txt,5_11_frozen_final)
	if ! diff $(REPORTS)/frozen_start.txt $(REPORTS)/frozen_final.txt > $@.diff; then \
		head -20 $@.diff; echo "eco-frozen: FAIL, macros or grid changed ($$(grep -c '^[<>]' $@.diff) lines)"; exit 1; fi
	echo "eco-frozen: PASS, $$(grep -c ^macro $(REPORTS)/frozen_start.txt) macros and $$(grep -c ^grid $(REPORTS)/frozen_start.txt) grid shapes unchanged" | tee $@

# The frozen check must reject the start database with one SRAM moved and a grid wire taken out.
eco-frozen-selftest: $(RESULTS)/5_9_eco_start.odb
	env ODP_FACTS_DB=$(RESULTS)/5_9_eco_start.odb ODP_FACTS_BAD=$(RESULTS)/frozen_bad.odb \
		$(call ORFS_RUN,flow/scripts/eco_frozen_damage.tcl,5_11_frozen_damage)
	$(call ECO_FACTS,$(RESULTS)/5_9_eco_start.odb,$(REPORTS)/frozen_start.txt,5_11_frozen_start)
	$(call ECO_FACTS,$(RESULTS)/frozen_bad.odb,$(REPORTS)/frozen_bad.txt,5_11_frozen_bad)
	if diff $(REPORTS)/frozen_start.txt $(REPORTS)/frozen_bad.txt > $(REPORTS)/frozen_bad.diff; then \
		echo "eco-frozen-selftest: the damaged database passed"; exit 1; fi
	grep -m1 "^> macro" $(REPORTS)/frozen_bad.diff
	grep -m1 "^< grid VDD" $(REPORTS)/frozen_bad.diff
	rm -f $(RESULTS)/frozen_bad.odb
	echo "eco-frozen-selftest: PASS (a moved SRAM and a missing grid shape were found)"

else
eco eco-patch eco-edit eco-check eco-check-selftest eco-frozen eco-frozen-selftest:
	@echo "$@: $(VARIANT) is no ECO revision; give VARIANT=eco1, eco2 or eco, or ECO_REV"; exit 1
endif
