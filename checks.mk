# Tests, sign-off runs and the continuous-integration target

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/odp_tracker.toml
UNIT_TESTS := bank pipe regs miss park

# The RTL checks run on the revision RTL_REV, with the bench of BENCH_REV (the same by default).
# A bench of an ECO revision adds the run +test=eco. Reports of an ECO revision go to
# build/signoff/CHECK-REVISION.
BENCH_REV ?= $(RTL_REV)
BENCH_DESIGN := $(if $(filter $(RTL_REV),$(BENCH_REV)),$(DESIGN_FILE),$(shell $(PYTHON) flow/scripts/rtl_revision.py . $(RTL_REV) $(BENCH_REV)))
ifeq ($(BENCH_DESIGN),)
$(error bench revision $(BENCH_REV) could not be built)
endif
REV_SUFFIX := $(if $(filter base,$(RTL_REV)),,-$(RTL_REV))$(if $(filter $(RTL_REV),$(BENCH_REV)),,-bench-$(BENCH_REV))
SIGNOFF_REV := $(if $(filter base,$(RTL_REV)),,-D variant=$(RTL_REV)) $(if $(filter design.json,$(BENCH_DESIGN)),,-D design=$(BENCH_DESIGN))
SIGNOFF_JOBS ?=
SIGNOFF_RTL = $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_REV) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: test-unit bench mutants coverage fourstate fourstate-selftest early signoff-quick ci bench-eco bench-eco-selftest rate-draws rate-draws-selftest

include model/murphi/model.mk

# unit benches of the RTL's own authors (Verilator)
test-unit:
	for unit in $(UNIT_TESTS); do bash tests/unit/run_$$unit.sh || exit 1; done

# the top-level bench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF_RTL) --only lock,design,bench --out build/signoff/bench$(REV_SUFFIX)

mutants:
	$(SIGNOFF_RTL) --only mutants --out build/signoff/mutants$(REV_SUFFIX)

coverage:
	$(SIGNOFF_RTL) --only coverage --out build/signoff/coverage$(REV_SUFFIX)

# the delivered ECO revision's bench, for CI
bench-eco:
	$(MAKE) --no-print-directory bench RTL_REV=eco

# The cases of each ECO must fail on the base RTL: the bench of that revision runs on it, and
# its +test=eco run must fail with the model's errors. The other runs are only listed, since the
# register map check of ahb_reset fails there too for ECO 2 (CTRL[1] reads 0 in the base).
bench-eco-selftest:
	for revision in eco1 eco2; do \
		folder=build/signoff/bench-bench-$$revision; \
		if $(MAKE) --no-print-directory bench RTL_REV=base BENCH_REV=$$revision > build/eco-selftest-$$revision.log 2>&1; then \
			echo "bench-eco-selftest: the $$revision bench passed on the base RTL"; exit 1; fi; \
		grep "BENCH FAIL" $$folder/bench/run.test=eco.log || { echo "bench-eco-selftest: test=eco did not fail"; exit 1; }; \
		grep "^ERROR" $$folder/bench/run.test=eco.log | head -12; \
		for log in $$folder/bench/run.*.log; do echo "$$log: $$(grep '^BENCH' $$log | tail -1)"; done; \
	done
	echo "bench-eco-selftest: PASS (the cases of each ECO failed on the base RTL)"

# placements_per_ns of one workload window for seeds 1 to 40, at 4 and 8 banks; fails while the
# lowest draw is below 1.33
rate-draws:
	$(PYTHON) scripts/rate_draws.py --out build/rate_draws

# The check must fail on a run with a bench error and on a run that prints no placements_per_ns.
RATE_DRAWS_BAD := build/rate_draws-selftest
rate-draws-selftest:
	rm -rf $(RATE_DRAWS_BAD)
	mkdir -p $(RATE_DRAWS_BAD)
	if $(PYTHON) scripts/rate_draws.py --out $(RATE_DRAWS_BAD)/runs --banks 4 --seeds 1 --plusarg +windows=0 \
			> $(RATE_DRAWS_BAD)/no-window.log 2>&1; then \
		echo "rate-draws-selftest: a run with a bench error passed"; exit 1; fi
	grep "^RATE_DRAWS MISS .*+windows=0" $(RATE_DRAWS_BAD)/no-window.log
	if $(PYTHON) scripts/rate_draws.py --out $(RATE_DRAWS_BAD)/runs --banks 4 --seeds 1 --plusarg +test=park \
			> $(RATE_DRAWS_BAD)/other-test.log 2>&1; then \
		echo "rate-draws-selftest: a run without the figure passed"; exit 1; fi
	grep "^RATE_DRAWS MISS .*run reports test park" $(RATE_DRAWS_BAD)/other-test.log
	echo "rate-draws-selftest: PASS (the check failed on both bad inputs)"

