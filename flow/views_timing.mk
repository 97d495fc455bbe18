# Mljet-DPD timing views

VIEWS_TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(VIEWS_TIMING_ROOT)/build/flow
VIEWS_SOURCE ?= $(FLOW_BUILD)/final
VIEWS_DIR ?= $(VIEWS_TIMING_ROOT)/build/views

# Inputs
# Every view comes from the database and parasitics in VIEWS_SOURCE, which
# can be any folder that holds final.odb and the three final SPEF files.
# Names that depend on VIEWS_SOURCE or VIEWS_DIR expand late, so that a value
# set after this file is read still applies.
VIEWS_TIMING_DB = $(VIEWS_SOURCE)/final.odb
VIEWS_TIMING_SOURCE_SPEF_slow = $(VIEWS_SOURCE)/final_slow.spef
VIEWS_TIMING_SOURCE_SPEF_typ = $(VIEWS_SOURCE)/final.spef
VIEWS_TIMING_SOURCE_SPEF_fast = $(VIEWS_SOURCE)/final_fast.spef

# Outputs and work folders
# The test modes get models at slow and fast only, named by mode and corner,
# as in mljet_dpd_capture_slow.lib.
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift capture
VIEWS_TEST_MODES := shift capture
VIEWS_TEST_CORNERS := slow fast
VIEWS_TEST_MODELS := $(foreach mode,$(VIEWS_TEST_MODES),$(addprefix $(mode)-,$(VIEWS_TEST_CORNERS)))
VIEWS_SCANDEF = $(VIEWS_DIR)/mljet_dpd.scandef
VIEWS_TIMING_WORK = $(VIEWS_DIR)/timing_check
VIEWS_TIMING_BAD = $(VIEWS_TIMING_WORK)/bad

# Commands
# Every session runs on one thread, so make -j3 keeps the views to three.
# The model check runs up to VIEWS_TIMING_JOBS sessions side by side.
VIEWS_TIMING_JOBS ?= 3
VIEWS_TIMING_SCRIPTS := $(VIEWS_TIMING_ROOT)/scripts/views
VIEWS_TIMING_ENV = PROJECT_ROOT=$(VIEWS_TIMING_ROOT) VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_TIMING_OPENROAD := timeout 900 openroad -no_init -no_splash -exit -threads 1
VIEWS_LIBERTY_CHECK = timeout 1800 python3 $(VIEWS_TIMING_SCRIPTS)/check_liberty.py --source $(VIEWS_SOURCE) \
  --views $(VIEWS_DIR) --jobs $(VIEWS_TIMING_JOBS)
VIEWS_SDC_CHECK = VIEWS_NETLIST=$(VIEWS_DIR)/mljet_dpd.v timeout 600 sta -no_init -exit \
  $(VIEWS_TIMING_SCRIPTS)/check_sdc.tcl

VIEWS_TIMING_PARTS := $(addprefix views-timing-liberty-,$(VIEWS_CORNERS) $(VIEWS_TEST_MODELS)) views-timing-netlist \
  views-timing-spef $(addprefix views-timing-sdc-,$(VIEWS_MODES)) views-timing-scandef

.PHONY: views-timing views-timing-inputs $(VIEWS_TIMING_PARTS) check-views-timing check-views-timing-bad

# Every view is written afresh from the source database
# The database is no prerequisite, so that a view never starts the flow.
views-timing: $(VIEWS_TIMING_PARTS)

views-timing-inputs:
	@for file in $(VIEWS_TIMING_DB) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TIMING_SOURCE_SPEF_$(corner))); do \
	  test -f $$file || { echo "FAIL: views: missing $$file"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)

# Timing model of the functional mode, one session a corner
$(addprefix views-timing-liberty-,$(VIEWS_CORNERS)): views-timing-liberty-%: views-timing-inputs
	$(VIEWS_TIMING_ENV) VIEWS_MODE=func VIEWS_CORNER=$* $(VIEWS_TIMING_OPENROAD) \
	  $(VIEWS_TIMING_SCRIPTS)/write_liberty.tcl || { echo "FAIL: views: $* model not written"; exit 1; }

