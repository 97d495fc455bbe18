# Mljet-DPD sign-off scripts

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(CHECKS_ROOT)/build/flow
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_THREADS := 3
CHECKS_ENV := PROJECT_ROOT=$(CHECKS_ROOT) BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases

# Inputs
SCAN_DB ?= $(FLOW_BUILD)/final/final.odb
SCAN_CHAIN_REPORT ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_DEF ?=
SCAN_WORK ?= $(CHECKS_BUILD)/scan
AUDIT_DB ?= $(FLOW_BUILD)/final/final.odb
CLOCK_DB ?= $(FLOW_BUILD)/cts.odb
CLOCK_SPEF ?=
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/synth.v

# Commands
SCAN_SIM := $(CHECKS_ENV) $(CHECKS_SCRIPTS)/scan_shift_sim --threads $(CHECKS_THREADS)
AUDIT := $(CHECKS_ENV) $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/audit_manufacturability.tcl
FOUR_STATE_SIM := $(CHECKS_ENV) $(CHECKS_SCRIPTS)/four_state_sim
SCAN_BAD := $(CHECKS_BUILD)/scan_bad
AUDIT_BAD := $(CHECKS_BUILD)/audit_bad
FOUR_STATE_BAD := $(CHECKS_BUILD)/four_state_bad

# Expect a check to fail for a given reason
# The arguments are the command, a pattern that its output must hold, and the log.
define expect_failure
	@if $(1) > $(3) 2>&1; then cat $(3); echo "FAIL: the check passed a damaged input ($(3))"; exit 1; fi
	@grep -E '^FAIL' $(3)
	@if ! grep -E -q '$(2)' $(3); then echo "FAIL: the check failed for another reason ($(3))"; exit 1; fi
	@echo "Rejected as expected: $(notdir $(3))"
endef

.PHONY: check-scan check-scan-bad check-audit check-audit-bad check-four-state check-four-state-bad
.PHONY: check-utilization check-clocks

# Scan shift simulation on the stitched database
# A SCANDEF named in SCAN_DEF is held to the traced chains before the shift.
check-scan:
	$(SCAN_SIM) --db $(SCAN_DB) --work $(SCAN_WORK) \
	  $(if $(wildcard $(SCAN_CHAIN_REPORT)),--chain-report $(SCAN_CHAIN_REPORT)) $(if $(SCAN_DEF),--scandef $(SCAN_DEF))

# Break one chain link, then hold one flop out of shift
# Then swap two flops of a SCANDEF, lengthen a chain and move one to the
# other clock. The SCANDEF is SCAN_DEF if given, or is written from SCAN_DB.
check-scan-bad:
	mkdir -p $(SCAN_BAD)
	$(CHECKS_ENV) SCAN_DB=$(SCAN_DB) DAMAGE_DIR=$(SCAN_BAD) openroad -no_init -no_splash -exit -threads 1 \
	  $(CHECKS_CASES)/scan_damage.tcl
	$(if $(SCAN_DEF),cp $(SCAN_DEF) $(SCAN_BAD)/intact.scandef,$(CHECKS_ENV) SCANDEF_DB=$(SCAN_DB) \
	  SCANDEF_FILE=$(SCAN_BAD)/intact.scandef openroad -no_init -no_splash -exit -threads 1 \
	  $(CHECKS_SCRIPTS)/views/write_scandef.tcl)
	python3 $(CHECKS_CASES)/scandef_damage.py --scandef $(SCAN_BAD)/intact.scandef --out $(SCAN_BAD)
	$(call expect_failure,$(SCAN_SIM) --netlist $(SCAN_BAD)/broken_link.v --work $(SCAN_BAD)/broken_link,FAIL: scan shift: chain [0-9]+: after,$(SCAN_BAD)/broken_link.log)
	$(call expect_failure,$(SCAN_SIM) --netlist $(SCAN_BAD)/scan_enable_low.v --work $(SCAN_BAD)/scan_enable_low,FAIL: scan shift: chain [0-9]+: [0-9]+ of [0-9]+ bits wrong,$(SCAN_BAD)/scan_enable_low.log)
	$(call expect_failure,$(SCAN_SIM) --db $(SCAN_DB) --scandef $(SCAN_BAD)/swapped_flops.scandef --work $(SCAN_BAD)/swapped_flops,FAIL: scan shift: chain 3: SCANDEF and netlist differ from flop [0-9]+,$(SCAN_BAD)/swapped_flops.log)
	$(call expect_failure,$(SCAN_SIM) --db $(SCAN_DB) --scandef $(SCAN_BAD)/wrong_length.scandef --work $(SCAN_BAD)/wrong_length,FAIL: scan shift: chain 7: SCANDEF chain \S+ gives length [0-9]+ and lists [0-9]+ flops. traced [0-9]+,$(SCAN_BAD)/wrong_length.log)
	$(call expect_failure,$(SCAN_SIM) --db $(SCAN_DB) --scandef $(SCAN_BAD)/wrong_clock.scandef --work $(SCAN_BAD)/wrong_clock,FAIL: scan shift: chain 7: SCANDEF chain \S+ is on clk_core. the netlist on clk_reg,$(SCAN_BAD)/wrong_clock.log)

