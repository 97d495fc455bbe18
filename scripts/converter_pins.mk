# Converter pin table

CONVERTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(CONVERTER_ROOT)/build/flow
CONVERTER_TABLE ?= $(CONVERTER_ROOT)/doc/converter_pins.rst
CONVERTER_DB ?= $(FLOW_BUILD)/final/final.odb
CONVERTER_SPEF ?= $(FLOW_BUILD)/final/final.spef
CONVERTER_BUILD ?= $(CONVERTER_ROOT)/build/checks/converter_pins
CONVERTER_BAD := $(CONVERTER_BUILD)/bad
CONVERTER_RUN ?=
CONVERTER_COMMIT ?=
CONVERTER_TIMEOUT := 3600
CONVERTER_ASSEMBLER := python3 $(CONVERTER_ROOT)/scripts/converter_pins.py
CONVERTER_OPENROAD := PROJECT_ROOT=$(CONVERTER_ROOT) QT_QPA_PLATFORM=offscreen timeout $(CONVERTER_TIMEOUT) \
  openroad -no_init -no_splash -exit -threads 1

ifeq ($(value expect_failure),)
$(error scripts/converter_pins.mk needs expect_failure, so include scripts/checks.mk before it)
endif

# Run and commit of the database
# The check cannot read them from the database, so it takes them from the
# committed table unless they are given.
CONVERTER_GIVEN = CONVERTER_RUN=$(CONVERTER_RUN) CONVERTER_COMMIT=$(CONVERTER_COMMIT)
CONVERTER_READ = $$($(CONVERTER_ASSEMBLER) provenance $(CONVERTER_TABLE))
CONVERTER_PROVENANCE = $(if $(CONVERTER_RUN)$(CONVERTER_COMMIT),$(CONVERTER_GIVEN),$(CONVERTER_READ))

# Generate a table from a database
# The arguments are the work folder, the database, the table and the run and commit settings.
converter_generate = for tool in openroad python3 timeout; do command -v $$tool > /dev/null || \
  { echo "FAIL: converter pins: $$tool not found"; exit 1; }; done; \
  env $(4) CONVERTER_DB=$(2) CONVERTER_SPEF=$(CONVERTER_SPEF) CONVERTER_WORK=$(1) CONVERTER_TABLE=$(3) \
  $(CONVERTER_OPENROAD) $(CONVERTER_ROOT)/scripts/converter_pins.tcl || \
  { status=$$?; echo "FAIL: converter pins: generation stopped with status $$status"; exit 1; }

# Regenerate into a work folder and compare with the committed table
converter_check = ( ( $(call converter_generate,$(1),$(2),$(1)/converter_pins.rst,$(CONVERTER_PROVENANCE)) ) && \
  $(CONVERTER_ASSEMBLER) compare $(CONVERTER_TABLE) $(1)/converter_pins.rst )

.PHONY: converter-pins check-converter-pins check-converter-pins-bad

# Write the committed table from the final database
converter-pins:
	mkdir -p $(CONVERTER_BUILD)
	( $(call converter_generate,$(CONVERTER_BUILD),$(CONVERTER_DB),$(CONVERTER_TABLE),$(CONVERTER_GIVEN)) )

# Pins, order, geometry and timing against the committed table
check-converter-pins:
	mkdir -p $(CONVERTER_BUILD)
	$(call converter_check,$(CONVERTER_BUILD),$(CONVERTER_DB))

# Move one DAC pin in a copy of the database
CONVERTER_MOVED := FAIL: converter pins: dac_i\[7\] position
check-converter-pins-bad:
	mkdir -p $(CONVERTER_BAD)
	PROJECT_ROOT=$(CONVERTER_ROOT) CONVERTER_DB=$(CONVERTER_DB) DAMAGE_DIR=$(CONVERTER_BAD) \
	  openroad -no_init -no_splash -exit -threads 1 $(CONVERTER_ROOT)/tests/cases/converter_pins_damage.tcl
	$(call expect_failure,$(call converter_check,$(CONVERTER_BAD),$(CONVERTER_BAD)/damaged.odb),$(CONVERTER_MOVED),$(CONVERTER_BAD)/moved_pin.log)
