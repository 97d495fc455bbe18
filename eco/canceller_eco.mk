# Canceller enable ECO of release 1.5

CANCELLER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CANCELLER_BUILD ?= $(CANCELLER_ROOT)/build/canceller
CANCELLER_PATCH := $(CANCELLER_ROOT)/eco/canceller/canceller.patch
CANCELLER_START := $(DFT_BUILD)/final

.PHONY: canceller-rtl canceller-synth canceller-final canceller-images

# Patched copy of the RTL and testbench of release 1.3
# The register port patch of release 1.2 goes first, since release 1.3 has
# the same RTL.
canceller-rtl: $(CANCELLER_BUILD)/patched.txt

$(CANCELLER_BUILD)/patched.txt: $(REGPORT_PATCH) $(CANCELLER_PATCH) $(sort $(wildcard $(CANCELLER_ROOT)/rtl/*.sv)) \
  $(sort $(wildcard $(CANCELLER_ROOT)/tb/*))
	rm -rf $(CANCELLER_BUILD)/rtl $(CANCELLER_BUILD)/tb
	mkdir -p $(CANCELLER_BUILD)
	cp -r $(CANCELLER_ROOT)/rtl $(CANCELLER_ROOT)/tb $(CANCELLER_BUILD)
	cd $(CANCELLER_BUILD) && patch -p1 --no-backup-if-mismatch < $(REGPORT_PATCH)
	cd $(CANCELLER_BUILD) && patch -p1 --no-backup-if-mismatch < $(CANCELLER_PATCH)
	sha256sum $(REGPORT_PATCH) $(CANCELLER_PATCH) > $@

# Resynthesis of the patched RTL with the frozen flow settings
CANCELLER_ORFS := $(CANCELLER_BUILD)/orfs
CANCELLER_ORFS_RESULTS := $(CANCELLER_ORFS)/results/ihp-sg13g2/mljet_dpd/base

# The netlist follows the content of the patched RTL, so that a change to the
# test alone leaves it as it is
$(CANCELLER_BUILD)/rtl.inputs: $(CANCELLER_BUILD)/patched.txt $(FLOW_ROOT)/flow/config.mk
	@cat $(CANCELLER_BUILD)/rtl/*.sv $(FLOW_ROOT)/flow/config.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $(notdir $@)"; fi

$(CANCELLER_BUILD)/synth.v: $(CANCELLER_BUILD)/rtl.inputs
	rm -rf $(CANCELLER_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  WORK_HOME=$(CANCELLER_ORFS) MLJET_RTL="$$(ls $(CANCELLER_BUILD)/rtl/*.sv | sort | tr '\n' ' ')" NUM_CORES=$(FLOW_THREADS) \
	  $(CANCELLER_ORFS_RESULTS)/1_2_yosys.v > $(CANCELLER_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(CANCELLER_BUILD)/synth.log; exit 1; }
	cp $(CANCELLER_ORFS_RESULTS)/1_2_yosys.v $@

canceller-synth: $(CANCELLER_BUILD)/synth.v

# Netlist change against the synthesis of the release 1.3 RTL
# The register port patch resynthesized the whole design for release 1.2, and
# that netlist carries the names of the released database's cells.
$(CANCELLER_BUILD)/change.json: $(CANCELLER_BUILD)/synth.v $(REGPORT_BUILD)/synth.v $(CANCELLER_ROOT)/eco/scripts/regport_derive.py
	mkdir -p $(CANCELLER_BUILD)/reports
	$(call regport_flatten,$(REGPORT_BUILD)/synth.v,$(CANCELLER_BUILD)/frozen_flat.blif)
	$(call regport_flatten,$(CANCELLER_BUILD)/synth.v,$(CANCELLER_BUILD)/patched_flat.blif)
	python3 $(CANCELLER_ROOT)/eco/scripts/regport_derive.py $(CANCELLER_BUILD)/frozen_flat.blif \
	  $(CANCELLER_BUILD)/patched_flat.blif --liberty $(REGPORT_LIBERTY) \
	  --change $@.new --report $(CANCELLER_BUILD)/reports/canceller_change.txt
	mv $@.new $@

# Stage inputs by content, as in the flow
CANCELLER_ENV := PROJECT_ROOT=$(CANCELLER_ROOT) BUILD_DIR=$(CANCELLER_BUILD) START_DIR=$(CANCELLER_START) \
  FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
CANCELLER_RUN := $(CANCELLER_ENV) $(FLOW_SCRIPTS)/run_stage.sh
CANCELLER_INPUTS := $(addprefix $(ECO_SCRIPTS)/,canceller_edit.tcl canceller_route.tcl place_over_fill.tcl dft_report.tcl regport_route.tcl \
  regport_splice.tcl regport_report.tcl trunk_nets.tcl) $(FLOW_SCRIPTS)/extract.tcl \
  $(FLOW_SCRIPTS)/layout_image.tcl $(COMMON_TCL) $(FLOW_SDC) $(CANCELLER_ROOT)/flow/sdc/capture.sdc

$(CANCELLER_BUILD)/eco.inputs: FORCE
	@mkdir -p $(CANCELLER_BUILD)
	$(call flow_stamp,$@,$(CANCELLER_INPUTS),canceller_eco)

$(CANCELLER_BUILD)/gds.inputs: FORCE
	@mkdir -p $(CANCELLER_BUILD)
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(CANCELLER_ROOT)/scripts/views/gds_boundary.py $(CANCELLER_ROOT)/flow/config.mk,canceller_eco_gds)

# Apply the change to a copy of the release 1.3 database
# The edit writes the files that the register port ECO's route, splice and
# report stages read, so those stages serve here, the route on Metal2 and
# Metal3 only: only the touched nets are routed, with every other net held
# as special wiring. On a marker
# of the route or of the rule check on the spliced database, the edit runs
# again and also routes the held nets that the markers name.
$(CANCELLER_BUILD)/final/final.odb: $(CANCELLER_BUILD)/eco.inputs $(CANCELLER_BUILD)/change.json $(DFT_BUILD)/final/final.odb
	mkdir -p $(CANCELLER_BUILD)/reports $(CANCELLER_BUILD)/logs
	rm -f $(CANCELLER_BUILD)/canceller_neighbours.txt
	for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	  rm -rf $(CANCELLER_BUILD)/final $(CANCELLER_BUILD)/reports/regport_check_drc.rpt; \
	  CANCELLER_CHANGE=$(CANCELLER_BUILD)/change.json SCAN_CHAIN_START=$(DFT_BUILD)/scan_chains.txt \
	    CANCELLER_NEIGHBOURS=$(CANCELLER_BUILD)/canceller_neighbours.txt \
	    $(CANCELLER_RUN) canceller_edit_$$attempt $(ECO_SCRIPTS)/canceller_edit.tcl || exit 1; \
	  if $(CANCELLER_RUN) canceller_route_$$attempt $(ECO_SCRIPTS)/canceller_route.tcl; then \
	    $(CANCELLER_RUN) canceller_splice_$$attempt $(ECO_SCRIPTS)/regport_splice.tcl || exit 1; \
	    EXTRACT_DB=$@ EXTRACT_SPEF=$(CANCELLER_BUILD)/final/final.spef openroad -no_init -no_splash -exit \
	      -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > $(CANCELLER_BUILD)/logs/canceller_extract.log 2>&1 \
	      || { rm -f $@; echo "Extraction failed ($(CANCELLER_BUILD)/logs/canceller_extract.log)"; exit 1; }; \
	    if $(CANCELLER_RUN) canceller_check_$$attempt $(ECO_SCRIPTS)/regport_report.tcl; then break; fi; \
	    test -s $(CANCELLER_BUILD)/reports/regport_check_drc.rpt || { rm -f $@; exit 1; }; \
	    markers=$(CANCELLER_BUILD)/reports/regport_check_drc.rpt; \
	  else \
	    markers=$(CANCELLER_BUILD)/reports/regport_drc.rpt; \
	  fi; \
	  rm -f $@; \
	  if [ $$attempt = 10 ]; then echo "The ECO's nets had markers in ten attempts"; exit 1; fi; \
	  grep -o 'net:[^ ]*' $$markers | sed 's/^net://' | sort -u \
	    | grep -v -x -F -f $(CANCELLER_BUILD)/regport_nets.txt >> $(CANCELLER_BUILD)/canceller_neighbours.txt || true; \
	done
	for mode in capture shift; do \
	  DFT_MODE=$$mode $(CANCELLER_RUN) canceller_report_$$mode $(ECO_SCRIPTS)/dft_report.tcl || { rm -f $@; exit 1; }; \
	done

# Stream the GDS from the ECO's DEF
$(CANCELLER_BUILD)/final/final.gds: $(CANCELLER_BUILD)/gds.inputs $(CANCELLER_BUILD)/final/final.odb
	PROJECT_ROOT=$(CANCELLER_ROOT) BUILD_DIR=$(CANCELLER_BUILD) $(FLOW_SCRIPTS)/stream_gds.sh

canceller-final: $(CANCELLER_BUILD)/final/final.gds

# The changed region before and after, and the top of it, where the queue
# entries' gates lie
canceller-images: $(CANCELLER_BUILD)/final/final.odb
	$(foreach stage,before after,QT_QPA_PLATFORM=offscreen IMAGE_NETS=$(CANCELLER_BUILD)/regport_nets.txt \
	  IMAGE_DB=$(if $(filter before,$(stage)),$(CANCELLER_START),$(CANCELLER_BUILD)/final)/final.odb \
	  IMAGE_FRAME=$(CANCELLER_BUILD)/reports/canceller_frame.txt \
	  IMAGE_FILE=$(CANCELLER_BUILD)/reports/canceller_$(stage).png \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/regport_image.tcl &&) true
	$(foreach stage,before after,magick $(CANCELLER_BUILD)/reports/canceller_$(stage).png -crop 900x600+0+0 +repage \
	  $(CANCELLER_BUILD)/reports/canceller_queue_$(stage).png &&) true
