# Mljet-DPD

Mljet-DPD is the transmit linearizer and echo canceller of a single-channel
DVB-T2 gap-filler exciter. It is one flat block, `mljet_dpd`, on IHP SG13G2
at 137.14 MHz (7.29 ns), with about 44,000 standard cells after scan
replacement and eight 256x32 SRAMs in an L-shaped outline of 1950.72 x
1500.66 µm. The echo canceller subtracts an adaptive 15-tap complex FIR
estimate of the antenna coupling from the received channel. The predistorter
applies a three-tap memory polynomial from three lookup tables. One shared
adaptation engine runs the LMS loops of both.

![Routed layout](runs/layout.png)

The picture is the first routed final database (runs record, Final
database). The block is not signed off.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, `clk_core` | 7.29 ns | setup WNS +0.045 ns, TNS 0 on the final database with extracted parasitics, slow corner (flow's own timing, one RC set) | runs record, Final database |
| Hold | 0 ns slack | WNS +0.162 ns at slow, +0.036 ns at fast, final database, extracted | runs record, Final database |
| Router DRC markers, antennas | 0 | 39 markers at the SRAMs (27 Metal5 spacing at TopVia1 pads, 12 Metal4 shorts to capture SRAM supply pins), 0 antenna violations | runs record, Final database |
| Setup and hold uncertainty | 0.22 ns, 0.05 ns | in both SDC files | `signoff --early` passes `sdc` |
| Port budgets (rx 3.3, itp 3.6, dac and obs 2.6, reg 10 ns) | as listed | in both SDC files, from the mean clock arrival | `signoff --early` |
| Utilization of the L-shaped core | 51% at the start | 50.8% at floorplan, 53.2% after placement | `make check-utilization` |
| Global-route overflow | 0 | 0 | flow runs 6 and 7 |
| Clock insertion delay, `clk_core` | 2.7 ns | 2.560 ns at slow, 1.642 ns at typical, 1.139 ns at fast | `make check-clocks` on the clock tree database |
| Clock skew, `clk_core` | 0.6 ns | 0.407 ns at slow, 0.248 ns at typical, 0.203 ns at fast | `make check-clocks` |
| Predistorter sample interval | 3 cycles | 3 | bench workload |
| Channel sample interval | 15 cycles | 15 | bench workload |
| Predistorter latency | 15 cycles | 11 | bench workload |
| Canceller latency | 22 cycles | 1 | bench workload |
| Scan shift through all eight chains | every chain | 7 chains of 731 or 732 flops and one of 85 shift through | `make check-scan` on the clock tree database |
| Control outputs known after reset | no X | none unknown | `make check-four-state` |
| Static IR drop per rail | 2% | not yet measured | |
| Manufacturability audit | 0, 0, 0 | fails on the first final database: 1,064 trunk segments on Metal2 and Metal3, 40 trunk segments below double spacing, 0 padded neighbours, 0 shapes on reserved tracks, 0 on TopMetal2 | `make check-audit` |
| Clock insertion and skew on the first final database | 2.7 ns, 0.6 ns | 2.513 ns and 0.474 ns at slow with its extracted SPEF | `make check-clocks` |
| Utilization of the first final database | reported | 54.6% of the L-shaped core | `make check-utilization` |
| Sign-off checks on the clock tree netlist | pass | size, structure, crossings, gate simulation, equivalence and RTL match pass | `signoff --only` on the clock tree database |

Figures come from commit 5e6597a and the runs records beside it (RTL frozen at a36bf50) and from the runs
named in [runs/README.rst](runs/README.rst). Those on the clock tree database rest
on estimated parasitics and are not sign-off figures.

## What is closed and what is open

Closed: the specification and interface documents, the full-size RTL with one
canceller lane (frozen at a36bf50), the reference model, the top-level bench
(eleven runs, all passing under `signoff run --only lock,design,bench`),
coverage and the mutant bars, the constraints for both modes, and the flow
from synthesis through scan stitching and the clock tree, with the own scripts
for scan shift, four-state reset, utilization and clock insertion passing.

Open: a first final database and GDS exist in the build folder, with 39
router markers at the SRAMs, and the manufacturability audit fails on it (clock trunks leave Metal4 and Metal5 in
detailed routing, and 18 trunk nets that also drive registers lack the
spacing rule), and the drop analysis and the full sign-off run have not been
made. The block is not
signed off. Known weaknesses are listed in tb/README.rst (mutants that no
run catches) and in the runs records (reserved Metal5 tracks beside the
TopMetal1 via stacks, trunk spacing on Metal5).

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