# Manufacturability audit on the routed database
check-audit:
	AUDIT_DB=$(AUDIT_DB) $(AUDIT)

# Plant one violation of each kind, each in its own copy of the database
# Each count must rise above its value on the original database.
AUDIT_CASES := trunk_on_metal3 trunk_crowded padded_neighbour reserved_track beside_reserved_track top_metal2
AUDIT_TITLE_trunk_on_metal3 := Clock trunk segments off Metal4 and Metal5
AUDIT_TITLE_trunk_crowded := Clock trunk segments closer than double spacing
AUDIT_TITLE_padded_neighbour := Padded cells with an occupied neighbour site
AUDIT_TITLE_reserved_track := Shapes on reserved Metal5 tracks
AUDIT_TITLE_beside_reserved_track := Shapes closer than minimum spacing to reserved Metal5 tracks
AUDIT_TITLE_top_metal2 := Shapes on TopMetal2

check-audit-bad:
	mkdir -p $(AUDIT_BAD)
	$(CHECKS_ENV) AUDIT_DB=$(AUDIT_DB) DAMAGE_DIR=$(AUDIT_BAD) openroad -no_init -no_splash -exit -threads 1 \
	  $(CHECKS_CASES)/audit_damage.tcl
	-AUDIT_DB=$(AUDIT_DB) $(AUDIT) > $(AUDIT_BAD)/original.log 2>&1
	@for case in $(AUDIT_CASES); do \
	  echo "Auditing $(AUDIT_BAD)/$$case.odb"; \
	  AUDIT_DB=$(AUDIT_BAD)/$$case.odb $(AUDIT) > $(AUDIT_BAD)/$$case.log 2>&1 || true; \
	done
	@status=0; \
	$(foreach case,$(AUDIT_CASES),python3 $(CHECKS_CASES)/audit_expect.py $(AUDIT_BAD)/original.log \
	  $(AUDIT_BAD)/$(case).log "$(AUDIT_TITLE_$(case))" || status=1;) \
	exit $$status

# Four-state reset simulation of the synthesized netlist
check-four-state:
	$(FOUR_STATE_SIM) --netlist $(FOUR_STATE_NETLIST) --work $(CHECKS_BUILD)/four_state

# Leave one control output undriven, then one flop without its reset, then
# read the release 1.2 netlist, whose chains 0 and 7 end on flops without reset
FOUR_STATE_OPEN_SCAN_NETLIST ?= $(CHECKS_ROOT)/build/regport/final/final.v

