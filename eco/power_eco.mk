# Power-recovery ECO of release 1.4

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_BUILD ?= $(POWER_ROOT)/build/power
POWER_START := $(DFT_BUILD)/final

POWER_ENV := PROJECT_ROOT=$(POWER_ROOT) BUILD_DIR=$(POWER_BUILD) START_DIR=$(POWER_START) \
  FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen
POWER_RUN := $(POWER_ENV) $(FLOW_SCRIPTS)/run_stage.sh
POWER_INPUTS := $(addprefix $(ECO_SCRIPTS)/,power_edit.tcl power_rules.tcl power_report.tcl dft_report.tcl regport_route.tcl \
  regport_splice.tcl regport_report.tcl trunk_nets.tcl) $(FLOW_SCRIPTS)/extract.tcl \
  $(FLOW_SCRIPTS)/layout_image.tcl $(POWER_CHANGES) $(COMMON_TCL) $(FLOW_SDC) $(POWER_ROOT)/flow/sdc/capture.sdc

# Stage inputs by content, as in the flow
$(POWER_BUILD)/eco.inputs: FORCE
	@mkdir -p $(POWER_BUILD)
	$(call flow_stamp,$@,$(POWER_INPUTS),power_eco)

$(POWER_BUILD)/gds.inputs: FORCE
	@mkdir -p $(POWER_BUILD)
	$(call flow_stamp,$@,$(FLOW_SCRIPTS)/stream_gds.sh $(FLOW_SCRIPTS)/well_bridges.py \
	  $(POWER_ROOT)/scripts/views/gds_boundary.py $(POWER_ROOT)/flow/config.mk,power_eco_gds)

# The committed change list: removals and resizes chosen on a copy of the
# release 1.3 database by eco/scripts/power_edit.tcl, each undone where it
# broke a limit or left a path under the target slack, then refined: each
# pass applies the list to a fresh copy, as the ECO stage does, and drops the
# changes that a limit or slack miss passes through, until none is left.
# make power-choice chooses again into build/power/choose, for comparison
# with the committed list.
POWER_CHANGES := $(POWER_ROOT)/eco/power/changes.txt
POWER_CHOOSE_BUILD := $(POWER_BUILD)/choose
# The choice runs on four threads of its own, so that it can run beside other
# work, and FLOW_THREADS, which every stage's inputs record, stays as it is
POWER_CHOOSE_THREADS ?= 4
# Only cells that draw at least 0.1 uW of internal power in the workload are
# changed: below that a change saves too little to be worth a rerouted net
POWER_MIN_UW := 0.1
POWER_CHOOSE_RUN = PROJECT_ROOT=$(POWER_ROOT) BUILD_DIR=$(POWER_CHOOSE_BUILD) START_DIR=$(POWER_START) \
  FLOW_THREADS=$(POWER_CHOOSE_THREADS) POWER_INSTANCES=$(POWER_ACTIVITY)/power/instances.tsv \
  POWER_MIN_UW=$(POWER_MIN_UW) $(FLOW_SCRIPTS)/run_stage.sh

.PHONY: power-choice
power-choice: $(DFT_BUILD)/final/final.odb
	test -f $(POWER_ACTIVITY)/power/instances.tsv || { echo "No sign-off power run in $(POWER_ACTIVITY): make power-activity"; exit 1; }
	rm -rf $(POWER_CHOOSE_BUILD)
	mkdir -p $(POWER_CHOOSE_BUILD)
	$(POWER_CHOOSE_RUN) power_choose $(ECO_SCRIPTS)/power_edit.tcl
	cp $(POWER_CHOOSE_BUILD)/reports/power_changes.txt $(POWER_CHOOSE_BUILD)/list_0.txt
	for pass in 1 2 3 4 5 6 7 8; do \
	  POWER_APPLY=$(POWER_CHOOSE_BUILD)/list_$$((pass - 1)).txt POWER_REFINE=1 \
	    $(POWER_CHOOSE_RUN) power_refine_$$pass $(ECO_SCRIPTS)/power_edit.tcl || exit 1; \
	  cp $(POWER_CHOOSE_BUILD)/reports/power_changes.txt $(POWER_CHOOSE_BUILD)/list_$$pass.txt; \
	  if [ "$$(cat $(POWER_CHOOSE_BUILD)/reports/power_refine.txt)" = 0 ]; then break; fi; \
	  if [ $$pass = 8 ]; then echo "The list still had changes on misses after eight passes"; exit 1; fi; \
	done
	diff -q $(POWER_CHANGES) $(POWER_CHOOSE_BUILD)/reports/power_changes.txt \
	  || echo "The choice differs from $(POWER_CHANGES)"

