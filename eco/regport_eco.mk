# Register port ECO of release 1.2

REGPORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REGPORT_BUILD ?= $(REGPORT_ROOT)/build/regport
REGPORT_PATCH := $(REGPORT_ROOT)/eco/regport/regport.patch
REGPORT_RTL := $(REGPORT_BUILD)/rtl

.PHONY: regport-rtl

# Patched copy of the frozen RTL
regport-rtl: $(REGPORT_RTL)/patched.txt

$(REGPORT_RTL)/patched.txt: $(REGPORT_PATCH) $(sort $(wildcard $(REGPORT_ROOT)/rtl/*.sv))
	rm -rf $(REGPORT_RTL)
	mkdir -p $(REGPORT_BUILD)
	cp -r $(REGPORT_ROOT)/rtl $(REGPORT_RTL)
	cd $(REGPORT_BUILD) && patch -p1 --no-backup-if-mismatch < $(REGPORT_PATCH)
	sha256sum $(REGPORT_PATCH) > $@

# Resynthesis of the patched RTL with the frozen flow settings
# This netlist is the reference for the ECO's equivalence check and the source
# of its netlist change.
REGPORT_ORFS := $(REGPORT_BUILD)/orfs
REGPORT_ORFS_RESULTS := $(REGPORT_ORFS)/results/ihp-sg13g2/mljet_dpd/base

$(REGPORT_BUILD)/synth.v: $(REGPORT_RTL)/patched.txt $(FLOW_ROOT)/flow/config.mk
	rm -rf $(REGPORT_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(REGPORT_ORFS) MLJET_RTL="$(sort $(wildcard $(REGPORT_RTL)/*.sv))" NUM_CORES=$(FLOW_THREADS) \
	  $(REGPORT_ORFS_RESULTS)/1_2_yosys.v > $(REGPORT_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(REGPORT_BUILD)/synth.log; exit 1; }
	cp $(REGPORT_ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: regport-synth
regport-synth: $(REGPORT_BUILD)/synth.v

# Netlist change derived from the two syntheses
# Both netlists are flattened with the cells as black boxes, and the script
# compares them by function with the typical Liberty's cell functions.
REGPORT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REGPORT_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
define regport_flatten
	yosys -q -p "read_liberty -lib $(REGPORT_LIBERTY); read_liberty -lib $(REGPORT_SRAM_LIBERTY); \
	  read_verilog $(1); hierarchy -top mljet_dpd; setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; \
	  write_blif -gates -cname $(2)"
endef

$(REGPORT_BUILD)/change.json: $(REGPORT_BUILD)/synth.v $(FLOW_BUILD)/synth.v $(REGPORT_ROOT)/eco/scripts/regport_derive.py
	mkdir -p $(REGPORT_BUILD)/reports
	$(call regport_flatten,$(FLOW_BUILD)/synth.v,$(REGPORT_BUILD)/frozen_flat.blif)
	$(call regport_flatten,$(REGPORT_BUILD)/synth.v,$(REGPORT_BUILD)/patched_flat.blif)
	python3 $(REGPORT_ROOT)/eco/scripts/regport_derive.py $(REGPORT_BUILD)/frozen_flat.blif \
	  $(REGPORT_BUILD)/patched_flat.blif --liberty $(REGPORT_LIBERTY) \
	  --change $@.new --report $(REGPORT_BUILD)/reports/regport_change.txt
	mv $@.new $@

# Stage inputs by content, as in the flow
REGPORT_START := $(ECO_BUILD)/final
REGPORT_ENV := PROJECT_ROOT=$(REGPORT_ROOT) BUILD_DIR=$(REGPORT_BUILD) START_DIR=$(REGPORT_START) \
  FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
REGPORT_RUN := $(REGPORT_ENV) $(FLOW_SCRIPTS)/run_stage.sh
REGPORT_INPUTS := $(addprefix $(ECO_SCRIPTS)/,regport_edit.tcl regport_route.tcl regport_splice.tcl \
  regport_report.tcl trunk_nets.tcl) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/layout_image.tcl \
  $(COMMON_TCL) $(FLOW_SDC)

$(REGPORT_BUILD)/eco.inputs: FORCE
	@mkdir -p $(REGPORT_BUILD)
	$(call flow_stamp,$@,$(REGPORT_INPUTS),regport_eco)

$(REGPORT_BUILD)/gds.inputs: FORCE
	@mkdir -p $(REGPORT_BUILD)
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(REGPORT_ROOT)/scripts/views/gds_boundary.py $(REGPORT_ROOT)/flow/config.mk,regport_eco_gds)

# Apply the change to a copy of the release 1.1 database
# The edit places the new cells over fill and rewires the clears, the route
# stage routes only the touched nets with every other net held, and the
# splice puts that wiring into the edited database. The ECO's nets that a
# marker of the route or of the rule check on the spliced database names are
# avoided by the next attempt's edit, where it has a choice (the clock leaf,
# the reset tree net and the scan source).
$(REGPORT_BUILD)/final/final.odb: $(REGPORT_BUILD)/eco.inputs $(REGPORT_BUILD)/change.json $(ECO_BUILD)/final/final.odb
	rm -rf $(REGPORT_BUILD)/final
	mkdir -p $(REGPORT_BUILD)/reports $(REGPORT_BUILD)/logs
	rm -f $(REGPORT_BUILD)/regport_markers.txt
	for attempt in 1 2 3; do \
	  rm -rf $(REGPORT_BUILD)/final $(REGPORT_BUILD)/reports/regport_check_drc.rpt; \
	  REGPORT_CHANGE=$(REGPORT_BUILD)/change.json SCAN_CHAIN_START=$(FLOW_BUILD)/scan_chains.txt \
	    REGPORT_AVOID=$(REGPORT_BUILD)/regport_markers.txt \
	    $(REGPORT_RUN) regport_edit_$$attempt $(ECO_SCRIPTS)/regport_edit.tcl || exit 1; \
	  if $(REGPORT_RUN) regport_route_$$attempt $(ECO_SCRIPTS)/regport_route.tcl; then \
	    $(REGPORT_RUN) regport_splice_$$attempt $(ECO_SCRIPTS)/regport_splice.tcl || exit 1; \
	    EXTRACT_DB=$@ EXTRACT_SPEF=$(REGPORT_BUILD)/final/final.spef openroad -no_init -no_splash -exit \
	      -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > $(REGPORT_BUILD)/logs/regport_extract.log 2>&1 \
	      || { rm -f $@; echo "Extraction failed ($(REGPORT_BUILD)/logs/regport_extract.log)"; exit 1; }; \
	    if $(REGPORT_RUN) regport_report_$$attempt $(ECO_SCRIPTS)/regport_report.tcl; then break; fi; \
	    test -s $(REGPORT_BUILD)/reports/regport_check_drc.rpt || { rm -f $@; exit 1; }; \
	    grep -o 'net:[^ ]*' $(REGPORT_BUILD)/reports/regport_check_drc.rpt | sed 's/^net://' | sort -u \
	      | grep -x -F -f $(REGPORT_BUILD)/regport_nets.txt >> $(REGPORT_BUILD)/regport_markers.txt || true; \
	  fi; \
	  rm -f $@; \
	  if [ $$attempt = 3 ]; then echo "The ECO's nets had markers in three attempts"; exit 1; fi; \
	done

# Stream the GDS from the ECO's DEF
$(REGPORT_BUILD)/final/final.gds: $(REGPORT_BUILD)/gds.inputs $(REGPORT_BUILD)/final/final.odb
	PROJECT_ROOT=$(REGPORT_ROOT) BUILD_DIR=$(REGPORT_BUILD) $(FLOW_SCRIPTS)/stream_gds.sh

.PHONY: regport-final regport-images
regport-final: $(REGPORT_BUILD)/final/final.gds

# The changed region before and after
regport-images: $(REGPORT_BUILD)/final/final.odb
	$(foreach stage,before after,QT_QPA_PLATFORM=offscreen IMAGE_NETS=$(REGPORT_BUILD)/regport_nets.txt \
	  IMAGE_DB=$(if $(filter before,$(stage)),$(REGPORT_START),$(REGPORT_BUILD)/final)/final.odb \
	  IMAGE_FRAME=$(REGPORT_BUILD)/reports/regport_frame.txt IMAGE_FILE=$(REGPORT_BUILD)/reports/regport_$(stage).png \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/regport_image.tcl &&) true

# Hand-placed mutants of the fix, on the patched copy
.PHONY: regport-mutants regport-mutants-bad
regport-mutants: $(REGPORT_RTL)/patched.txt
	python3 $(REGPORT_ROOT)/eco/regport/mutants.py --design eco/regport/design.json --work $(REGPORT_BUILD)/mutants

# The frozen design as a mutant: the check must fail on the frozen RTL
regport-mutants-bad: $(REGPORT_RTL)/patched.txt
	! python3 $(REGPORT_ROOT)/eco/regport/mutants.py --design design.json --frozen-check \
	  --work $(REGPORT_BUILD)/mutants_bad > $(REGPORT_BUILD)/mutants_bad.log 2>&1
	grep -q "^FAIL: unmutated copy" $(REGPORT_BUILD)/mutants_bad.log
	@echo "regport-mutants-bad: PASS (the frozen RTL fails the runs that the mutants are held to)"
