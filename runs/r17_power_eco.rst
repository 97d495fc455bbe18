Power-recovery ECO on the release 1.3 database
==============================================

Release 1.3 draws 49.281 mW in the bench workload at the typical corner
(sign-off command, power check). Release 1.4 is a scripted ECO on a copy of
the 1.3 database that changes sizing and buffering only: it removes repair
buffers that the routed loads no longer need and gives smaller cells of the
same function to cells whose paths keep their slack. The RTL of 1.2, the
frozen constraints and the flow scripts are unchanged, so ``make flow-final``
to ``make dft-final`` rebuild 1.0 to 1.3, and ``make power-final``
(eco/power_eco.mk) builds 1.4 in ``build/power``.

Run 25 is the development run: ``make dft-final`` from an empty build
folder at commit 9aa9e0d (the 1.3 design; 1.0 to 1.3 rebuilt by the flow
and the three earlier ECOs, in 150 minutes on eight threads), then, on that
database, the sign-off command's power check (the step that
``make power-activity`` now scripts), the choice and refinement of the
change list (``make power-choice``), the attempts (the steps of
``make power-attempts``, run one by one) and the ECO stage
(``make power-final``), whose route had not finished when the run was
stopped. The 1.4 database has therefore not been extracted, checked or
signed off, and no ``make signoff`` of the five configurations has run.

Where the power goes
--------------------

The tables below are written by eco/scripts/power_breakdown.py
(``make power-breakdown``) from the sign-off command's per-instance power
table of the 1.3 database (run 25, ``make power-activity``) and from the cell
lists of the stage databases in build order. A cell's origin is the first
stage database that holds it or gives it its last master: kept from
synthesis (in the scan netlist with the same master), placement repair
(first seen or resized in the placed or stitched database), the clock tree
stage's repair, hold repair (``hold*`` cells), the 1.0 ECO (first seen or
resized in the ECO rounds' databases) and the later ECOs. The clock network
is the clock buffers, clock gates and clock-tree inverters; registers are the
flops and latches.

.. include:: r17_power_breakdown_1.3.inc

What sizing and buffering can recover at most
---------------------------------------------

The goal asks for 46.8 mW, 2.48 mW (5.0%) below 1.3. The ECO may not change
registers, clock gates, clock buffers or the clock nets, which draw 37.96 mW
(77.0%), nor the SRAMs (2.61 mW). What it may change is the combinational
logic, 8.71 mW, and of that:

- Switching power, 5.47 mW of the 8.71, is the charge of the nets that the
  cells drive: the wires and the input pins of their loads. Removing a
  buffer joins its two nets, so its output wire is still charged by the
  driver ahead of it; only the buffer's own input pin leaves the net.
  Downsizing a cell lowers the input capacitance that its driver sees, by
  about 1 to 3 fF a pin on an 8 to 100 fF net.
- Internal power, 3.24 mW, is what sizing can cut: of it 0.74 mW is drawn by
  the 7,246 cells that placement repair added, 0.16 mW by the 800 hold
  buffers (which the ECO keeps, since hold would fail without them), and
  2.31 mW by the 35,656 cells kept from synthesis, nearly all of them
  already at the smallest drive (the most frequent resize of a synthesized
  cell, ``a21oi_1`` to ``a21oi_2``, touched 97 cells).
- The 1.0 ECO's strong drivers are few: nine cells in all, 0.006 mW
  (``inv_1`` to ``inv_16`` once); the driver repair of the 1.0 ECO mostly
  added buffers, which count under placement repair here.

So removing every repair buffer outright, at no cost, would save at most
their internal power and their input pins' share of switching, under
0.9 mW, and downsizing the rest a few tenths more. The bound attempt below
measures it: every removable buffer removed and every other changeable cell
at its smallest size, with no regard to timing, estimates 0.64 mW less
(1.3%). The goal of 2.48 mW is out of reach of sizing and buffering by a
factor of about four; it would need the clock network or the registers
(clock gating of more registers, fewer or smaller clock buffers), which the
ECO is not allowed to change.