# Apply the chosen changes to a fresh copy, so that every cell the choice put
# back keeps its wires and its extracted parasitics, and route only the nets
# of the changed cells with every other net held as special wiring, as the
# register port and test-mode ECOs do
# On a marker of the route or of the rule check on the spliced database, the
# edit runs again and also routes the held nets that the markers name.
$(POWER_BUILD)/final/final.odb: $(POWER_BUILD)/eco.inputs $(DFT_BUILD)/final/final.odb
	rm -f $(POWER_BUILD)/power_neighbours.txt
	for attempt in 1 2 3 4 5 6; do \
	  rm -rf $(POWER_BUILD)/final $(POWER_BUILD)/reports/regport_check_drc.rpt; \
	  POWER_APPLY=$(POWER_CHANGES) POWER_NEIGHBOURS=$(POWER_BUILD)/power_neighbours.txt \
	    $(POWER_RUN) power_apply_$$attempt $(ECO_SCRIPTS)/power_edit.tcl || exit 1; \
	  if $(POWER_RUN) power_route_$$attempt $(ECO_SCRIPTS)/regport_route.tcl; then \
	    $(POWER_RUN) power_splice_$$attempt $(ECO_SCRIPTS)/regport_splice.tcl || exit 1; \
	    EXTRACT_DB=$@ EXTRACT_SPEF=$(POWER_BUILD)/final/final.spef openroad -no_init -no_splash -exit \
	      -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > $(POWER_BUILD)/logs/power_extract.log 2>&1 \
	      || { rm -f $@; echo "Extraction failed ($(POWER_BUILD)/logs/power_extract.log)"; exit 1; }; \
	    if $(POWER_RUN) power_check_$$attempt $(ECO_SCRIPTS)/regport_report.tcl; then break; fi; \
	    test -s $(POWER_BUILD)/reports/regport_check_drc.rpt || { rm -f $@; exit 1; }; \
	    markers=$(POWER_BUILD)/reports/regport_check_drc.rpt; \
	  else \
	    markers=$(POWER_BUILD)/reports/regport_drc.rpt; \
	  fi; \
	  rm -f $@; \
	  if [ $$attempt = 6 ]; then echo "The ECO's nets had markers in six attempts"; exit 1; fi; \
	  grep -o 'net:[^ ]*' $$markers | sed 's/^net://' | sort -u \
	    | grep -v -x -F -f $(POWER_BUILD)/regport_nets.txt >> $(POWER_BUILD)/power_neighbours.txt || true; \
	done
	for mode in func capture shift; do \
	  DFT_MODE=$$mode $(POWER_RUN) power_classes_$$mode $(ECO_SCRIPTS)/dft_report.tcl || { rm -f $@; exit 1; }; \
	done
	for db in start final; do for mode in func capture shift; do \
	  POWER_DB=$$db POWER_MODE=$$mode $(POWER_RUN) power_report_$${db}_$$mode $(ECO_SCRIPTS)/power_report.tcl \
	    || { rm -f $@; exit 1; }; \
	done; done

# Stream the GDS from the ECO's DEF
$(POWER_BUILD)/final/final.gds: $(POWER_BUILD)/gds.inputs $(POWER_BUILD)/final/final.odb
	PROJECT_ROOT=$(POWER_ROOT) BUILD_DIR=$(POWER_BUILD) $(FLOW_SCRIPTS)/stream_gds.sh

.PHONY: power-final
power-final: $(POWER_BUILD)/final/final.gds

