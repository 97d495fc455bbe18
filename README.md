# Mljet-DPD

Mljet-DPD is the transmit linearizer and echo canceller of a single-channel
DVB-T2 gap-filler exciter. It is one flat block, `mljet_dpd`, on IHP SG13G2
at 137.14 MHz (7.29 ns), with about 43,000 standard cells after synthesis and
eight 256x32 SRAMs in an L-shaped outline of 1950.72 x 1500.66 µm. The echo
canceller subtracts an adaptive 15-tap complex FIR estimate of the antenna
coupling from the received channel. The predistorter applies a three-tap
memory polynomial from three lookup tables. One shared adaptation engine runs
the LMS loops of both.

![Routed layout](runs/layout.png)

The picture is the released database of flow run 19, the clean rebuild that
`make signoff` made at commit 10b0e2b from an empty build folder: the
release 1.0 database, rebuilt by the flow, with the trunk ECO of release 1.1
on a copy of it (runs record, Trunk ECO on the release 1.0 database).

Release 1.1 is signed off. The sign-off command passes on both
configurations, the release 1.0 database and the ECO's, and the project's own
checks pass on the ECO's database, the manufacturability audit at zero in
every count among them.

## Targets and results

Every figure below comes from flow run 19: `make signoff` at commit 10b0e2b
in a fresh clone with an empty build folder and an empty `HOME`, on eight
threads, in one uninterrupted run of 75 minutes. It ran the flow from RTL to
GDS, the trunk ECO, the project's own checks and the hand-off views with
their checks on the ECO's database, and the sign-off command on both
configurations. Both verdicts were SIGNOFF PASS (30 checks pass; rebuilt,
levels and faults have nothing to judge, and frozen has nothing to judge in
the 1.0 configuration). The figures are those of the ECO's database unless
a row says otherwise.

| Target | Limit | Measured in run 19 | Where |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS on signoff/mljet_dpd_trunk_eco.toml and on signoff/mljet_dpd.toml | `make signoff` |
| ECO, frozen and goals | no cell added, removed, resized or moved; at most the 9 named nets rerouted; logic, pins, outline, clock tree, base layers and the layers above Metal5 unchanged | 0 cells changed, 9 nets rerouted, 0 changes in every frozen item | `signoff` frozen, goals (ECO configuration) |
| Clock period, `clk_core` | 7.29 ns | setup WNS +0.121 ns at slow, +1.78 ns at typical, +2.37 ns at fast (1.0 database: +0.130 ns at slow) | `signoff` slack |
| Hold | 0 ns slack | +0.031 ns at fast, +0.088 ns at typical, +0.155 ns at slow | `signoff` slack |
| Scan shift mode | 40 ns | setup +27.06 ns at slow, hold +0.031 ns at fast | `signoff` slack |
| Slew, capacitance, fanout | Liberty, and the SDC's 0.75 ns on data and 0.22 ns on clocks | no miss | `signoff` electrical |
| Routing rules, opens and shorts, antennas | 0 | 0 router markers, 0 antenna violations | `signoff` routing, antenna |
| Kit DRC deck | 0 markers | 0, with the kit's extra rules (density not checked) | `signoff` drc |
| LVS against the database | match | match (SRAMs as black boxes) | `signoff` lvs |
| Static IR drop per rail | 2% | 0.56% (6.75 mV) at 49.3 mW of workload power | `signoff` ir, power |
| Die area | at most 2,927,400 µm² | 2,927,367 µm² (1950.72 x 1500.66 µm) | `signoff` goals |
| Cells | 60,000 (twice the estimate) | 42,914 after synthesis, 50,804 placed without fill | `signoff` size |
| Clock insertion delay, `clk_core` | 2.7 ns | 2.337 ns at slow, 1.480 ns at typical, 1.013 ns at fast (1.0: 2.338, 1.476, 1.011) | `make check-clocks`, `make check-clocks-release` |
| Clock skew, `clk_core` | 0.6 ns | 0.311 ns at slow, 0.203 ns at typical, 0.164 ns at fast (1.0: 0.317, 0.199, 0.162) | `make check-clocks`, `make check-clocks-release` |
| Utilization of the L-shaped core | 51% at the start | 50.9% at floorplan, 53.5% placed, 55.1% final | `make check-utilization` |
| Manufacturability audit | 0 in each count | 0 in each count: trunks off Metal4 and Metal5 (13 on the 1.0 database), trunks below double spacing, padded neighbours, shapes on or beside reserved tracks, TopMetal2 | `make check-audit` |
| Scan shift through all eight chains | every chain | 7 chains of 733 or 734 flops and one of 85 shift through | `make check-scan` |
| Control outputs known after reset | no X | none unknown | `make check-four-state` |
| Reset trees, recovery and removal | 0 ns slack | recovery +2.97 ns, removal +0.92 ns at slow; removal +0.24 ns at fast | `make check-resets` |
| Predistorter and channel sample intervals | 3 and 15 cycles | 3 and 15 | bench workload |
| Predistorter and canceller latencies | 15 and 22 cycles | 11 and 1 | bench workload |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 in control (run 19; the sample differs between runs) | `signoff` mutants |
| Hand-off views | built and read back | LEF, GDS, Liberty at three corners, netlists, SPEF, SDC of both modes, from the ECO's database; every timing figure of the models within 5 ps of the block and none optimistic for hold by more than 2 ps; each check rejects its planted faults | `make check-views` |

