# ECO stages: the patch between a database's netlist and the resynthesized ECO revision,
# applied to that database and routed again (doc/plan.rst, "ECO provisions")
#
#   make eco VARIANT=eco1    ECO 1 on the routed base
#   make eco VARIANT=eco2    ECO 2 on the routed base
#   make eco VARIANT=eco     ECO 2 on the routed eco1
#
# ECO_DB names another start database (with its .sdc beside it), ECO_REV the revision when the
# variant has a name of its own, and ECO_ROUTE=0 stops after the edit (for an unrouted start).

ECO_REV ?= $(VARIANT)
ECO_FROM = $(if $(filter eco,$(ECO_REV)),eco1,base)
ECO_TAG = $(if $(filter eco1,$(ECO_REV)),eco1,eco2)
ECO_DB ?= $(WORK)/$(ECO_FROM)/results/6_final.odb
ECO_SYNTH = $(WORK)/$(ECO_REV)_syn/results/1_synth.v
ECO_ROUTE ?= 1
ECO_PYTHON := flow/scripts/eco_diff.py flow/scripts/eco_logic.py scripts/scan_netlist.py
ECO_ENV = env ODP_ECO_START=5_9_eco_start ODP_ECO_TAG=$(ECO_TAG) ODP_ECO_PATCH=$(RESULTS)/eco.patch

.PHONY: eco eco-patch eco-edit eco-check eco-check-selftest

# the resynthesized ECO revision, in a variant of its own
$(ECO_SYNTH): FORCE
	$(MAKE) --no-print-directory synth VARIANT=$(ECO_REV)_syn RTL_REV=$(ECO_REV)

$(RESULTS)/5_9_eco_start.odb: $(ECO_DB)
	@test -f $(basename $(ECO_DB)).sdc || { echo "eco: no $(basename $(ECO_DB)).sdc beside the start database"; exit 1; }
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	cp $(basename $(ECO_DB)).sdc $(RESULTS)/5_9_eco_start.sdc
	cp $(ECO_DB) $@

$(RESULTS)/5_9_eco_start.v: $(RESULTS)/5_9_eco_start.odb flow/scripts/eco_netlist.tcl
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_netlist.tcl,5_9_eco_netlist)

eco-patch: $(RESULTS)/eco.patch
$(RESULTS)/eco.patch: $(RESULTS)/5_9_eco_start.v $(ECO_SYNTH) $(ECO_PYTHON)
	$(PYTHON) flow/scripts/eco_diff.py --base $< --eco $(ECO_SYNTH) --platform $(FLOW_HOME)/platforms/asap7 \
		--tag $(ECO_TAG) --patch $@.new | tee $(REPORTS)/eco_diff.txt
	mv $@.new $@

eco-edit: $(RESULTS)/5_9_eco_edit.odb
$(RESULTS)/5_9_eco_edit.odb: $(RESULTS)/eco.patch flow/scripts/eco_edit.tcl $(LIB_TCL)
	$(ECO_ENV) ODP_ECO_OUT=5_9_eco_edit $(call ORFS_RUN,flow/scripts/eco_edit.tcl,5_9_eco_edit)

eco: $(if $(filter 1,$(ECO_ROUTE)),$(RESULTS)/6_final.odb,$(RESULTS)/5_9_eco_edit.odb)
$(RESULTS)/6_final.odb: $(RESULTS)/5_9_eco_edit.odb flow/scripts/eco_route.tcl
	$(ECO_ENV) $(call ORFS_RUN,flow/scripts/eco_route.tcl,5_10_eco_route)