check-four-state-bad:
	mkdir -p $(FOUR_STATE_BAD)
	python3 $(CHECKS_CASES)/four_state_damage.py open-output $(FOUR_STATE_NETLIST) $(FOUR_STATE_BAD)/open_output.v
	python3 $(CHECKS_CASES)/four_state_damage.py no-reset $(FOUR_STATE_NETLIST) $(FOUR_STATE_BAD)/no_reset.v
	$(call expect_failure,$(FOUR_STATE_SIM) --netlist $(FOUR_STATE_BAD)/open_output.v --work $(FOUR_STATE_BAD)/open_output,FAIL: four-state: [1-9][0-9]* samples with an unknown,$(FOUR_STATE_BAD)/open_output.log)
	$(call expect_failure,$(FOUR_STATE_SIM) --netlist $(FOUR_STATE_BAD)/no_reset.v --work $(FOUR_STATE_BAD)/no_reset,FAIL: four-state: [1-9][0-9]* samples with an unknown,$(FOUR_STATE_BAD)/no_reset.log)
	$(call expect_failure,$(FOUR_STATE_SIM) --netlist $(FOUR_STATE_OPEN_SCAN_NETLIST) --work $(FOUR_STATE_BAD)/open_scan,FAIL: four-state: [1-9][0-9]* samples with an unknown,$(FOUR_STATE_BAD)/open_scan.log)
	@grep -q "Unknown control output.*scan_out [01]*x" $(FOUR_STATE_BAD)/open_scan.log \
	  || { echo "FAIL: the release 1.2 netlist failed for another reason than scan_out"; exit 1; }

# Utilization at floorplan, placement and the final database
check-utilization:
	$(CHECKS_ENV) openroad -no_init -no_splash -exit -threads 1 $(CHECKS_SCRIPTS)/utilization.tcl

# Clock insertion delay and skew at three corners
check-clocks:
	$(CHECKS_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) openroad -no_init -no_splash -exit -threads 1 \
	  $(CHECKS_SCRIPTS)/clock_report.tcl

# Transition at every clock network pin against the SDC's clock-path limit,
# in each mode at three corners
SLEW_DB ?= $(FLOW_BUILD)/final/final.odb
SLEW_SPEF_STEM ?= $(FLOW_BUILD)/final/final
SLEW_WORK ?= $(CHECKS_BUILD)/clock_slew
SLEW_BAD := $(CHECKS_BUILD)/clock_slew_bad
CLOCK_SLEW = $(CHECKS_ENV) SLEW_DB=$(1) SLEW_SPEF_STEM=$(2) SLEW_WORK=$(3) openroad -no_init -no_splash -exit \
  -threads 1 $(CHECKS_SCRIPTS)/clock_slew.tcl

.PHONY: check-clock-slew check-clock-slew-bad
check-clock-slew:
	$(call CLOCK_SLEW,$(SLEW_DB),$(SLEW_SPEF_STEM),$(SLEW_WORK))

# Weaken the clock driver one level above an SRAM on a copy
check-clock-slew-bad:
	mkdir -p $(SLEW_BAD)
	$(CHECKS_ENV) SLEW_DB=$(SLEW_DB) DAMAGED_DB=$(SLEW_BAD)/weak_driver.odb openroad -no_init -no_splash -exit \
	  -threads 1 $(CHECKS_CASES)/clock_slew_damage.tcl
	$(call expect_failure,$(call CLOCK_SLEW,$(SLEW_BAD)/weak_driver.odb,$(SLEW_SPEF_STEM),$(SLEW_BAD)/work),FAIL: clock slew: .*func/slow: [0-9]+ pins over 0.220 ns: .*clock_sram_[0-9]+/A [0-9.]+ ns,$(SLEW_BAD)/weak_driver.log)

# Cell count by unit against the planned estimates
UNIT_SIZE_NETLIST ?= $(FLOW_BUILD)/synth.v
UNIT_SIZE_REPORT ?= $(CHECKS_ROOT)/build/unit_size.rst