Attempts
--------

Each attempt starts from the 1.3 database with its extracted parasitics.
Its power is an estimate by eco/scripts/power_estimate.tcl, made alike on
the 1.3 database and on each edited one: every net with the flow's placement
wire model, the typical Liberty, and the pin activity of the sign-off
command's power run on 1.3. The estimate reads 50.528 mW for 1.3 (the
sign-off command: 49.281 mW with extracted wires), so only differences are
quoted. Timing is OpenSTA's at the slow corner in the same session, with the
extracted parasitics on unchanged nets and placement estimates on the nets
that an edit changes. All three ran in run 25 (``make power-attempts``).

=====================================  =======  =======  ==========  ===========  ============  ==========
attempt                                removed  resized  setup WNS   hold WNS     slew, cap,    power
                                                         slow (ns)   fast (ns)    fanout miss   (estimate)
=====================================  =======  =======  ==========  ===========  ============  ==========
release 1.3 (start)                    0        0        +0.121      +0.031       0             50.528 mW
1. ``repair_timing -recover_power``    0        1,059    +0.061      +0.031       166           -0.104 mW
2. removal and downsizing, full list   2,054    2,266    +0.119      +0.031       0             -0.504 mW
2. the same above 0.1 uW (chosen)      691      905      +0.119      +0.031       0             -0.430 mW
3. bound, timing ignored               6,214    2,298    -145.717    +0.031       28,976        -0.637 mW
=====================================  =======  =======  ==========  ===========  ============  ==========

1. The resizer's own power recovery, ``repair_timing -recover_power 100
   -setup_margin 0.15``, with every kept cell set do-not-touch. It resized
   1,059 cells and removed none. It kept no margin: setup WNS fell from
   +0.121 to +0.061 ns and it left 166 slew and capacitance misses, among
   them an SRAM input over its own transition limit. It recovered 0.10 mW.
   Rejected.
2. Buffer removal and downsizing by slack (below), each change undone where
   it broke a limit or left a path under +0.14 ns. Over every changeable
   cell it gave 4,320 changes (2,054 removals, 2,266 resizes, 6,702 nets to
   route) for 0.50 mW. A route of that list (run 25, first ECO stage) ended
   its second of sixteen router iterations with 15,128 markers, after 27,102
   in the first, with every other net held as special wiring, and was
   stopped. Of the internal power that the list's cells drew, 92% lay in the
   cells over 0.05 uW and 80% in those over 0.1 uW, so the chosen list
   changes only cells whose internal power in the workload is at least
   0.1 uW: 1,596 changes and 2,629 nets for 0.43 mW, 85% of the full list's
   saving. Below that floor a change saves less than 0.0002% of the block's
   power and still costs a rerouted net.
3. The bound: every buffer that the ECO may remove removed (6,214) and every
   other changeable cell at its smallest size (2,298), with no regard to
   timing. Setup WNS is -145.7 ns and 28,976 limits are missed, so it can
   only serve as the bound: 0.64 mW.

The chosen list recovers 0.43 mW in the estimate, 68% of the bound, and
keeps every limit and the setup margin. After these three attempts the
goal is left open with this figure (see the last section for why it is not
in signoff/pending).

The chosen change list
----------------------

eco/scripts/power_edit.tcl chooses on a copy of the 1.3 database
(``make power-choice``, four threads):

