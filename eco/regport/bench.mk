# Register port ECO bench runs

REGPORT_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REGPORT_BENCH_BUILD ?= $(REGPORT_BENCH_ROOT)/build/regport/bench
REGPORT_BENCH_RUN := BENCH_DESIGN=eco/regport/design.json BENCH_EXTRA=tb/sync_delay_probe.sv \
  $(REGPORT_BENCH_ROOT)/scripts/run_bench.sh $(REGPORT_BENCH_BUILD)
SYNC_DELAY_SEED ?= 1

.PHONY: regport-bench-aligned-clocks regport-bench-aligned-clocks-offset
.PHONY: regport-bench-sync-delay regport-bench-sync-delay-aligned regport-bench-netlist

# Patched RTL, register port reset sweep with clk_core on the clk_reg edges
regport-bench-aligned-clocks: regport-rtl
	$(REGPORT_BENCH_RUN) +test=reset_reg +aligned_clocks

regport-bench-aligned-clocks-offset: regport-rtl
	$(REGPORT_BENCH_RUN) +test=reset_reg +aligned_clocks +sweep_shift_ns=0.001

# Patched RTL with synchronizer captures delayed at random
regport-bench-sync-delay: regport-rtl
	$(REGPORT_BENCH_RUN) +test=reset_reg +sync_delay +sync_delay_seed=$(SYNC_DELAY_SEED)

regport-bench-sync-delay-aligned: regport-rtl
	$(REGPORT_BENCH_RUN) +test=reset_reg +aligned_clocks +sync_delay +sync_delay_seed=$(SYNC_DELAY_SEED)

# Bench on a flat gate netlist, with the plusargs given in PLUSARGS
# Cell models are written from Liberty into the build folder. Verilator ignores
# cell delays, so this checks the logic of the netlist, not its timing.
NETLIST ?= $(REGPORT_BENCH_ROOT)/build/regport/final/final.v
PLUSARGS ?= +test=reset_reg
REGPORT_NETLIST_BUILD ?= $(REGPORT_BENCH_ROOT)/build/regport/bench_netlist

regport-bench-netlist:
	BENCH_NETLIST=$(abspath $(NETLIST)) BENCH_EXTRA=tb/sync_delay_probe.sv \
	  $(REGPORT_BENCH_ROOT)/scripts/run_bench.sh $(REGPORT_NETLIST_BUILD) $(PLUSARGS)

# Every reset sweep of the fix, on the patched RTL and on the 1.2 netlist
# Each target runs its five sweeps in one build and fails if any sweep fails.
REGPORT_SWEEPS := "+test=reset_reg +aligned_clocks" "+test=reset_reg +aligned_clocks +sweep_shift_ns=0.001" \
  "+test=reset_reg +sync_delay +sync_delay_seed=1" "+test=reset_reg +aligned_clocks +sync_delay +sync_delay_seed=1" \
  "+test=reset_reg +aligned_clocks +fast_requester +sync_delay +sync_delay_seed=1"

.PHONY: regport-sweeps-rtl regport-sweeps-netlist
regport-sweeps-rtl: regport-rtl
	status=0; for sweep in $(REGPORT_SWEEPS); do \
	  $(REGPORT_BENCH_RUN) $$sweep || status=1; done; exit $$status

regport-sweeps-netlist: $(REGPORT_BUILD)/final/final.odb
	status=0; for sweep in $(REGPORT_SWEEPS); do \
	  BENCH_NETLIST=$(REGPORT_BUILD)/final/final.v BENCH_EXTRA=tb/sync_delay_probe.sv \
	  $(REGPORT_BENCH_ROOT)/scripts/run_bench.sh $(REGPORT_NETLIST_BUILD) $$sweep || status=1; done; exit $$status

# The frozen RTL keeps the stale word at aligned clocks, with and without
# synchronizer delays, so both sweeps must fail there
.PHONY: regport-sweeps-frozen
regport-sweeps-frozen:
	mkdir -p $(REGPORT_BUILD)
	! $(MAKE) bench-aligned-clocks > $(REGPORT_BUILD)/frozen_aligned.log 2>&1
	grep -q "^BENCH FAIL" $(REGPORT_BUILD)/frozen_aligned.log
	! $(MAKE) bench-sync-delay-aligned SYNC_DELAY_SEED=1 > $(REGPORT_BUILD)/frozen_sync_delay.log 2>&1
	grep -q "^BENCH FAIL" $(REGPORT_BUILD)/frozen_sync_delay.log
	@echo "regport-sweeps-frozen: PASS (both sweeps fail on the frozen RTL, as listed for releases 1.0 and 1.1)"
