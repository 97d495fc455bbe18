# Mljet-DPD trunk ECO on the release 1.0 database

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_START := $(FLOW_BUILD)/final
ECO_SCRIPTS := $(ECO_ROOT)/eco/scripts
ECO_ENV := PROJECT_ROOT=$(ECO_ROOT) BUILD_DIR=$(ECO_BUILD) START_DIR=$(ECO_START) FLOW_THREADS=$(FLOW_THREADS) \
  QT_QPA_PLATFORM=offscreen
ECO_RUN := $(ECO_ENV) $(FLOW_SCRIPTS)/run_stage.sh
ECO_AUDIT := PROJECT_ROOT=$(ECO_ROOT) BUILD_DIR=$(FLOW_BUILD) AUDIT_EXAMPLES=1000 \
  openroad -no_init -no_splash -exit -threads 2 $(ECO_ROOT)/scripts/audit_manufacturability.tcl
ECO_INPUTS := $(addprefix $(ECO_SCRIPTS)/,route_trunks.tcl splice_trunks.tcl report_trunks.tcl trunk_nets.tcl) \
  $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/layout_image.tcl $(COMMON_TCL) $(FLOW_SDC)
ECO_IMAGE_NET := clknet_6_27_0_clk_core_regs

# Stage inputs by content, as in the flow
$(ECO_BUILD)/eco.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call flow_stamp,$@,$(ECO_INPUTS),trunk_eco)

$(ECO_BUILD)/gds.inputs: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(ECO_ROOT)/scripts/views/gds_boundary.py $(ECO_ROOT)/flow/config.mk,trunk_eco_gds)

# Reroute the trunk nets on a copy of the released database
# The audit of the released database fails by design, and the route stage
# reads its list of segments.
$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/eco.inputs $(FLOW_BUILD)/final/final.odb
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/reports
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	AUDIT_DB=$(ECO_START)/final.odb $(ECO_AUDIT) > $(ECO_BUILD)/reports/audit_start.log 2>&1 || true
	START_AUDIT=$(ECO_BUILD)/reports/audit_start.log TRUNK_WINDOW_UM=1.5 \
	  $(ECO_RUN) trunk_route $(ECO_SCRIPTS)/route_trunks.tcl
	$(ECO_RUN) trunk_splice $(ECO_SCRIPTS)/splice_trunks.tcl
	EXTRACT_DB=$@ EXTRACT_SPEF=$(ECO_BUILD)/final/final.spef openroad -no_init -no_splash -exit \
	  -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > $(ECO_BUILD)/logs/trunk_extract.log 2>&1 \
	  || { rm -f $@; echo "Extraction failed ($(ECO_BUILD)/logs/trunk_extract.log)"; exit 1; }
	$(ECO_RUN) trunk_report $(ECO_SCRIPTS)/report_trunks.tcl || { rm -f $@; exit 1; }

# Stream the GDS from the ECO's DEF
$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/gds.inputs $(ECO_BUILD)/final/final.odb
	PROJECT_ROOT=$(ECO_ROOT) BUILD_DIR=$(ECO_BUILD) $(FLOW_SCRIPTS)/stream_gds.sh

.PHONY: eco-final eco-causes eco-images
eco-final: $(ECO_BUILD)/final/final.gds

# Causes of the released database's segments, from the audits of its stages
eco-causes: $(ECO_BUILD)/final/final.odb
	AUDIT_DB=$(FLOW_BUILD)/route_trunks.odb $(ECO_AUDIT) > $(ECO_BUILD)/reports/audit_trunk_pass.log 2>&1 || true
	AUDIT_DB=$(FLOW_BUILD)/routed.odb $(ECO_AUDIT) > $(ECO_BUILD)/reports/audit_signal_pass.log 2>&1 || true
	PROJECT_ROOT=$(ECO_ROOT) BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=2 \
	  AUDIT_LOG_TRUNK_PASS=$(ECO_BUILD)/reports/audit_trunk_pass.log \
	  AUDIT_LOG_SIGNAL_PASS=$(ECO_BUILD)/reports/audit_signal_pass.log \
	  AUDIT_LOG_ECO=$(ECO_BUILD)/reports/audit_start.log CAUSE_TABLE=$(ECO_BUILD)/reports/trunk_causes.rst \
	  openroad -no_init -no_splash -exit -threads 2 $(ECO_SCRIPTS)/trunk_causes.tcl

# One repaired trunk net before and after
eco-images: $(ECO_BUILD)/final/final.odb
	$(foreach stage,before after,QT_QPA_PLATFORM=offscreen IMAGE_NET=$(ECO_IMAGE_NET) \
	  IMAGE_DB=$(if $(filter before,$(stage)),$(ECO_START),$(ECO_BUILD)/final)/final.odb \
	  IMAGE_FRAME=$(ECO_BUILD)/reports/trunk_boxes.txt IMAGE_FILE=$(ECO_BUILD)/reports/trunk_$(stage).png \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/trunk_image.tcl &&) true
