# Tests, sign-off runs and the continuous-integration target

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/odp_tracker.toml
UNIT_TESTS := bank pipe regs miss park

.PHONY: test-unit bench mutants coverage fourstate fourstate-selftest early signoff-quick ci

include model/murphi/model.mk

# unit benches of the RTL's own authors (Verilator)
test-unit:
	for unit in $(UNIT_TESTS); do bash tests/unit/run_$$unit.sh || exit 1; done

# the top-level bench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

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

# CI: every step runs, each is counted, and the last line gives the totals
CI_STEPS := bench mutants coverage fourstate fourstate-selftest test-unit check-floorplan-selftest flow-ci early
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