# Timing models of the test modes, one session a mode and corner
$(addprefix views-timing-liberty-,$(VIEWS_TEST_MODELS)): views-timing-liberty-%: views-timing-inputs
	$(VIEWS_TIMING_ENV) VIEWS_MODE=$(word 1,$(subst -, ,$*)) VIEWS_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(VIEWS_TIMING_OPENROAD) $(VIEWS_TIMING_SCRIPTS)/write_liberty.tcl \
	  || { echo "FAIL: views: $* model not written"; exit 1; }

# Netlists with and without supply pins
views-timing-netlist: views-timing-inputs
	$(VIEWS_TIMING_ENV) $(VIEWS_TIMING_OPENROAD) $(VIEWS_TIMING_SCRIPTS)/write_netlist.tcl \
	  || { echo "FAIL: views: netlists not written"; exit 1; }

# Parasitics of each corner as extracted
views-timing-spef: views-timing-inputs
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_TIMING_SOURCE_SPEF_$(corner)) $(VIEWS_DIR)/mljet_dpd_$(corner).spef.new \
	  && mv $(VIEWS_DIR)/mljet_dpd_$(corner).spef.new $(VIEWS_DIR)/mljet_dpd_$(corner).spef &&) true

# Boundary constraints of each mode
$(addprefix views-timing-sdc-,$(VIEWS_MODES)): views-timing-sdc-%: views-timing-inputs
	$(VIEWS_TIMING_ENV) VIEWS_MODE=$* $(VIEWS_TIMING_OPENROAD) $(VIEWS_TIMING_SCRIPTS)/write_sdc.tcl \
	  || { echo "FAIL: views: $* constraints not written"; exit 1; }

# Scan chains of the database in DEF
views-timing-scandef: views-timing-inputs
	SCANDEF_DB=$(VIEWS_TIMING_DB) SCANDEF_FILE=$(VIEWS_SCANDEF) $(VIEWS_TIMING_OPENROAD) \
	  $(VIEWS_TIMING_SCRIPTS)/write_scandef.tcl || { echo "FAIL: views: scan chains not written"; exit 1; }

# Models against the block in each mode, then the constraints read back on the netlist
check-views-timing: views-timing
	$(VIEWS_LIBERTY_CHECK) --work $(VIEWS_TIMING_WORK)/liberty \
	  || { echo "FAIL: views: model check failed or stopped"; exit 1; }
	$(foreach mode,$(VIEWS_TEST_MODES),$(VIEWS_LIBERTY_CHECK) --mode $(mode) --work $(VIEWS_TIMING_WORK)/liberty_$(mode) \
	  || { echo "FAIL: views: $(mode) model check failed or stopped"; exit 1; }; )
	$(foreach mode,$(VIEWS_MODES),VIEWS_MODE=$(mode) VIEWS_SDC=$(VIEWS_DIR)/mljet_dpd_$(mode).sdc $(VIEWS_SDC_CHECK) \
	  || { echo "FAIL: views: $(mode) constraints check failed or stopped"; exit 1; }; )

