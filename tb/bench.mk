# Bench runs outside the sign-off command

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_RUN := $(BENCH_ROOT)/scripts/run_bench.sh $(BENCH_BUILD)

.PHONY: bench-aligned-clocks bench-aligned-clocks-offset

# Register port reset sweep with clk_core on the clk_reg edges
# The frozen RTL fails this run, which stays listed as a known miss in the
# testbench notes.
bench-aligned-clocks:
	$(BENCH_RUN) +test=reset_reg +aligned_clocks

# Same sweep with the clk_core edges 1 ps after those of clk_reg
bench-aligned-clocks-offset:
	$(BENCH_RUN) +test=reset_reg +aligned_clocks +sweep_shift_ns=0.001

# Register port reset sweeps with synchronizer captures delayed at random
# The probe is compiled into its own build folder, so the plain bench stays as
# the sign-off command builds it.
BENCH_PROBE_BUILD ?= $(BENCH_BUILD)_sync_delay
BENCH_PROBE_RUN := BENCH_EXTRA=tb/sync_delay_probe.sv $(BENCH_ROOT)/scripts/run_bench.sh $(BENCH_PROBE_BUILD)
SYNC_DELAY_SEED ?= 1

.PHONY: bench-sync-delay bench-sync-delay-aligned

bench-sync-delay:
	$(BENCH_PROBE_RUN) +test=reset_reg +sync_delay +sync_delay_seed=$(SYNC_DELAY_SEED)

bench-sync-delay-aligned:
	$(BENCH_PROBE_RUN) +test=reset_reg +aligned_clocks +sync_delay +sync_delay_seed=$(SYNC_DELAY_SEED)