## Release 1.1

Release 1.1 is commit 8f2b68d on main. It is the release 1.0 design with a
metal-only ECO of the clock trunks. The RTL, constraints and flow scripts
are those of release 1.0, so `make flow-final` rebuilds the 1.0 database,
and `make eco-final` (eco/trunk_eco.mk) reroutes nine clock trunk nets on a
copy of it in `build/eco`. The ECO's database is the one released, and the
views, the converter pin table and the project's own checks read it. The
commits after 10b0e2b, at which run 19 ran, change only documents and
records, so `make signoff` at the release commit rebuilds the same
databases. The
release run, `signoff run signoff/mljet_dpd_trunk_eco.toml --release` on
run 19's ECO database, gave SIGNOFF PASS: 31 checks pass, and rebuilt, levels and faults have
nothing to judge.

What changed from 1.0, and why:

- The audit of the 1.0 database counted 13 clock trunk segments on Metal3
  and Metal2. The ECO reads the released DEF, holds every other net as
  special wiring, closes Metal2 and Metal3 outside 1.5 µm windows around the
  pins of the nine nets, routes them alone, and splices their new wiring
  into a copy of the released database. No cell moved or changed. The audit
  now counts 0. The cause of each segment, and the figures before and after,
  are in the runs record (Trunk ECO on the release 1.0 database).
- A second configuration, signoff/mljet_dpd_trunk_eco.toml, signs off the
  ECO's database. It includes the specification's limits unchanged and the
  settings of both configurations (signoff/mljet_dpd.common.toml), with a
  `[frozen]` table from the 1.0 database and goals of no cell change and at
  most nine rerouted nets.
- The timing models were 11 to 12 ps late on every `clk_core` arc, so the
  minimum clock-to-output at the DAC bus was optimistic for hold. The view
  session timed the extracted port nets from an ideal edge on top of the
  driver that the chip adds at the model's pin. Each port wire now carries
  the block's own delay less the lumped one, and the models agree with the
  block within 0.7 ps at the DAC bus. The model check fails a model that is
  optimistic for hold by more than 2 ps, with a planted case
  (doc/integration.rst).
- The bench times the sequencer's arm after a dropped software capture, which
  catches a mutant that survived the mutant run of release 1.0. Five other
  survivors of that run stay, with their reasons in tb/README.rst.
- The project's own checks read the ECO's database. The four-state run uses
  the final netlist instead of the synthesized one, and the floorplan check
  leaves fill out of the utilization, so that it reads a routed database.
- A probe of the register port found that the frozen RTL returns a stale word
  at equal, aligned clocks (below). That run stays in the repository as a
  known miss, `make bench-aligned-clocks`.

## Release 1.0

Release 1.0 is commit a13efcf on main, with the database of flow run 17
(`make signoff` at commit 4adf432). Its release run gave SIGNOFF PASS. Its
audit counted 13 clock trunk segments on Metal3 and Metal2, which release 1.1
clears.

## What is closed and what is open

Closed: the specification and interface documents and the design review
(DR-01 to DR-19), the full-size RTL with one canceller lane, frozen at commit
23d5a87, the reference model, the bench (twelve runs, passing under the
sign-off command), coverage and the mutant bars, the constraints of both
modes with transition limits, the flow from RTL to GDS and the trunk ECO in
one make target, and the hand-off views with their checks. Run 19 rebuilt
everything from an empty build folder in one `make signoff`, and the
sign-off command passed every check on both databases: timing in both modes
at every corner, transitions, routing, DRC, LVS, drop, power, gate-level
simulation, equivalence, the RTL match, crossings, the die area goal, the
ECO's frozen items and goals, and the record. The project's own checks of
the manufacturability audit, scan shift, four-state reset, utilization,
clock insertion and skew, reset trees, cell count by unit, the floorplan and
the views pass on the ECO's database, and each is seen to fail on planted
faults.

Open, in signoff/pending under a key of the project's own:

- With `clk_core` at the `clk_reg` period of 20 ns and its edges on those of
  `clk_reg`, which the interface allows, a register-port reset in a
  transfer returns a stale word (`make bench-aligned-clocks` fails with 2
  errors; with the edges 1 ps apart it passes). The accept guard of DR-06
  does not cover that clocking. The RTL is frozen, so the fix waits for an
  RTL change, and the integration notes ask the chip not to clock the block
  so. The functional clocking (7.29 ns against 20 ns) is not affected.

