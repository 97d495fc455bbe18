# Canceller ECO bench runs

CANCELLER_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CANCELLER_BENCH_WORK ?= $(CANCELLER_BENCH_ROOT)/build/canceller/bench
CANCELLER_BENCH := $(CANCELLER_BENCH_ROOT)/scripts/run_bench.sh
CANCELLER_LANE_TESTS := +test=ec_reenable "+test=ec_reenable +reenable_fast +reenable_fast_first=-6 +core_period_ns=20" \
  "+test=ec_reenable +reenable_fast +reenable_fast_first=-6 +core_period_ns=15" +test=ec_converge_fixed +test=ec_disabled_adapt

.PHONY: canceller-bench-lanes canceller-bench-frozen canceller-bench-netlist canceller-mutants canceller-mutants-bad

# Patched RTL with one and with two canceller lanes
# The sign-off command runs the bench on the design's single lane, so the
# second lane count needs a copy of the RTL with the parameter changed.
canceller-bench-lanes: canceller-rtl
	rm -rf $(CANCELLER_BENCH_WORK)/lanes2
	mkdir -p $(CANCELLER_BENCH_WORK)/lanes2
	cp -r $(CANCELLER_BUILD)/rtl $(CANCELLER_BENCH_WORK)/lanes2/rtl
	sed -i 's/parameter int CANCELLER_LANES = 1$$/parameter int CANCELLER_LANES = 2/' \
	  $(CANCELLER_BENCH_WORK)/lanes2/rtl/mljet_dpd.sv
	grep -q 'parameter int CANCELLER_LANES = 2$$' $(CANCELLER_BENCH_WORK)/lanes2/rtl/mljet_dpd.sv
	sed 's#build/canceller/rtl/#build/canceller/bench/lanes2/rtl/#' eco/canceller/design.json \
	  > $(CANCELLER_BENCH_WORK)/lanes2/design.json
	status=0; \
	for test in $(CANCELLER_LANE_TESTS); do \
	  BENCH_DESIGN=eco/canceller/design.json $(CANCELLER_BENCH) $(CANCELLER_BENCH_WORK)/lanes1 $$test || status=1; \
	  BENCH_DESIGN=$(CANCELLER_BENCH_WORK)/lanes2/design.json $(CANCELLER_BENCH) $(CANCELLER_BENCH_WORK)/lanes2/obj \
	    $$test || status=1; \
	done; exit $$status

# The RTL of release 1.3 under the patched bench: the new run must fail there,
# with one and with two lanes
canceller-bench-frozen: canceller-rtl regport-rtl
	rm -rf $(CANCELLER_BENCH_WORK)/frozen
	mkdir -p $(CANCELLER_BENCH_WORK)/frozen
	cp -r $(REGPORT_RTL) $(CANCELLER_BENCH_WORK)/frozen/rtl2
	sed -i 's/parameter int CANCELLER_LANES = 1$$/parameter int CANCELLER_LANES = 2/' \
	  $(CANCELLER_BENCH_WORK)/frozen/rtl2/mljet_dpd.sv
	grep -q 'parameter int CANCELLER_LANES = 2$$' $(CANCELLER_BENCH_WORK)/frozen/rtl2/mljet_dpd.sv
	sed 's#build/canceller/rtl/#build/regport/rtl/#' eco/canceller/design.json > $(CANCELLER_BENCH_WORK)/frozen/lanes1.json
	sed 's#build/canceller/rtl/#build/canceller/bench/frozen/rtl2/#' eco/canceller/design.json \
	  > $(CANCELLER_BENCH_WORK)/frozen/lanes2.json
	for lanes in 1 2; do \
	  ! BENCH_DESIGN=$(CANCELLER_BENCH_WORK)/frozen/lanes$$lanes.json $(CANCELLER_BENCH) \
	    $(CANCELLER_BENCH_WORK)/frozen/obj$$lanes +test=ec_reenable > $(CANCELLER_BENCH_WORK)/frozen/lanes$$lanes.log 2>&1 \
	    || { echo "canceller-bench-frozen: the 1.3 RTL passed ec_reenable with $$lanes lanes"; exit 1; }; \
	  grep -q '^BENCH FAIL ec_reenable' $(CANCELLER_BENCH_WORK)/frozen/lanes$$lanes.log \
	    || { echo "canceller-bench-frozen: no ec_reenable verdict with $$lanes lanes"; exit 1; }; \
	  grep '^ERROR' $(CANCELLER_BENCH_WORK)/frozen/lanes$$lanes.log | head -n 3; \
	done
	@echo "canceller-bench-frozen: PASS (ec_reenable fails on the release 1.3 RTL with one and two lanes)"

# Patched bench on the ECO's gate netlist
# Cell models are written from Liberty, and Verilator ignores cell delays, so
# this checks the logic of the netlist, not its timing.
canceller-bench-netlist: $(CANCELLER_BUILD)/final/final.odb canceller-rtl
	status=0; \
	for test in $(CANCELLER_LANE_TESTS) +test=workload; do \
	  BENCH_DESIGN=eco/canceller/design.json BENCH_NETLIST=$(CANCELLER_BUILD)/final/final.v \
	    $(CANCELLER_BENCH) $(CANCELLER_BENCH_WORK)/netlist $$test || status=1; \
	done; exit $$status

# Hand-placed mutants of the fix, on the patched copy
canceller-mutants: canceller-rtl
	python3 $(CANCELLER_BENCH_ROOT)/eco/canceller/mutants.py --design eco/canceller/design.json \
	  --work $(CANCELLER_BENCH_WORK)/mutants

# The 1.3 RTL as the unmutated copy: the check must fail there
canceller-mutants-bad: canceller-rtl regport-rtl
	mkdir -p $(CANCELLER_BENCH_WORK)/mutants_bad
	sed 's#build/canceller/rtl/#build/regport/rtl/#' eco/canceller/design.json > $(CANCELLER_BENCH_WORK)/mutants_bad/design.json
	! python3 $(CANCELLER_BENCH_ROOT)/eco/canceller/mutants.py --design build/canceller/bench/mutants_bad/design.json \
	  --frozen-check --work $(CANCELLER_BENCH_WORK)/mutants_bad > $(CANCELLER_BENCH_WORK)/mutants_bad.log 2>&1
	grep -q "^FAIL: unmutated copy" $(CANCELLER_BENCH_WORK)/mutants_bad.log
	@echo "canceller-mutants-bad: PASS (the release 1.3 RTL fails the runs that the mutants are held to)"
