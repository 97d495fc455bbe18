# Mljet-DPD build

SHELL := /bin/bash
CONFIG := signoff/mljet_dpd.toml

.PHONY: all ci model-test cases-check bench mutants coverage early signoff clean

all: bench

# Check the model and its committed vectors
model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Run the bench under the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk
include scripts/checks.mk
include scripts/converter_pins.mk
include flow/views_lef.mk
include flow/views_timing.mk

# Own checks of what the sign-off command does not measure
OWN_CHECKS := check-floorplan check-floorplan-bad check-scan check-scan-bad check-audit check-audit-bad \
  check-four-state check-four-state-bad check-utilization check-clocks unit-size unit-size-bad \
  check-resets check-resets-bad

# Hand-off views and their checks
.PHONY: views check-views reports
views: views-lef views-timing
check-views: check-views-lef check-views-lef-bad check-views-timing check-views-timing-bad \
  check-converter-pins check-converter-pins-bad

# Placement picture by unit and classes of the worst paths
reports: unit-image path-classes path-classes-bad

# Rebuild every result from a clean checkout, then sign off
# The sign-off command runs beside the project's own checks and the views.
# Every part runs even when another fails, and the target fails at the end if
# any part did.
signoff: flow-final
	@mkdir -p build/signoff; \
	(signoff run $(CONFIG) -j 11 --out build/signoff/mljet_dpd > build/signoff/mljet_dpd.log 2>&1; \
	  echo $$? > build/signoff/mljet_dpd.status) & \
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) CLOCK_DB=$(FLOW_BUILD)/final/final.odb \
	  CLOCK_SPEF=$(FLOW_BUILD)/final/final.spef 2>&1 | tee build/own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) -k check-views reports 2>&1 | tee build/views.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	wait; \
	tail -n 40 build/signoff/mljet_dpd.log; \
	test "$$(cat build/signoff/mljet_dpd.status)" = 0 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed (build/own_checks.log, build/views.log, build/signoff/mljet_dpd.log)"; fi; \
	exit $$status

# Everything that CI runs on a landing
ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

clean:
	rm -rf build/*