# no control output is X or Z after reset (Icarus)
fourstate:
	bash scripts/fourstate.sh . build/fourstate

# The check must fail on a slice whose valid flop has lost its reset, and on a
# machine without Icarus.
FOURSTATE_BAD := build/fourstate-selftest
fourstate-selftest:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)/source
	cp -r design.json rtl $(FOURSTATE_BAD)/source/
	sed -i "/main_valid_q <= 1'b0;/d" $(FOURSTATE_BAD)/source/rtl/odp_slice.sv
	! cmp -s rtl/odp_slice.sv $(FOURSTATE_BAD)/source/rtl/odp_slice.sv
	if bash scripts/fourstate.sh $(FOURSTATE_BAD)/source $(FOURSTATE_BAD)/unreset > $(FOURSTATE_BAD)/unreset.log 2>&1; then \
		echo "fourstate-selftest: an unreset valid flop passed"; exit 1; fi
	grep -E "^FOURSTATE unknown (vd[0-3]|pr)_valid" $(FOURSTATE_BAD)/unreset.log
	grep "^FOURSTATE FAIL" $(FOURSTATE_BAD)/unreset.log
	if IVERILOG=$(FOURSTATE_BAD)/absent/iverilog bash scripts/fourstate.sh . $(FOURSTATE_BAD)/no-icarus > $(FOURSTATE_BAD)/no-icarus.log 2>&1; then \
		echo "fourstate-selftest: passed without iverilog"; exit 1; fi
	grep "^FOURSTATE FAIL: missing tool .*iverilog" $(FOURSTATE_BAD)/no-icarus.log
	echo "fourstate-selftest: PASS (the check failed on both bad inputs)"

# constraints and taps on the placed database
early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

