# Mljet-DPD physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_ENV := PROJECT_ROOT=$(FLOW_ROOT) BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
FLOW_RUN := $(FLOW_ENV) $(FLOW_SCRIPTS)/run_stage.sh
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/mljet_dpd/base
ORFS_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/mljet_dpd/base
COMMON_TCL := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/kit_rules.tcl $(FLOW_SCRIPTS)/wire_rc.tcl \
  $(FLOW_SCRIPTS)/run_stage.sh
FLOW_SDC := $(FLOW_ROOT)/flow/sdc/func.sdc $(FLOW_ROOT)/flow/sdc/shift.sdc

# Stage inputs by content
# Each stamp holds a hash of its stage's own inputs and the thread count, and
# is rewritten only when the hash changes, so a stage reruns on changed content
# or another thread count, and not on a touched file. A stage also reruns after
# the stage before it.
define flow_stamp
	@mkdir -p $(FLOW_BUILD)
	@cat $(2) | sha256sum > $(1).new
	@echo "$(3) threads $(FLOW_THREADS)" | sha256sum >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/synth.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk,$(FLOW_RTL))

$(FLOW_BUILD)/scan.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/scan.tcl $(COMMON_TCL) $(FLOW_SDC),scan)

$(FLOW_BUILD)/floorplan.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/floorplan.tcl $(COMMON_TCL),floorplan)

$(FLOW_BUILD)/place.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/place.tcl $(COMMON_TCL) $(FLOW_SDC),place)

$(FLOW_BUILD)/groute.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/groute.tcl $(FLOW_SCRIPTS)/congestion_image.tcl $(COMMON_TCL),groute)

$(FLOW_BUILD)/stitch.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stitch.tcl $(COMMON_TCL) $(FLOW_SDC),stitch)

$(FLOW_BUILD)/cts.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/cts.tcl $(COMMON_TCL) $(FLOW_SDC),cts)

$(FLOW_BUILD)/route.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/trunks.tcl $(FLOW_SCRIPTS)/droute.tcl \
	  $(COMMON_TCL) $(FLOW_SDC),route)

$(FLOW_BUILD)/eco.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/layout_image.tcl $(COMMON_TCL) $(FLOW_SDC),eco)

$(FLOW_BUILD)/gds.inputs: FORCE
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(FLOW_ROOT)/scripts/views/gds_boundary.py $(FLOW_ROOT)/flow/config.mk,gds)

# Synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(FLOW_BUILD)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/orfs MLJET_RTL="$(FLOW_RTL)" NUM_CORES=$(FLOW_THREADS) \
	  $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Scan replacement
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs $(FLOW_BUILD)/synth.v
	$(FLOW_ENV) SYNTH_NETLIST=$(FLOW_BUILD)/synth.v $(FLOW_SCRIPTS)/run_stage.sh scan $(FLOW_SCRIPTS)/scan.tcl

# Floorplan, pins and power grid
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs $(FLOW_BUILD)/scan.odb
	$(FLOW_RUN) floorplan $(FLOW_SCRIPTS)/floorplan.tcl

# Placement
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.inputs $(FLOW_BUILD)/floorplan.odb
	$(FLOW_RUN) place $(FLOW_SCRIPTS)/place.tcl

# Global route
$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.inputs $(FLOW_BUILD)/placed.odb
	$(FLOW_RUN) groute $(FLOW_SCRIPTS)/groute.tcl

# Scan chain stitching
$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/stitch.inputs $(FLOW_BUILD)/placed.odb
	$(FLOW_RUN) stitch $(FLOW_SCRIPTS)/stitch.tcl

# Clock tree and timing repair
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs $(FLOW_BUILD)/stitched.odb
	$(FLOW_RUN) cts $(FLOW_SCRIPTS)/cts.tcl

# Global and detailed route, antennas and fill
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.inputs $(FLOW_BUILD)/cts.odb
	$(FLOW_RUN) route $(FLOW_SCRIPTS)/route.tcl
	$(FLOW_RUN) trunks $(FLOW_SCRIPTS)/trunks.tcl
	$(FLOW_RUN) droute $(FLOW_SCRIPTS)/droute.tcl

# Last repairs on extracted parasitics, final database, DEF and netlist
$(FLOW_BUILD)/final/final.odb: $(FLOW_BUILD)/eco.inputs $(FLOW_BUILD)/routed.odb
	ECO_ROUND=1 $(FLOW_RUN) eco $(FLOW_SCRIPTS)/eco.tcl
	ECO_ROUND=2 $(FLOW_RUN) eco_2 $(FLOW_SCRIPTS)/eco.tcl

# Stream the GDS from the final DEF
$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/gds.inputs $(FLOW_BUILD)/final/final.odb
	$(FLOW_ENV) $(FLOW_SCRIPTS)/stream_gds.sh

.PHONY: flow-synth flow-scan flow-floorplan flow-place flow-groute
.PHONY: flow-stitch flow-cts flow-route flow-eco flow-final
flow-synth: $(FLOW_BUILD)/synth.v
flow-scan: $(FLOW_BUILD)/scan.odb
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-place: $(FLOW_BUILD)/placed.odb
flow-groute: $(FLOW_BUILD)/groute.odb
flow-stitch: $(FLOW_BUILD)/stitched.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-route: $(FLOW_BUILD)/routed.odb
flow-eco: $(FLOW_BUILD)/final/final.odb
flow-final: $(FLOW_BUILD)/final/final.gds

# Floorplan and scan check
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/placed.odb
	$(FLOW_ENV) openroad -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Damage a copy of the placed design and expect the check to reject it
check-floorplan-bad: $(FLOW_BUILD)/placed.odb
	$(FLOW_ENV) openroad -no_init -no_splash -exit \
	  $(FLOW_ROOT)/tests/cases/floorplan_damage.tcl
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_BUILD)/damaged.odb openroad -no_init -no_splash -exit \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/damaged.log 2>&1; then \
	  cat $(FLOW_BUILD)/damaged.log; echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_BUILD)/damaged.log
	@for verdict in sram_channels pins pin_clearance reserved_tracks; do \
	  grep -q "^FAIL $$verdict" $(FLOW_BUILD)/damaged.log || \
	    { echo "check_floorplan missed the planted fault of $$verdict"; exit 1; }; \
	done
	@echo "check_floorplan rejected the damaged floorplan as expected"

# Continuous integration through placement
.PHONY: ci-flow
ci-flow: check-floorplan check-floorplan-bad
	cd $(FLOW_ROOT) && signoff run signoff/mljet_dpd.toml --early $(FLOW_BUILD)/placed.odb \
	  --out build/signoff/early
