# Mljet-DPD

Mljet-DPD is the transmit linearizer and echo canceller of a single-channel
DVB-T2 gap-filler exciter. It is one flat block, `mljet_dpd`, on IHP SG13G2
at 137.14 MHz (7.29 ns), with about 44,000 standard cells after scan
replacement and eight 256x32 SRAMs in an L-shaped outline of 1950.72 x
1500.66 µm. The echo canceller subtracts an adaptive 15-tap complex FIR
estimate of the antenna coupling from the received channel. The predistorter
applies a three-tap memory polynomial from three lookup tables. One shared
adaptation engine runs the LMS loops of both.

![Layout after global route](runs/r05_congestion.png)

The picture is the congestion map after global route of flow run 6. The block
is not signed off.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, `clk_core` | 7.29 ns | setup WNS +0.017 ns after placement, -0.774 ns after global route, slow corner | flow run 6 |
| Setup and hold uncertainty | 0.22 ns, 0.05 ns | in both SDC files | |
| Port budgets (rx 3.3, itp 3.6, dac and obs 2.6, reg 10 ns) | as listed | in both SDC files, from the mean clock arrival | `signoff --early` |
| Utilization of the L-shaped core | 51% at the start | 50.8% at floorplan, 53.1% after placement | flow run 6 |
| Global-route overflow | 0 | 0 | flow run 6 |
| Predistorter sample interval | 3 cycles | 3 | bench workload |
| Channel sample interval | 15 cycles | 15 | bench workload |
| Predistorter latency | 15 cycles | 11 | bench workload |
| Canceller latency | 22 cycles | 1 | bench workload |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns | not yet measured | |
| Static IR drop per rail | 2% | not yet measured | |
| Manufacturability audit | 0, 0, 0 | not yet run | |

Figures come from commit a36bf50 and the runs it names in
[runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification and interface documents, the full-size RTL with one
canceller lane, the reference model, the top-level bench (ten runs, all
passing under `signoff run --only lock,design,bench`), coverage and the
mutant bars, the constraints for both modes, and the flow from synthesis
through global route with no overflow.

Open: scan chain stitching, clock tree, detailed routing, GDS and the full
sign-off run. Open items are listed in `signoff/pending`.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, `signoff run --only lock,design,bench,mutants`, and the flow through global placement with the floorplan checks and `signoff run --early` |
| `make bench` | The bench under the sign-off command |
| `make flow-groute` | Synthesis, scan replacement, floorplan, placement and global route |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

Documents: the specification (doc/plan.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst), the testbench (tb/README.rst) and
the runs record (runs/README.rst).
