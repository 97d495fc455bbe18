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

The picture is the final database of flow run 17, the clean rebuild that
`make signoff` made at commit 4adf432 from an empty build folder
(runs record, Closure from one clean rebuild).

The sign-off command passes on this database. The project's own
manufacturability audit still counts 13 clock trunk segments on Metal3 and
Metal2 after three different attempts, so the block is handed off with that
item open (see Release 1.0).

## Targets and results

Every figure below comes from flow run 17: `make signoff` at commit 4adf432 in a
fresh clone with an empty build folder and an empty `HOME`, on eight threads,
in one uninterrupted run of 68 minutes. It ran the flow from RTL to GDS, the
project's own checks, the hand-off views with their checks, and the sign-off
command, whose verdict was SIGNOFF PASS (30 checks pass; frozen, rebuilt, levels and faults have nothing to judge). The release run (`signoff run
signoff/mljet_dpd.toml --release`) on the same database gave SIGNOFF PASS as well.

| Target | Limit | Measured in run 17 | Where |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, frozen, rebuilt, levels and faults not applicable | `make signoff` (`signoff run signoff/mljet_dpd.toml`) |
| Clock period, `clk_core` | 7.29 ns | setup WNS +0.130 ns at slow, +1.78 ns at typical, +2.37 ns at fast; +0.092 ns at slow on the routed database before the ECO | `signoff` slack; flow log |
| Hold | 0 ns slack | +0.031 ns at fast, +0.090 ns at typical, +0.157 ns at slow | `signoff` slack |
| Scan shift mode | 40 ns | setup +27.06 ns at slow, hold +0.031 ns at fast | `signoff` slack |
| Slew, capacitance, fanout | Liberty, and the SDC's 0.75 ns on data and 0.22 ns on clocks | no miss | `signoff` electrical |
| Routing rules, opens and shorts, antennas | 0 | 0 router markers, 0 antenna violations | `signoff` routing, antenna |
| Kit DRC deck | 0 markers | 0, with the kit's extra rules (density not checked) | `signoff` drc |
| LVS against the database | match | match (SRAMs as black boxes) | `signoff` lvs |
| Static IR drop per rail | 2% | 0.56% (6.74 mV) at 49.3 mW of workload power | `signoff` ir, power |
| Die area | at most 2,927,400 µm² | 2,927,367 µm² (1950.72 x 1500.66 µm) | `signoff` goals |
| Cells | 60,000 (twice the estimate) | 42,914 after synthesis, 50,804 placed without fill | `signoff` size |
| Clock insertion delay, `clk_core` | 2.7 ns | 2.338 ns at slow, 1.476 ns at typical, 1.011 ns at fast | `make check-clocks` |
| Clock skew, `clk_core` | 0.6 ns | 0.317 ns at slow, 0.199 ns at typical, 0.162 ns at fast | `make check-clocks` |
| Utilization of the L-shaped core | 51% at the start | 50.9% at floorplan, 53.5% placed, 55.1% final | `make check-utilization` |
| Manufacturability audit | 0 in each count | 13 clock trunk segments on Metal3 and Metal2; 0 below double spacing, 0 padded neighbours, 0 shapes on or beside reserved tracks, 0 on TopMetal2 | `make check-audit` (listed in signoff/pending) |
| Scan shift through all eight chains | every chain | 7 chains of 733 or 734 flops and one of 85 shift through | `make check-scan` |
| Control outputs known after reset | no X | none unknown | `make check-four-state` |
| Reset trees, recovery and removal | 0 ns slack | recovery +2.97 ns, removal +0.92 ns at slow; removal +0.24 ns at fast | `make check-resets` |
| Predistorter and channel sample intervals | 3 and 15 cycles | 3 and 15 | bench workload |
| Predistorter and canceller latencies | 15 and 22 cycles | 11 and 1 | bench workload |
| Coverage | 90% of lines and branches | 99.6% and 99.2% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 | `signoff` mutants |
| Hand-off views | built and read back | LEF, GDS, Liberty at three corners within 13.5 ps of the block, netlists, SPEF, SDC of both modes; each check rejects its planted faults | `make check-views` |

## Release 1.0

Release 1.0 is commit a13efcf on main, which holds this section and run
17's sign-off record. Its RTL, constraints, flow and check scripts are those
of commit 4adf432, from which run 17 rebuilt every result. The commits after
4adf432 change only documents, records and the generated converter pin
table, so `make signoff` at the release commit rebuilds the same database. The release run, `signoff run
signoff/mljet_dpd.toml --release` at commit 928b24c on run 17's final
database, gave SIGNOFF PASS: 30 checks pass, and frozen, rebuilt, levels and
faults have nothing to judge.

One item stays open in the release, because the sign-off command does not
measure it and three different attempts have not cleared it: the project's
manufacturability audit counts 13 clock trunk segments of 0.6 to 19 µm on
Metal3 and Metal2. What limits it is the detailed router, which reroutes
trunks below Metal4 where signal nets crowd them and cannot hold a routed
trunk fixed (runs record, Closure from one clean rebuild). Every other count
of the audit is 0.

## What is closed and what is open

