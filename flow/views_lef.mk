# Mljet-DPD abstract and layout views

VIEWS_LEF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(VIEWS_LEF_ROOT)/build/flow
VIEWS_SOURCE ?= $(FLOW_BUILD)/final
VIEWS_DIR ?= $(VIEWS_LEF_ROOT)/build/views

# Inputs
VIEWS_LEF_DB ?= $(VIEWS_SOURCE)/final.odb
VIEWS_LEF_DEF ?= $(VIEWS_SOURCE)/final.def
VIEWS_LEF_SOURCE_GDS ?= $(VIEWS_SOURCE)/final.gds

# Outputs and work folders
VIEWS_LEF := $(VIEWS_DIR)/mljet_dpd.lef
VIEWS_GDS := $(VIEWS_DIR)/mljet_dpd.gds
VIEWS_LEF_WORK := $(VIEWS_DIR)/lef_check
VIEWS_LEF_DUMP := $(VIEWS_LEF_WORK)/final_odb.json
VIEWS_LEF_BAD := $(VIEWS_LEF_WORK)/bad

# Commands
# Every step runs on one thread and is stopped after ten minutes.
VIEWS_LEF_SCRIPTS := $(VIEWS_LEF_ROOT)/scripts/views
VIEWS_LEF_ENV := PROJECT_ROOT=$(VIEWS_LEF_ROOT) QT_QPA_PLATFORM=offscreen
VIEWS_LEF_OPENROAD := timeout 600 openroad -no_init -no_splash -exit -threads 1
VIEWS_LEF_CHECK := $(VIEWS_LEF_ENV) timeout 600 $(PYTHON_EXE) $(VIEWS_LEF_SCRIPTS)/check_lef.py --dump $(VIEWS_LEF_DUMP)

.PHONY: views-lef views-lef-dump check-views-lef check-views-lef-bad

# Abstract LEF and GDS with the L-shaped boundary
views-lef:
	@test -f $(VIEWS_LEF_DB) || { echo "FAIL: views: missing $(VIEWS_LEF_DB)"; exit 1; }
	$(VIEWS_LEF_ENV) VIEWS_DB=$(VIEWS_LEF_DB) VIEWS_LEF=$(VIEWS_LEF) $(VIEWS_LEF_OPENROAD) \
	  $(VIEWS_LEF_SCRIPTS)/write_lef.tcl || { echo "FAIL: views: abstract LEF not written"; exit 1; }
	timeout 600 $(PYTHON_EXE) $(VIEWS_LEF_SCRIPTS)/gds_boundary.py --def $(VIEWS_LEF_DEF) \
	  $(VIEWS_LEF_SOURCE_GDS) $(VIEWS_GDS) || { echo "FAIL: views: GDS boundary not drawn"; exit 1; }

# Database facts for the check
views-lef-dump:
	$(VIEWS_LEF_ENV) VIEWS_DB=$(VIEWS_LEF_DB) VIEWS_DUMP=$(VIEWS_LEF_DUMP) $(VIEWS_LEF_OPENROAD) \
	  $(VIEWS_LEF_SCRIPTS)/dump_pins.tcl || { echo "FAIL: views: database dump failed"; exit 1; }

# Read the views back and compare them with the database
check-views-lef: views-lef views-lef-dump
	$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF) --gds $(VIEWS_GDS) || { echo "FAIL: views: check failed or stopped"; exit 1; }

# Damage copies of the views and expect the check to reject each one
check-views-lef-bad: views-lef views-lef-dump
	rm -rf $(VIEWS_LEF_BAD)
	$(PYTHON_EXE) $(VIEWS_LEF_ROOT)/tests/cases/lef_damage.py --lef $(VIEWS_LEF) --dump $(VIEWS_LEF_DUMP) \
	  --gds $(VIEWS_GDS) --out $(VIEWS_LEF_BAD)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/notch_obstruction.lef --gds $(VIEWS_GDS),^FAIL lef notch: obstruction in the notch on Metal3,$(VIEWS_LEF_BAD)/notch_obstruction.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/reserved_track.lef --gds $(VIEWS_GDS),^FAIL lef reserved tracks: shape on reserved Metal5 track,$(VIEWS_LEF_BAD)/reserved_track.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/top_metal2.lef --gds $(VIEWS_GDS),^FAIL lef TopMetal2: obstruction on TopMetal2,$(VIEWS_LEF_BAD)/top_metal2.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/moved_pin.lef --gds $(VIEWS_GDS),^FAIL lef pins: pin clk_core differs in layer or position,$(VIEWS_LEF_BAD)/moved_pin.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/missing_pin.lef --gds $(VIEWS_GDS),^FAIL lef pins: missing pin rst_core_n,$(VIEWS_LEF_BAD)/missing_pin.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/unparsed_line.lef --gds $(VIEWS_GDS),^FAIL lef parse: line [0-9]+: OBSTRUCT,$(VIEWS_LEF_BAD)/unparsed_line.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/wrong_size.lef --gds $(VIEWS_GDS),^FAIL lef size: SIZE,$(VIEWS_LEF_BAD)/wrong_size.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF_BAD)/no_overlap.lef --gds $(VIEWS_GDS),^FAIL lef overlap: missing OVERLAP shape,$(VIEWS_LEF_BAD)/no_overlap.log)
	$(call expect_failure,$(VIEWS_LEF_CHECK) --lef $(VIEWS_LEF) --gds $(VIEWS_LEF_BAD)/bounding_box.gds,^FAIL gds boundary: boundary layer [0-9]+/[0-9]+ holds 2 shapes,$(VIEWS_LEF_BAD)/bounding_box.log)