.PHONY: unit-size unit-size-bad
unit-size:
	python3 $(CHECKS_SCRIPTS)/unit_size.py $(UNIT_SIZE_NETLIST) --rst $(UNIT_SIZE_REPORT) \
	  --work $(CHECKS_BUILD)/unit_size

# Drop a unit, rename a cell, add a stray line, hide yosys
unit-size-bad:
	bash $(CHECKS_CASES)/unit_size_bad.sh $(UNIT_SIZE_NETLIST) $(CHECKS_BUILD)/unit_size_bad

# Recovery and removal of each reset tree at slow and fast
RESET_DB ?= $(FLOW_BUILD)/final/final.odb
RESET_SPEF_STEM ?= $(FLOW_BUILD)/final/final
RESET_REPORT := $(CHECKS_ENV) FLOW_THREADS=$(CHECKS_THREADS) RESET_DB=$(RESET_DB) $(CHECKS_OPENROAD) \
  $(CHECKS_SCRIPTS)/reset_report.tcl

.PHONY: check-resets check-resets-bad
check-resets:
	RESET_CORNER=slow RESET_SPEF=$(RESET_SPEF_STEM)_slow.spef $(RESET_REPORT)
	RESET_CORNER=fast RESET_SPEF=$(RESET_SPEF_STEM)_fast.spef $(RESET_REPORT)

# Turn the recovery and removal checks off and expect a failure
check-resets-bad:
	mkdir -p $(CHECKS_BUILD)/resets_bad
	$(call expect_failure,RESET_CORNER=slow RESET_SPEF=$(RESET_SPEF_STEM)_slow.spef RESET_EXTRA=$(CHECKS_CASES)/reset_untimed.tcl $(RESET_REPORT),FAIL: reset trees: rst_core_n has no timed recovery check,$(CHECKS_BUILD)/resets_bad/untimed.log)

# Placement picture by unit
UNIT_IMAGE_DB ?= $(FLOW_BUILD)/placed.odb
UNIT_IMAGE ?= $(CHECKS_BUILD)/units_placed.png

.PHONY: unit-image path-classes path-classes-bad
unit-image:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_ENV) PYTHON_EXE=$(PYTHON_EXE) UNIT_DB=$(UNIT_IMAGE_DB) UNIT_IMAGE=$(UNIT_IMAGE) \
	  openroad -no_init -no_splash -exit -threads 1 $(CHECKS_SCRIPTS)/../flow/scripts/unit_image.tcl

# Classes of the 20 worst setup paths at global route, after routing and at the end
PATH_CLASSES := $(CHECKS_ENV) openroad -no_init -no_splash -exit -threads 2 $(CHECKS_SCRIPTS)/path_classes.tcl
path-classes: $(FLOW_BUILD)/groute.odb
	mkdir -p $(CHECKS_BUILD)/path_classes
	CLASS_DB=$(FLOW_BUILD)/groute.odb $(PATH_CLASSES) > $(CHECKS_BUILD)/path_classes/groute.log
	CLASS_DB=$(FLOW_BUILD)/routed.odb CLASS_SPEF=$(FLOW_BUILD)/final/input_1_slow.spef $(PATH_CLASSES) \
	  > $(CHECKS_BUILD)/path_classes/routed.log
	CLASS_DB=$(FLOW_BUILD)/final/final.odb CLASS_SPEF=$(FLOW_BUILD)/final/final_slow.spef $(PATH_CLASSES) \
	  > $(CHECKS_BUILD)/path_classes/final.log
	@grep -h -A12 "^Setup at slow" $(CHECKS_BUILD)/path_classes/*.log

path-classes-bad:
	bash $(CHECKS_CASES)/path_classes_bad.sh $(FLOW_BUILD) $(CHECKS_BUILD)/path_classes_bad