- Cells that keep their masters: the SRAMs and physical cells, registers,
  clock gates and tie cells, clock tree cells by name, the hold buffers, the
  cells that the earlier ECOs added by name (the test-mode ECO's
  ``capture_hold``, which mends a capture-mode hold path that the functional
  mode does not time, and the register port ECO's gates), every cell on a
  clock net or a port net, and every cell that drives a scan input (so that
  shift hold stays as released). A first choice lacked the named cells and
  removed ``capture_hold``; it was discarded.
- Only cells whose internal power in the workload (the sign-off command's
  per-instance table of 1.3) is at least 0.1 uW.
- Removal: a non-kept buffer whose output keeps at least 0.30 ns of setup
  slack at the slow corner and 0.15 ns of hold slack is removed, in one
  batch of buffers whose nets do not meet. A removal is undone, by the same
  buffer on the same loads at its place, where the joined net breaks a slew
  or capacitance limit or its driver keeps less than 0.20 ns of setup or
  0.01 ns of hold slack, and where a path under the target of +0.14 ns passes
  through the joined net.
- Downsizing: a non-kept cell with at least 0.30 ns of slack at its output
  gets the smallest cell of its kind that keeps 0.20 ns there and hold, and
  the resize is undone where it breaks a limit or lies on a path under the
  target.
- Refinement: the first list, applied to a fresh copy as the ECO stage does,
  missed setup by 0.906 ns. The choosing session had judged the resized cells
  optimistically; applied to a fresh copy, where every unchanged net keeps its
  extracted parasitics, their paths read slower. Each refinement pass applies
  the list to a fresh copy and drops every change that a limit miss, or any
  of the five worst paths to an endpoint under the target (setup at slow,
  hold at slow and fast), passes through. For the chosen list the choice
  gave 1,706 changes (704 removals, 1,002 resizes), and the passes dropped
  90, 16, 4 and none.

The list, eco/power/changes.txt, is committed with its generator and holds
691 removed buffers and 905 resized cells. Applied to a fresh copy it reads
setup WNS +0.119 ns at slow, hold +0.155 ns at slow and +0.031 ns at fast,
and no slew, capacitance or fanout miss, in the functional mode; the choice
does not time the shift and capture modes, which the ECO stage's reports
and the sign-off command do.

Changes by kind (cells of the 1.3 database):

==============================  =====  ============================================
change                          cells  detail
==============================  =====  ============================================
buffers removed                 691    buf_1 460, buf_2 122, buf_4 77, buf_8 31,
                                       buf_16 1; by the repair that added them:
                                       placement ``place*`` 628, ``input*`` 33,
                                       ``wire*`` 19, ``load_slew*`` 5, ``fanout*`` 4,
                                       ``max_cap*`` 2
cells downsized                 905    nand2_2 to _1 332, buf_2 to buf_1 213,
                                       nand2b_2 to _1 91, buf_4 to buf_1 66,
                                       nor2_2 to _1 63, buf_8 to buf_1 41,
                                       inv_4 to inv_1 19, a21oi_2 to _1 15, 22 more
                                       kinds with 62 cells
cells added                     0      fill only, in the freed sites
by unit                         1,596  u_canceller 726, u_predistorter 563,
                                       u_engine 190, u_capture 66, top 51
==============================  =====  ============================================

The removed buffers drew 181.5 uW of internal power in the 1.3 workload and
the resized cells 210.0 uW.

The ECO stage
-------------

``make power-final`` applies the committed list to a fresh copy of the 1.3
database (the stage fails if any change then lies on a miss), places fill in
the freed sites with none in a padded cell's neighbour site, and routes only
the nets of the changed cells, 2,629, on Metal2 to Metal5 with every other
net held as special wiring, using the register port ECO's route and splice
stages. It then extracts, checks the routing rules around the changed nets
on the spliced database, checks antennas, and reports the timing of each
mode on the 1.3 and 1.4 databases (eco/scripts/power_report.tcl).

The route of the chosen list, with every other net held as special wiring:

- Attempt 1 (2,629 nets): 11,192 router markers after the first
  iteration, 1,278 after the fourth, 744 at the end (467 Metal2 shorts and
  277 Metal2 spacings), each between a rerouted net and a
  held one beside a resized or removed cell's pins. The stage adds the held
  nets that the markers name, 438, to the next attempt.
- Attempt 2 (3,067 nets): 10,869, 4,835, 4,593 and 318 markers after the
  first four iterations; the fifth brought them to 50 and was still running
  after 35 minutes (the first iterations took 2 to 4 minutes each) when the
  run was stopped, so no routed 1.4 database exists yet.

A route that holds every other net fixed has served the earlier ECOs, which
touched 10 to 20 nets. At 2,600 nets spread over the die it meets the held
wiring at many pins at once. What to try next, in this order: let the
second attempt run to its end and see whether a third (with the nets that
its markers name) closes; route the changed nets without holding their
neighbours, with the clock nets alone held, and compare the wires of every
other net before and after; or raise the power floor so that fewer nets
change (at 0.2 uW, 628 changes for about 55% of the saving).

Timing before and after
-----------------------

Release 1.3, as rebuilt in run 25 (eco/scripts/power_report.tcl, the
flow's OpenSTA with the extracted parasitics at slow and fast):

=======  =========  =====================  ==========  ==========  ================  ===========
mode     setup WNS  setup WNS into         hold WNS    hold WNS    endpoints within  slew, cap,
         slow (ns)  clk_core / clk_reg     slow (ns)   fast (ns)   50/100/150/200    fanout miss
                                                                   ps at slow
=======  =========  =====================  ==========  ==========  ================  ===========
func     +0.121     +0.121 / +8.487        +0.155      +0.031      0 / 0 / 1 / 6     0
capture  +25.815    +27.063 / +28.487      +0.155      +0.031      0 / 0 (1)         0
shift    +27.063    +27.063 / +28.487      +0.155      +0.031      0 / 0 / 0 / 0     0
=======  =========  =====================  ==========  ==========  ================  ===========

(1) The capture run counted only the 50 and 100 ps bands; the 150 and
200 ps bands were added to the report after it.

The chosen list applied to a fresh copy of 1.3, before routing (placement
estimates on the changed nets), reads in the functional mode setup WNS
+0.119 ns at slow and hold +0.155 ns at slow and +0.031 ns at fast, with no
slew, capacitance or fanout miss. The figures after the ECO, by mode and
corner, wait for the routed and extracted database.

Power after
-----------

The sign-off figure of 1.4 waits for the routed database. The estimate of
the chosen list is 0.43 mW below 1.3 (about 48.85 mW if the estimate's
difference carries over to the sign-off command's figure), so the goal of
46.8 mW will be missed; the breakdown after, by group, unit and origin,
will come from ``make power-breakdown`` on the sign-off command's power run
of the 1.4 configuration.

The changed region
------------------

``make power-images`` draws the 100 µm square, on a 50 µm grid, that holds
the most changed cells, before (removed buffers in red, resized cells in
yellow) and after (resized cells in yellow). It needs the routed 1.4
database and has not run.

What failed or went unchecked
-----------------------------

- The 1.4 database is not routed: no extraction, no rule or antenna check
  on it, no timing of the three modes after routing, no own checks, no
  views, and no sign-off run of signoff/mljet_dpd_power_eco.toml.
- The power goal (46.8 mW) is out of reach of sizing and buffering by the
  breakdown and the bound attempt. The sign-off command refuses
  signoff/pending beside the locked tb/pending ("there are two lists of
  open items, tb/pending and signoff/pending; keep one"), so the goal cannot
  stand in signoff/pending as planned; under tb/pending's one row ``*`` a
  failing goal reads as an open item.
- The attempts' power figures are estimates with placement wires, not the
  sign-off command's; only their differences are used.
- The choice and its refinement time the functional mode only. The test-mode
  ECO's ``capture_hold`` buffer, which mends a capture-mode hold path, is
  kept by name after a first choice removed it; other cells whose removal
  or downsizing could matter only in the shift or capture mode are left to
  the ECO stage's mode reports and the sign-off command.
- The choosing session judged resized cells more optimistically than a
  fresh session with the same list (its first list missed setup by 0.906 ns
  when applied afresh); the refinement passes, not the choice, decide what
  stays. The cause of the difference in the choosing session was not found.
- ``make power-choice`` reproduced the committed list in run 25 only in the
  sense that the committed list is its output; it has not been rerun since.
- The placement picture of the changed region and the breakdown after have
  not been made.