# Power breakdown of a database by group, unit and origin of each cell, from
# the sign-off command's power table of a run on it
# BREAKDOWN_SIGNOFF: that run's output folder; BREAKDOWN_STEM: the database
# (without .odb); BREAKDOWN_OUT: the reStructuredText file to write.
# The origin of a cell is the first stage database that holds it or its final
# master, in build order.
BREAKDOWN_WORK := $(POWER_BUILD)/breakdown
BREAKDOWN_STAGES := scan=$(FLOW_BUILD)/scan.odb placed=$(FLOW_BUILD)/placed.odb \
  stitched=$(FLOW_BUILD)/stitched.odb cts=$(FLOW_BUILD)/cts.odb routed=$(FLOW_BUILD)/routed.odb \
  eco_1=$(FLOW_BUILD)/final/eco_1.odb final=$(FLOW_BUILD)/final/final.odb 1.1=$(ECO_BUILD)/final/final.odb \
  1.2=$(REGPORT_BUILD)/final/final.odb 1.3=$(DFT_BUILD)/final/final.odb
BREAKDOWN_EXTRA ?=
BREAKDOWN_TITLE ?= Power breakdown
.PHONY: power-breakdown
power-breakdown:
	test -n "$(BREAKDOWN_SIGNOFF)" -a -n "$(BREAKDOWN_STEM)" -a -n "$(BREAKDOWN_OUT)" \
	  || { echo "Set BREAKDOWN_SIGNOFF, BREAKDOWN_STEM and BREAKDOWN_OUT"; exit 1; }
	mkdir -p $(BREAKDOWN_WORK)
	for entry in $(BREAKDOWN_STAGES) $(BREAKDOWN_EXTRA); do \
	  name=$${entry%%=*}; db=$${entry#*=}; \
	  test -s $(BREAKDOWN_WORK)/cells_$$name.tsv -a $(BREAKDOWN_WORK)/cells_$$name.tsv -nt $$db || \
	    POWER_CELLS_DB=$$db POWER_CELLS_OUT=$(BREAKDOWN_WORK)/cells_$$name.tsv \
	      openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/power_cells.tcl \
	      > $(BREAKDOWN_WORK)/cells_$$name.log 2>&1 || { cat $(BREAKDOWN_WORK)/cells_$$name.log; exit 1; }; \
	done
	PROJECT_ROOT=$(POWER_ROOT) BUILD_DIR=$(BREAKDOWN_WORK) FLOW_THREADS=$(FLOW_THREADS) \
	  POWER_SLACK_STEM=$(BREAKDOWN_STEM) POWER_SLACK_OUT=$(BREAKDOWN_WORK)/slack_$(notdir $(BREAKDOWN_OUT)).tsv \
	  $(FLOW_SCRIPTS)/run_stage.sh power_slack $(ECO_SCRIPTS)/power_slack.tcl
	python3 $(ECO_SCRIPTS)/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) \
	  --stages $(foreach entry,$(BREAKDOWN_STAGES) $(BREAKDOWN_EXTRA),$(firstword $(subst =, ,$(entry)))=$(BREAKDOWN_WORK)/cells_$(firstword $(subst =, ,$(entry))).tsv) \
	  --slack $(BREAKDOWN_WORK)/slack_$(notdir $(BREAKDOWN_OUT)).tsv --out $(BREAKDOWN_OUT) --title "$(BREAKDOWN_TITLE)"

# The region with the most changes, before and after: the run on the start
# database chooses the frame
.PHONY: power-images
power-images: $(POWER_BUILD)/final/final.odb
	rm -f $(POWER_BUILD)/reports/power_frame.txt
	$(foreach stage,before after,QT_QPA_PLATFORM=offscreen IMAGE_CHANGES=$(POWER_CHANGES) \
	  IMAGE_DB=$(if $(filter before,$(stage)),$(POWER_START),$(POWER_BUILD)/final)/final.odb \
	  IMAGE_FRAME=$(POWER_BUILD)/reports/power_frame.txt IMAGE_FILE=$(POWER_BUILD)/reports/power_$(stage).png \
	  openroad -no_init -no_splash -exit -threads 1 $(ECO_SCRIPTS)/power_image.tcl &&) true

