# Test-mode ECO of release 1.3

DFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DFT_BUILD ?= $(DFT_ROOT)/build/dft
DFT_START := $(REGPORT_BUILD)/final
DFT_TAILS := $(DFT_ROOT)/eco/dft/chain_tails.txt
DFT_HOLD := $(DFT_ROOT)/eco/dft/hold_buffers.txt

# Stage inputs by content, as in the flow
DFT_ENV := PROJECT_ROOT=$(DFT_ROOT) BUILD_DIR=$(DFT_BUILD) START_DIR=$(DFT_START) \
  FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
DFT_RUN := $(DFT_ENV) $(FLOW_SCRIPTS)/run_stage.sh
DFT_INPUTS := $(addprefix $(ECO_SCRIPTS)/,dft_edit.tcl place_over_fill.tcl dft_report.tcl regport_route.tcl \
  regport_splice.tcl regport_report.tcl trunk_nets.tcl) $(DFT_TAILS) $(DFT_HOLD) $(FLOW_SCRIPTS)/extract.tcl \
  $(FLOW_SCRIPTS)/layout_image.tcl $(COMMON_TCL) $(FLOW_SDC) $(DFT_ROOT)/flow/sdc/capture.sdc

$(DFT_BUILD)/eco.inputs: FORCE
	@mkdir -p $(DFT_BUILD)
	$(call flow_stamp,$@,$(DFT_INPUTS),dft_eco)

$(DFT_BUILD)/gds.inputs: FORCE
	@mkdir -p $(DFT_BUILD)
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(DFT_ROOT)/scripts/views/gds_boundary.py $(DFT_ROOT)/flow/config.mk,dft_eco_gds)

# Re-stitch the chain tails and add the named hold buffers on a copy of the
# release 1.2 database
# On a marker of the route or of the rule check on the spliced database, the
# edit runs again and also routes the held nets that the markers name, so
# that the router can move them aside.
# The edit writes the files that the register port ECO's route, splice and
# report stages read, so those stages serve here unchanged: only the touched
# nets are routed, with every other net held as special wiring.
$(DFT_BUILD)/final/final.odb: $(DFT_BUILD)/eco.inputs $(REGPORT_BUILD)/final/final.odb
	mkdir -p $(DFT_BUILD)/reports $(DFT_BUILD)/logs
	rm -f $(DFT_BUILD)/dft_neighbours.txt
	for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	  rm -rf $(DFT_BUILD)/final $(DFT_BUILD)/reports/regport_check_drc.rpt; \
	  SCAN_CHAIN_START=$(REGPORT_BUILD)/scan_chains.txt DFT_TAILS=$(DFT_TAILS) DFT_HOLD=$(DFT_HOLD) \
	    DFT_NEIGHBOURS=$(DFT_BUILD)/dft_neighbours.txt $(DFT_RUN) dft_edit_$$attempt $(ECO_SCRIPTS)/dft_edit.tcl || exit 1; \
	  if $(DFT_RUN) dft_route_$$attempt $(ECO_SCRIPTS)/regport_route.tcl; then \
	    $(DFT_RUN) dft_splice_$$attempt $(ECO_SCRIPTS)/regport_splice.tcl || exit 1; \
	    EXTRACT_DB=$@ EXTRACT_SPEF=$(DFT_BUILD)/final/final.spef openroad -no_init -no_splash -exit \
	      -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > $(DFT_BUILD)/logs/dft_extract.log 2>&1 \
	      || { rm -f $@; echo "Extraction failed ($(DFT_BUILD)/logs/dft_extract.log)"; exit 1; }; \
	    if $(DFT_RUN) dft_check_$$attempt $(ECO_SCRIPTS)/regport_report.tcl; then break; fi; \
	    test -s $(DFT_BUILD)/reports/regport_check_drc.rpt || { rm -f $@; exit 1; }; \
	    markers=$(DFT_BUILD)/reports/regport_check_drc.rpt; \
	  else \
	    markers=$(DFT_BUILD)/reports/regport_drc.rpt; \
	  fi; \
	  rm -f $@; \
	  if [ $$attempt = 10 ]; then echo "The ECO's nets had markers in ten attempts"; exit 1; fi; \
	  grep -o 'net:[^ ]*' $$markers | sed 's/^net://' | sort -u \
	    | grep -v -x -F -f $(DFT_BUILD)/regport_nets.txt >> $(DFT_BUILD)/dft_neighbours.txt || true; \
	done
	for mode in capture shift; do \
	  DFT_MODE=$$mode $(DFT_RUN) dft_report_$$mode $(ECO_SCRIPTS)/dft_report.tcl || { rm -f $@; exit 1; }; \
	done

# Stream the GDS from the ECO's DEF
$(DFT_BUILD)/final/final.gds: $(DFT_BUILD)/gds.inputs $(DFT_BUILD)/final/final.odb
	PROJECT_ROOT=$(DFT_ROOT) BUILD_DIR=$(DFT_BUILD) $(FLOW_SCRIPTS)/stream_gds.sh

.PHONY: dft-final dft-images
dft-final: $(DFT_BUILD)/final/final.gds

# The new chain tails before and after, one picture pair for each chain
DFT_CHAINS := $(shell awk '!/^\s*(\#|$$)/ {print $$1}' $(DFT_TAILS))
dft-images: $(DFT_BUILD)/final/final.odb
	IMAGE_DB=$(DFT_BUILD)/final/final.odb DFT_TAILS=$(DFT_TAILS) FRAME_DIR=$(DFT_BUILD)/reports \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/dft_frames.tcl
	$(foreach chain,$(DFT_CHAINS),$(foreach stage,before after,QT_QPA_PLATFORM=offscreen \
	  IMAGE_NETS=$(DFT_BUILD)/regport_nets.txt \
	  IMAGE_DB=$(if $(filter before,$(stage)),$(DFT_START),$(DFT_BUILD)/final)/final.odb \
	  IMAGE_FRAME=$(DFT_BUILD)/reports/dft_frame_$(chain).txt \
	  IMAGE_FILE=$(DFT_BUILD)/reports/dft_chain$(chain)_$(stage).png \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/regport_image.tcl &&)) true