Closed: the specification and interface documents and the design review
(DR-01 to DR-19), the full-size RTL with one canceller lane, frozen at commit
23d5a87, the reference model, the bench (twelve runs, passing under the
sign-off command), coverage and the mutant bars, the constraints of both
modes with transition limits, the flow from RTL to GDS in one make target,
and the hand-off views with their checks. Run 17 rebuilt everything from an
empty build folder in one `make signoff`, and the sign-off command passed
every check on it: timing in both modes at every corner, transitions,
routing, DRC, LVS, drop, power, gate-level simulation, equivalence, the RTL
match, crossings, the die area goal and the record. The routed database met
setup at the slow corner before the ECO, which added 31 cells and resized 22
to clear hold, SRAM input edges and one slow inverter. The project's own
checks of scan shift, four-state reset, utilization, clock insertion and
skew, reset trees, cell count by unit, the floorplan (pins now clear of the
supply stripes and in bit order) and the views pass on run 17's final
database, and each is seen to fail on planted faults.

Open, in signoff/pending under a key of the project's own:

- The manufacturability audit counts 13 clock trunk segments of 0.6 to 19
  µm on Metal3 and Metal2, against zero in the requirements. The detailed
  router connects trunk pins a few global-routing cells apart below the trunk
  layers. Routing the trunks alone first, with the lower layers closed
  outside windows around their pins, left 3 after that pass, but the signal
  pass and the ECO reroute some trunks where signal nets crowd them (10 after
  routing, 13 after the ECO). Holding the routed trunks fixed crashed the
  router (runs record, Closure from one clean rebuild). Every other count is 0.

Run 17's `make signoff` ended with exit status 1 for two reasons: the audit
above, and the converter pin table, which was still run 15's. The table was
then generated from run 17's final database and committed, and
`make check-converter-pins` passes against that database.

Known weaknesses: the mutants that no run catches and the bench's blind
spots (tb/README.rst). The ECO's second round sizes cells only, because
rebuffering there stopped on a rerouted net (RSZ-0074), and the ECO gives a
driver over the transition limit the strongest cell of its kind instead of a
buffer tree. The GDS carries NWell and pSD bridges in the empty sites beside
padded cells, added after streaming. The timing models are about 15 ps
optimistic for hold at `clk_core` outputs (doc/integration.rst). No mode
times the scan capture cycle, and DRC did not check density.

## Hand-off views

`make views` builds the views from the final database into `build/views/`,
and `make check-views` builds them and reads each one back. None is committed.

| View | File | Checked by |
|---|---|---|
| Layout | `mljet_dpd.gds`, with the L on the boundary layer 189/4 | `check-views-lef`: the boundary is exactly the L |
| Abstract | `mljet_dpd.lef`: bounding box as `SIZE`, the L as `OVERLAP`, pins, supply pins on the TopMetal1 straps, obstructions over the L only, reserved Metal5 tracks and TopMetal2 free | `check-views-lef`: no obstruction in the notch or on a reserved track, nothing on TopMetal2, every pin's layer and position as in the database |
| Timing models | `mljet_dpd_slow.lib`, `mljet_dpd_typ.lib`, `mljet_dpd_fast.lib` (functional mode, one corner per session) | `check-views-timing`: setup, hold and clock-to-output at sampled ports of every interface against the block's own timing, within 30 ps |
| Netlists | `mljet_dpd.v`, and `mljet_dpd_pwr.v` with supply pins | instance and supply-pin counts against the database |
| Parasitics | `mljet_dpd_slow.spef`, `mljet_dpd_typ.spef`, `mljet_dpd_fast.spef` | copies of the final extraction |
| Constraints | `mljet_dpd_func.sdc`, `mljet_dpd_shift.sdc`, self-contained, for the block's boundary | `check-views-timing`: read back on the netlist without warnings |

Each check is seen to fail on planted faults (`check-views-lef-bad`,
`check-views-timing-bad`). The converter-edge pin order is in
doc/converter_pins.rst, generated from the final database by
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
| `make flow-final` | Synthesis, scan, floorplan, placement, scan stitching, clock tree, routing (trunks first), ECO and GDS, each stage redone when its inputs' content or the thread count changes |
| `make signoff` | `make flow-final`, then the sign-off command beside the project's own checks, the views with their checks and the reports; fails at the end if any part failed |
| `make views`, `make check-views` | The hand-off views, and their checks with the bad-input tests |
| `make check-audit`, `check-scan`, `check-clocks`, `check-four-state`, `check-utilization`, `check-resets`, `unit-size` | The project's own checks of what the sign-off command does not measure |
| `make unit-image`, `make path-classes` | The placement picture by unit and the classes of the 20 worst setup paths |

Stage stamps hash the thread count (`FLOW_THREADS`, 8 by default), so give
checks that depend on the flow's databases the same count.

Documents: the specification (doc/plan.rst), the interface (doc/interface.rst),
the integration notes (doc/integration.rst), the converter pin order
(doc/converter_pins.rst), the design review (doc/design_review.rst), the
testbench (tb/README.rst) and the runs record (runs/README.rst). Open sign-off
items stand in signoff/pending with their figures and causes.