Known weaknesses: the mutants that no run catches and the bench's blind
spots (tb/README.rst). The mutant sample differs between runs of the
sign-off command, so the mutant figure above is run 19's. The 1.0 ECO's
second round sizes cells only (RSZ-0074), and it gives a driver over the
transition limit the strongest cell of its kind instead of a buffer tree.
The GDS carries NWell and pSD bridges in the empty sites beside padded
cells, added after streaming. The trunk ECO makes some trunks longer where
the double spacing finds no free Metal5 near their pins (the root delay
chain's `delaynet_1_clk_core` went from a 19.5 µm Metal3 hop to 68 µm on
Metal4 and Metal5), and it keeps its own copy of the 1.0 trunk pass's
window closing. The sign-off command holds the trunks' double spacing to the
LEF's single spacing only, so that rule rests on the project's audit. In
the four-state run on the final netlist, `scan_out` is unknown after reset in
functional mode (1160 samples), because chains 0 and 7 end on data flops
without a reset, so the check counts it apart and does not judge it. No mode
times the scan capture cycle, and DRC did not check density.

## Hand-off views

`make views` builds the views into `build/views/` from the database in
`VIEWS_SOURCE`, which `make signoff` sets to the ECO's (`build/eco/final`),
and `make check-views` builds them and reads each one back. None is committed.

| View | File | Checked by |
|---|---|---|
| Layout | `mljet_dpd.gds`, with the L on the boundary layer 189/4 | `check-views-lef`: the boundary is exactly the L |
| Abstract | `mljet_dpd.lef`: bounding box as `SIZE`, the L as `OVERLAP`, pins, supply pins on the TopMetal1 straps, obstructions over the L only, reserved Metal5 tracks and TopMetal2 free | `check-views-lef`: no obstruction in the notch or on a reserved track, nothing on TopMetal2, every pin's layer and position as in the database |
| Timing models | `mljet_dpd_slow.lib`, `mljet_dpd_typ.lib`, `mljet_dpd_fast.lib` (functional mode, one corner per session) | `check-views-timing`: setup, hold and clock-to-output at all 259 data, register and scan ports against the block's own timing, within 5 ps, and no model figure optimistic for hold by more than 2 ps |
| Netlists | `mljet_dpd.v`, and `mljet_dpd_pwr.v` with supply pins | instance and supply-pin counts against the database |
| Parasitics | `mljet_dpd_slow.spef`, `mljet_dpd_typ.spef`, `mljet_dpd_fast.spef` | copies of the final extraction |
| Constraints | `mljet_dpd_func.sdc`, `mljet_dpd_shift.sdc`, self-contained, for the block's boundary | `check-views-timing`: read back on the netlist without warnings |

Each check is seen to fail on planted faults (`check-views-lef-bad`,
`check-views-timing-bad`). The converter-edge pin order is in
doc/converter_pins.rst, generated from the ECO's database by
`scripts/converter_pins.tcl` and checked against it by
`make check-converter-pins`. The integration notes (doc/integration.rst) give
the outline, pins, budgets, supply, reserved tracks, clocks, resets and scan
as a guide for the chip team.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with the `klayout` module (`$PYTHON_EXE`)
and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through placement with the floorplan check, its bad-input test and `signoff run --early` |
| `make bench` | The bench under the sign-off command |
| `make flow-final` | Synthesis, scan, floorplan, placement, scan stitching, clock tree, routing (trunks first), ECO and GDS of release 1.0, each stage redone when its inputs' content or the thread count changes |
| `make eco-final` | The trunk ECO of release 1.1 on a copy of the 1.0 database, with its GDS, in `build/eco` |
| `make signoff` | `make flow-final` and `make eco-final`, then the sign-off command on both configurations beside the project's own checks, the views with their checks and the reports, all on the ECO's database; fails at the end if any part failed |
| `make views`, `make check-views` | The hand-off views, and their checks with the bad-input tests |
| `make check-audit`, `check-scan`, `check-clocks`, `check-four-state`, `check-utilization`, `check-resets`, `unit-size` | The project's own checks of what the sign-off command does not measure |
| `make unit-image`, `make path-classes` | The placement picture by unit and the classes of the 20 worst setup paths |
| `make eco-causes`, `make eco-images`, `make check-clocks-release` | The cause of each trunk segment of release 1.0, the pictures of one repaired trunk, and the clock figures of the 1.0 database |
| `make bench-aligned-clocks`, `make bench-aligned-clocks-offset` | The register-port reset sweep with both clocks at 20 ns, edges together (fails on the frozen RTL, listed open) and 1 ps apart |

Stage stamps hash the thread count (`FLOW_THREADS`, 8 by default), so give
checks that depend on the flow's databases the same count.

Documents: the specification (doc/plan.rst), the interface (doc/interface.rst),
the integration notes (doc/integration.rst), the converter pin order
(doc/converter_pins.rst), the design review (doc/design_review.rst), the
testbench (tb/README.rst) and the runs record (runs/README.rst). Open sign-off
items stand in signoff/pending with their figures and causes. The sign-off
configurations are signoff/mljet_dpd.toml (the 1.0 database) and
signoff/mljet_dpd_trunk_eco.toml (the ECO's, released).
