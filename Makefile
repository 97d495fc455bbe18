# Mljet-DPD build

SHELL := /bin/bash
CONFIG := signoff/mljet_dpd.toml
ECO_CONFIG := signoff/mljet_dpd_trunk_eco.toml
REGPORT_CONFIG := signoff/mljet_dpd_regport_eco.toml
DFT_CONFIG := signoff/mljet_dpd_dft_eco.toml
POWER_CONFIG := signoff/mljet_dpd_power_eco.toml
CANCELLER_CONFIG := signoff/mljet_dpd_canceller_eco.toml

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

# The released database is the canceller ECO's, and a plain make views writes
# its views
RELEASE_SOURCE := $(abspath build/canceller/final)
VIEWS_SOURCE ?= $(RELEASE_SOURCE)

include flow/flow.mk
include scripts/checks.mk
include scripts/converter_pins.mk
include flow/views_lef.mk
include flow/views_timing.mk
include eco/trunk_eco.mk
include tb/bench.mk
include eco/regport_eco.mk
include eco/regport/bench.mk
include eco/dft_eco.mk
include eco/power_eco.mk
include eco/canceller_eco.mk
include eco/canceller/bench.mk

# Own checks of what the sign-off command does not measure
OWN_CHECKS := check-floorplan check-floorplan-bad check-scan check-scan-bad check-audit check-audit-bad \
  check-four-state check-four-state-bad check-utilization check-clocks unit-size unit-size-bad \
  check-resets check-resets-bad regport-sweeps-rtl regport-sweeps-netlist regport-sweeps-frozen \
  regport-mutants regport-mutants-bad canceller-bench-lanes canceller-bench-frozen canceller-bench-netlist \
  canceller-mutants canceller-mutants-bad check-clock-slew check-clock-slew-bad check-clock-slew-releases

# The released database is the canceller ECO's
RELEASE_DB := $(CANCELLER_BUILD)/final/final.odb
RELEASE_STEM := $(CANCELLER_BUILD)/final/final
RELEASE_CHECKS := SCAN_DB=$(RELEASE_DB) SCAN_CHAIN_REPORT=$(CANCELLER_BUILD)/scan_chains.txt AUDIT_DB=$(RELEASE_DB) CLOCK_DB=$(RELEASE_DB) \
  CLOCK_SPEF=$(RELEASE_STEM).spef RESET_DB=$(RELEASE_DB) RESET_SPEF_STEM=$(RELEASE_STEM) \
  CONVERTER_DB=$(RELEASE_DB) CONVERTER_SPEF=$(RELEASE_STEM).spef VIEWS_SOURCE=$(CANCELLER_BUILD)/final \
  FOUR_STATE_NETLIST=$(RELEASE_STEM).v SCAN_DEF=$(abspath build/views/mljet_dpd.scandef) \
  SLEW_DB=$(RELEASE_DB) SLEW_SPEF_STEM=$(RELEASE_STEM)

# Clock transitions of the release 1.0 to 1.3 databases, each with its own
# parasitics; the 1.5 database is judged by check-clock-slew
SLEW_RELEASES := 1.0:$(FLOW_BUILD) 1.1:$(ECO_BUILD) 1.2:$(REGPORT_BUILD) 1.3:$(DFT_BUILD)
.PHONY: check-clock-slew-releases
check-clock-slew-releases:
	@status=0; for entry in $(SLEW_RELEASES); do \
	  release=$${entry%%:*}; dir=$${entry#*:}; \
	  echo "Release $$release: $$dir/final/final.odb"; \
	  $(call CLOCK_SLEW,$$dir/final/final.odb,$$dir/final/final,$(CHECKS_BUILD)/clock_slew_$$release) \
	    > $(CHECKS_BUILD)/clock_slew_$$release.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  )' $(CHECKS_BUILD)/clock_slew_$$release.log || status=1; \
	done; exit $$status

# Hand-off views and their checks
.PHONY: views check-views reports check-clocks-release
views: views-lef views-timing
check-views: check-views-lef check-views-lef-bad check-views-timing check-views-timing-bad \
  check-converter-pins check-converter-pins-bad

# Placement picture by unit, classes of the worst paths and the ECO's records
reports: unit-image path-classes path-classes-bad eco-causes eco-images check-clocks-release regport-images dft-images \
  canceller-images

# Clock figures of the release 1.0 database, for comparison
check-clocks-release:
	CLOCK_WORK=$(abspath build/checks/clocks_release_1.0) $(MAKE) check-clocks \
	  CLOCK_DB=$(FLOW_BUILD)/final/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final/final.spef

# Rebuild every result from a clean checkout, then sign off
# The configurations of the releases run in two waves: the first (1.5 and
# 1.3) beside the project's own checks and the views, which all read the 1.5
# database, the second (1.2, 1.1 and 1.0) alone. The power-recovery ECO is
# on hold, so neither its stage nor its configuration runs here. With four
# configurations beside the checks the cores were oversubscribed, and in run
# 23 the RTL check of one configuration fell back to a second comparison that
# failed, although the same netlist passes it alone.
# Every part runs even when another fails, and the target fails at the end if
# any part did.
SIGNOFF_WAVE_1 := mljet_dpd_canceller_eco:$(CANCELLER_CONFIG) mljet_dpd_dft_eco:$(DFT_CONFIG)
SIGNOFF_WAVE_2 := mljet_dpd_regport_eco:$(REGPORT_CONFIG) mljet_dpd_trunk_eco:$(ECO_CONFIG) mljet_dpd:$(CONFIG)
SIGNOFF_RUNS := $(SIGNOFF_WAVE_1) $(SIGNOFF_WAVE_2)
define signoff_wave
	for entry in $(1); do \
	  name=$${entry%%:*}; config=$${entry#*:}; \
	  (signoff run $$config -j 4 --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
	    echo $$? > build/signoff/$$name.status) & \
	done
endef

signoff: flow-final eco-final regport-final dft-final canceller-final
	@mkdir -p build/signoff; \
	$(call signoff_wave,$(SIGNOFF_WAVE_1)); \
	status=0; \
	$(MAKE) own-checks 2>&1 | tee build/own_checks.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(MAKE) release-views 2>&1 | tee build/views.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	wait; \
	$(call signoff_wave,$(SIGNOFF_WAVE_2)); \
	wait; \
	for entry in $(SIGNOFF_RUNS); do \
	  name=$${entry%%:*}; tail -n 40 build/signoff/$$name.log; \
	  test "$$(cat build/signoff/$$name.status)" = 0 || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed (build/own_checks.log, build/views.log, build/signoff/*.log)"; fi; \
	exit $$status

# The project's own checks, and the views with their checks and the
# reports, on the released database
.PHONY: own-checks release-views
own-checks:
	CHECK_DB=$(RELEASE_DB) FINAL_DB=$(RELEASE_DB) $(MAKE) -k views-timing-scandef $(OWN_CHECKS) $(RELEASE_CHECKS)

release-views:
	$(MAKE) -k check-views reports $(RELEASE_CHECKS)

# Everything that CI runs on a landing
ci: model-test regport-rtl canceller-rtl check-power-changes check-power-changes-bad
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run $(CANCELLER_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_canceller
	$(MAKE) regport-mutants
	$(MAKE) ci-flow

clean:
	rm -rf build/*