# Damage copies of a model and of a constraint file, and expect each rejected
check-views-timing-bad: views-timing
	rm -rf $(VIEWS_TIMING_BAD)
	python3 $(VIEWS_TIMING_ROOT)/tests/cases/liberty_damage.py --model $(VIEWS_DIR)/mljet_dpd_typ.lib \
	  --out $(VIEWS_TIMING_BAD)
	python3 $(VIEWS_TIMING_ROOT)/tests/cases/liberty_damage.py --mode shift \
	  --model $(VIEWS_DIR)/mljet_dpd_shift_fast.lib --out $(VIEWS_TIMING_BAD)
	python3 $(VIEWS_TIMING_ROOT)/tests/cases/liberty_damage.py --mode capture \
	  --model $(VIEWS_DIR)/mljet_dpd_capture_slow.lib --out $(VIEWS_TIMING_BAD)
	python3 $(VIEWS_TIMING_ROOT)/tests/cases/sdc_damage.py --sdc $(VIEWS_DIR)/mljet_dpd_func.sdc \
	  --out $(VIEWS_TIMING_BAD)
	python3 $(VIEWS_TIMING_ROOT)/tests/cases/sdc_damage.py --mode capture \
	  --sdc $(VIEWS_DIR)/mljet_dpd_capture.sdc --out $(VIEWS_TIMING_BAD)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --corners typ --model typ=$(VIEWS_TIMING_BAD)/missing_arc.lib --work $(VIEWS_TIMING_BAD)/missing_arc,^FAIL: liberty typ: rx_q\[15\] has no setup arc from clk_core,$(VIEWS_TIMING_BAD)/missing_arc.log)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --corners typ --model typ=$(VIEWS_TIMING_BAD)/shifted_table.lib --work $(VIEWS_TIMING_BAD)/shifted_table,^FAIL: liberty typ: dac_i\[0\] clock to output max rise off by,$(VIEWS_TIMING_BAD)/shifted_table.log)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --corners typ --model typ=$(VIEWS_TIMING_BAD)/late_clock_to_output.lib --work $(VIEWS_TIMING_BAD)/late_clock_to_output,^FAIL: liberty typ: dac_i\[0\] clock to output min rise optimistic for hold by,$(VIEWS_TIMING_BAD)/late_clock_to_output.log)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --corners typ --model typ=$(VIEWS_TIMING_BAD)/bad_number.lib --work $(VIEWS_TIMING_BAD)/bad_number,^FAIL: liberty typ: cannot read the model cleanly: .*is not a float,$(VIEWS_TIMING_BAD)/bad_number.log)
	$(call expect_failure,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_TIMING_BAD)/unmatched_pin.sdc $(VIEWS_SDC_CHECK),^FAIL: sdc func: unmatched or rejected object: .*_gone/CLK. not found,$(VIEWS_TIMING_BAD)/unmatched_pin.log)
	$(call expect_failure,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_TIMING_BAD)/sourced.sdc $(VIEWS_SDC_CHECK),^FAIL: sdc func: the constraints are not self-contained: the file sources another file,$(VIEWS_TIMING_BAD)/sourced.log)
	$(call expect_failure,VIEWS_MODE=func VIEWS_SDC=$(VIEWS_TIMING_BAD)/dropped_budget.sdc $(VIEWS_SDC_CHECK),^FAIL: sdc func: no input delay on rx_i\[3\],$(VIEWS_TIMING_BAD)/dropped_budget.log)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --mode shift --corners fast --model fast=$(VIEWS_TIMING_BAD)/shift_late_clock_to_output.lib --work $(VIEWS_TIMING_BAD)/shift_late_clock_to_output,^FAIL: liberty shift fast: reg_ack clock to output min rise optimistic for hold by,$(VIEWS_TIMING_BAD)/shift_late_clock_to_output.log)
	$(call expect_failure,$(VIEWS_LIBERTY_CHECK) --mode capture --corners slow --model slow=$(VIEWS_TIMING_BAD)/capture_no_removal.lib --work $(VIEWS_TIMING_BAD)/capture_no_removal,^FAIL: liberty capture slow: rst_core_n has no hold arc from clk_core in the model,$(VIEWS_TIMING_BAD)/capture_no_removal.log)
	$(call expect_failure,VIEWS_MODE=capture VIEWS_SDC=$(VIEWS_TIMING_BAD)/capture_reset_one_clock.sdc $(VIEWS_SDC_CHECK),^FAIL: sdc capture: rst_reg_n has no max input delay on clk_reg,$(VIEWS_TIMING_BAD)/capture_reset_one_clock.log)
	$(call expect_failure,VIEWS_MODE=capture VIEWS_SDC=$(VIEWS_TIMING_BAD)/capture_scan_enable_high.sdc $(VIEWS_SDC_CHECK),^FAIL: sdc capture: no case analysis of scan_en at 0,$(VIEWS_TIMING_BAD)/capture_scan_enable_high.log)