# The whole sign-off: every revision rebuilt to GDS (the base by the flow, the ECO revisions by
# their ECO stages), the signoff command on each and the project's own checks. Every step runs,
# each is timed and counted, and the last line gives the totals and the time
# (scripts/signoff_steps.sh). SIGNOFF_RUN_FLAGS=--record renews the revision's rows of
# runs/signoff.csv from the run's figures.
#
#   make signoff-full                          the base
#   make signoff-full VARIANT=eco RTL_REV=eco  an ECO revision, from its ECO stage's database
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_DB := $(if $(filter eco1 eco2 eco,$(VARIANT)),$(RESULTS)/6_final.odb,$(RESULTS)/6_final.gds)
signoff-full: $(SIGNOFF_DB)
	@test "$(VARIANT)" = "$(RTL_REV)" || { echo "signoff-full: VARIANT=$(VARIANT) needs RTL_REV=$(VARIANT)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_REV) --out build/signoff/full$(REV_SUFFIX) $(SIGNOFF_RUN_FLAGS)

# The signoff run extracts one SPEF a corner (SS, TT, FF); each skew session
# reads its own corner's.
SIGNOFF_SPEF := build/signoff/full$(REV_SUFFIX)/parasitics
skew-final: $(RESULTS)/6_final.odb
	@test -f $(SIGNOFF_SPEF)/SS.spef -a -f $(SIGNOFF_SPEF)/FF.spef || { \
		echo "skew-final: no SS.spef and FF.spef in $(SIGNOFF_SPEF)"; exit 1; }
	$(MAKE) --no-print-directory skew SKEW_DB=$(RESULTS)/6_final.odb \
		SKEW_SPEF_SLOW=$(SIGNOFF_SPEF)/SS.spef SKEW_SPEF_FAST=$(SIGNOFF_SPEF)/FF.spef

slvt-final: $(RESULTS)/6_final.gds
	$(PYTHON) scripts/slvt_share.py $(RESULTS)/6_final.v

.PHONY: signoff signoff-full skew-final slvt-final
signoff:
	bash scripts/signoff_steps.sh "$(MAKE)" build/signoff-steps

# CI: every step runs, each is counted, and the last line gives the totals
CI_STEPS := bench bench-eco rate-draws-selftest mutants coverage fourstate fourstate-selftest test-unit check-floorplan-selftest skew-selftest check-views-selftest handoff-trial handoff-trial-selftest flow-ci scan-shift-placed early
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; tail -30 build/ci/$$step.log; \
		fi; \
		echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of a gate netlist (Verilator)
NETLIST ?= $(RESULTS)/6_final.v
SCAN_WORK := $(WORK)/scan
SCAN_THREADS ?= 3

.PHONY: scan-shift scan-shift-selftest scan-shift-placed
# CI flushes the chains of the placed netlist that flow-ci leaves
scan-shift-placed: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory scan-shift NETLIST=$(RESULTS)/3_place.v

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --work $(SCAN_WORK)/$(notdir $(basename $(NETLIST))) \
		--threads $(SCAN_THREADS)

# The shift check must reject each broken copy of the netlist with the miss
# that scripts/scan_mutate.py names for it.
SCAN_MUTANTS := swap skip sync_end enable gate
scan-shift-selftest:
	mkdir -p $(SCAN_WORK)/selftest
	for mutant in $(SCAN_MUTANTS); do \
		copy=$(SCAN_WORK)/selftest/$$mutant.v; \
		expect=$$($(PYTHON) scripts/scan_mutate.py --netlist $(NETLIST) --mutant $$mutant --out $$copy); \
		if $(PYTHON) scripts/scan_shift.py --netlist $$copy --work $(SCAN_WORK)/selftest/$$mutant \
			--threads $(SCAN_THREADS) > $(SCAN_WORK)/selftest/$$mutant.out 2>&1; then \
			echo "scan_shift passed the $$mutant mutant"; exit 1; fi; \
		grep -qF "$$expect" $(SCAN_WORK)/selftest/$$mutant.out || { \
			echo "$$mutant mutant failed without: $$expect"; cat $(SCAN_WORK)/selftest/$$mutant.out; exit 1; }; \
		echo "$$mutant mutant rejected: $$(grep -F "$$expect" $(SCAN_WORK)/selftest/$$mutant.out | head -1)"; \
	done

# Clock arrival at the port registers, one session a corner
SKEW_DB ?= $(RESULTS)/4_cts.odb
# one SPEF for both corners, or one a corner; none: placement estimates
SKEW_SPEF ?=
SKEW_SPEF_SLOW ?= $(SKEW_SPEF)
SKEW_SPEF_FAST ?= $(SKEW_SPEF)
SKEW_CORNERS := slow fast
SKEW_REPORTS := $(REPORTS)/skew

.PHONY: skew skew-selftest
skew:
	@test -f $(SKEW_DB) || { echo "skew: no database $(SKEW_DB)"; exit 1; }
	mkdir -p $(SKEW_REPORTS)
	for corner in $(SKEW_CORNERS); do \
		rm -f $(SKEW_REPORTS)/$$corner.txt; \
		case $$corner in slow) spef="$(if $(SKEW_SPEF_SLOW),$(abspath $(SKEW_SPEF_SLOW)))";; \
			fast) spef="$(if $(SKEW_SPEF_FAST),$(abspath $(SKEW_SPEF_FAST)))";; *) spef="";; esac; \
		env ODP_SKEW_DB=$(abspath $(SKEW_DB)) ODP_SKEW_CORNER=$$corner ODP_SKEW_SPEF=$$spef \
			ODP_SKEW_REPORT=$(SKEW_REPORTS)/$$corner.txt timeout 1800 \
			$(call ORFS_RUN,scripts/port_skew.tcl,skew_$$corner) > /dev/null || { \
			tail -20 $(LOGS)/skew_$$corner.log; echo "skew: the $$corner session failed"; exit 1; }; \
	done
	$(PYTHON) scripts/check_skew.py $(foreach corner,$(SKEW_CORNERS),$(SKEW_REPORTS)/$(corner).txt)

# The skew check must reject each of these reports, with the miss that the
# report's "# expect:" line names, and pass the one that has none.
skew-selftest:
	mkdir -p $(WORK)
	for report in tests/cases/skew_*.txt; do \
		expect=$$(sed -n 's/^# expect: //p' $$report); \
		if $(PYTHON) scripts/check_skew.py $$report > $(WORK)/skew_selftest.out 2>&1; then \
			if [ -z "$$expect" ]; then echo "$$report passed"; continue; fi; \
			echo "check_skew passed $$report"; exit 1; fi; \
		if [ -z "$$expect" ]; then echo "check_skew failed $$report"; cat $(WORK)/skew_selftest.out; exit 1; fi; \
		grep -qF "$$expect" $(WORK)/skew_selftest.out || { echo "$$report failed without: $$expect"; cat $(WORK)/skew_selftest.out; exit 1; }; \
		echo "$$report rejected: $$expect"; \
	done