# The configuration's changes file is what the committed change list gives,
# and the check fails on a list with one more change
.PHONY: check-power-changes check-power-changes-bad
check-power-changes:
	python3 $(ECO_SCRIPTS)/power_except.py --check $(POWER_CHANGES) $(POWER_ROOT)/signoff/mljet_dpd_power_eco.changes.toml

check-power-changes-bad:
	mkdir -p $(POWER_BUILD)/bad
	cp $(POWER_CHANGES) $(POWER_BUILD)/bad/changes.txt
	echo "resized u_bad/cell sg13g2_buf_2 sg13g2_buf_1" >> $(POWER_BUILD)/bad/changes.txt
	if python3 $(ECO_SCRIPTS)/power_except.py --check $(POWER_BUILD)/bad/changes.txt \
	  $(POWER_ROOT)/signoff/mljet_dpd_power_eco.changes.toml; then \
	  echo "FAIL: the changes check passed a list with one more change"; exit 1; \
	else echo "The changes check failed on a list with one more change, as it should"; fi

# The ECO's attempts side by side, before routing: the resizer's own power
# recovery and the bound of every removable buffer removed and every
# changeable cell at its smallest size, beside the chosen change list, each
# with its timing and an estimate of its workload power made alike on the
# start database and each edited one (eco/scripts/power_estimate.tcl)
# POWER_ACTIVITY: the output folder of a sign-off power run on the release
# 1.3 database, for its pin activity.
POWER_ATTEMPTS := $(POWER_BUILD)/attempts
POWER_ACTIVITY ?= $(POWER_ROOT)/build/signoff/power_1.3
POWER_ESTIMATE = PROJECT_ROOT=$(POWER_ROOT) FLOW_THREADS=2 EST_SIGNOFF=$(POWER_ACTIVITY) \
  openroad -no_init -no_splash -exit -threads 2 $(ECO_SCRIPTS)/power_estimate.tcl
.PHONY: power-attempts
power-attempts: $(POWER_BUILD)/final/final.odb
	test -f $(POWER_ACTIVITY)/activity/activity.tcl || { echo "No sign-off power run in $(POWER_ACTIVITY)"; exit 1; }
	mkdir -p $(POWER_ATTEMPTS)/reports
	for attempt in recover bound; do \
	  PROJECT_ROOT=$(POWER_ROOT) BUILD_DIR=$(POWER_ATTEMPTS) START_DIR=$(POWER_START) FLOW_THREADS=$(POWER_CHOOSE_THREADS) \
	    POWER_ATTEMPT=$$attempt $(FLOW_SCRIPTS)/run_stage.sh power_attempt_$$attempt $(ECO_SCRIPTS)/power_attempt.tcl || exit 1; \
	done
	for entry in start=$(POWER_START)/final.odb recover=$(POWER_ATTEMPTS)/attempt_recover.odb \
	    bound=$(POWER_ATTEMPTS)/attempt_bound.odb chosen=$(POWER_BUILD)/regport_edit.odb; do \
	  name=$${entry%%=*}; db=$${entry#*=}; \
	  EST_DB=$$db EST_OUT=$(POWER_ATTEMPTS)/est_$$name.txt $(POWER_ESTIMATE) > $(POWER_ATTEMPTS)/est_$$name.log 2>&1 \
	    || { tail -n 5 $(POWER_ATTEMPTS)/est_$$name.log; exit 1; }; \
	done
	cd $(POWER_ATTEMPTS) && for name in start recover bound chosen; do \
	  echo "$$name $$(cat est_$$name.txt)"; done | tee estimates.txt

# The sign-off command's power figures and pin activity of the release 1.3
# database, which the breakdown and the attempts' estimates read
.PHONY: power-activity
power-activity: $(DFT_BUILD)/final/final.odb
	signoff run $(POWER_ROOT)/signoff/mljet_dpd_dft_eco.toml --only power -j 4 --out $(POWER_ACTIVITY)
