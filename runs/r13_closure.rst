Closure from one clean rebuild
==============================

Run 16 was the development run of the closure, built stage by stage in a
reused build folder on eight threads. Run 17 is ``make signoff`` at commit
4adf432 in a fresh clone with an empty build folder, on eight threads, in
one uninterrupted run with an empty ``HOME``. The figures of the README come
from run 17.

Reproducibility
---------------

Each stage stamp now hashes the thread count together with the stage's
inputs, so a stage made at another count is redone. The placement of runs 12
to 15 had come from a four-thread trial and was reused on eight threads. In
run 16 a floorplan check started with ``FLOW_THREADS=2`` rewrote the stamps,
and the next eight-thread build redid every stage from synthesis, as it
should.

Placement-to-route correlation
------------------------------

``scripts/path_classes.tcl`` (``make path-classes``) classes the 20 worst
setup paths at the slow corner by unit, start and end kind, whether they go
round the inner corner of the L, and the wire share of the load they drive.

.. list-table::
   :header-rows: 1

   * - Database
     - Units of the 20 paths
     - Kinds
     - Round the corner
     - Longest net
   * - Run 15, global route
     - predistorter 17, engine 3
     - register to register
     - 3
     - 148 to 581 µm
   * - Run 15, routed, before the ECO
     - engine 15, predistorter 4, canceller 1
     - 19 register to register, 1 clock gate enable
     - 15
     - 173 to 628 µm
   * - Run 16, global route
     - predistorter 17, engine 3
     - register to register
     - 0
     - 176 to 416 µm
   * - Run 16, routed, before the ECO
     - predistorter 12, engine 6, canceller 2
     - 19 register to register, 1 clock gate enable
     - 2
     - 153 to 535 µm
   * - Run 17, global route
     - predistorter 12, engine 7, canceller 1
     - register to register
     - 6
     - 132 to 406 µm
   * - Run 17, routed, before the ECO
     - predistorter 12, engine 6, canceller 2
     - 19 register to register, 1 clock gate enable
     - 2
     - 153 to 535 µm
   * - Run 17, final
     - predistorter 11, engine 7, canceller 2
     - 19 register to register, 1 clock gate enable
     - 2
     - 153 to 535 µm

Every classed path starts at a register and stays inside one unit. Net delay
is about 1% of each path, but wire is 30 to 70% of the capacitance that the
path drives, so the wire model decides the estimate. No path starts or ends
at a port or an SRAM pin. In run 15 the routed worst paths were the engine's
``u_arithmetic/subtract3`` flop at (1013, 656) µm driving 35 ``result_q``
flops across the inner corner over a 173 µm net. The predistorter's paths run
from the table read registers in the LUT channels to the multiplier, over
nets of 190 to 600 µm.

The placement estimate was compared with the extracted slack of run 15's
final database at its 300 worst endpoints (``scripts/calibrate_rc.py``):

.. list-table::
   :header-rows: 1

   * - Scale of the kit's signal wire model
     - Estimate minus extracted slack, mean (ns)
     - 90th percentile (ns)
   * - 1.00 (the kit's)
     - +0.075
     - +0.370
   * - 1.05
     - -0.015
     - +0.228
   * - 1.10 (chosen)
     - -0.107
     - +0.083
   * - 1.15
     - -0.199
     - -0.045
   * - 1.20
     - -0.293
     - -0.116

The kit's model left one endpoint in ten more than 0.37 ns optimistic, which
is where the routed misses came from. Placement now uses the smallest scale
that keeps that tail within 0.1 ns, and the clock tree stage repairs setup
with 0.1 ns of margin. The same comparison for the global router's layer
values gave a mean of -0.304 ns and a 90th percentile of +0.094 ns at the
kit's values, so they stay. The route stage's global route also weighs the
resistance of long nets in its layer assignment. Setup WNS at the slow corner
by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15 (ns)
     - Run 16 (ns)
     - Run 17 (ns)
   * - Placement, estimate
     - +0.158
     - +0.108
     - +0.108
   * - Global route before the tree (``groute``)
     - -0.514
     - -0.554
     - -0.451
   * - Clock tree, estimate
     - -0.026
     - +0.086
     - +0.086
   * - Global route of the route stage
     - -0.723
     - -0.395
     - -0.395
   * - Routed and extracted, before the ECO
     - -0.162
     - +0.092
     - +0.092
   * - Final, after the ECO
     - +0.088
     - +0.124 (first round)
     - +0.139, and +0.130 at sign-off

Runs 16 and 17 met setup at the slow corner before the ECO, with the same
figures at every stage from the clock tree on. The global route of run 16's
``groute`` stage came before the wire model change, so its figure differs.
In run 17 the worst paths before the ECO run from the predistorter's
``tap_select`` registers at (435, 932) µm into the multiplier, and the engine's
``subtract3`` paths round the inner corner are gone from the 20 worst. Its first ECO round
buffered twelve SRAM data inputs whose edges were over the SRAM's 0.595 ns
limit and fixed the hold misses at the fast corner (-0.060 ns), and left 39
violations behind. They were the loads of one inverter with 36 loads, whose
fanout repair the clock tree stage's setup repair had taken apart by removing
buffers, as it then seemed. The clock tree stage now repairs design rules
again after setup repair, and the ECO keeps every buffer in setup repair. Run
17 showed that this was not the cause: the inverter already had its 36 loads
after the clock tree, and ``repair_design`` on the extracted parasitics of the
ECO reported the slew violations and changed nothing. The ECO now gives the
driver of each net over the transition limit the strongest cell of its kind.
A second ECO round that repaired design rules after its hold repair stopped
with RSZ-0074, so only the first round does that.

Run 17's ECO, from its log (``reports/eco_round_1.txt`` and
``eco_round_2.txt`` list every cell)::

   Timing after extracted: setup at slow WNS 0.092 ns, TNS 0.000 ns; hold WNS 0.036 ns at slow, -0.060 ns at fast
   Violations left before ECO round 1: 75
   Upsized u_engine/u_index/_368_ from sg13g2_inv_1 to sg13g2_inv_16 for a slow edge at u_engine/u_index/_731_/A
   Upsized u_predistorter/place21574 from sg13g2_buf_2 to sg13g2_buf_16 for a slow edge at u_predistorter/u_lut0/u_macro/A_DIN[18]
   Buffered u_predistorter/u_lut2/u_macro/A_DIN[30]
   ECO round 1 changed cells: 28 added, 21 resized, 82 moved, 0 removed (reports/eco_round_1.txt)
   Timing after eco_1: setup at slow WNS 0.139 ns, TNS 0.000 ns; hold WNS 0.156 ns at slow, 0.012 ns at fast
   Violations left after ECO round 1: 1
   Upsized u_predistorter/u_lut1/hold23254 from sg13g2_buf_2 to sg13g2_buf_16 for a slow edge at u_predistorter/u_lut1/u_macro/A_MEN
   ECO round 2 changed cells: 3 added, 1 resized, 5 moved, 0 removed (reports/eco_round_2.txt)

Seven of the upsized drivers and the one buffer serve SRAM inputs (``A_DIN``,
``A_WEN``, ``A_MEN`` of the LUTs) whose edges were over the SRAM's own limit
of 0.595 ns at the slow corner once extracted. They are driven by buffers
of the predistorter's table port, which placement repair sized for the
estimated wires. No clock gate enable needed a buffer in either round.

Global route congestion of the route stage in run 17 (no overflow)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          157641         78433           49.75%             0 /  0 /  0
   Metal3          278190        132347           47.57%             0 /  0 /  0
   Metal4          384176         71703           18.66%             0 /  0 /  0
   Metal5          319825         39541           12.36%             0 /  0 /  0
   TopMetal1        81163          2088            2.57%             0 /  0 /  0

Transition limits
-----------------

Run 15's final database had 4,433 pins over 0.5 ns and 1,095 over 0.75 ns at
the slow corner, with edges up to 2.5 ns, the Liberty limit. The clock pins
were at most 0.151 ns at the slow corner and 0.102 ns at the typical corner.
func.sdc and shift.sdc now hold data nets to 0.75 ns and clock nets to
0.22 ns (specification, Clocks and modes), and repair works to them with a
20% margin from placement on. In run 16 the first placement repair found 713
slew violations and inserted 4,285 buffers in 902 nets (4,011 in 668 nets in
run 12). In run 17 the sign-off command found no slew, capacitance or fanout
miss at any corner in either mode.

Observation pins on the Metal4 stripes
--------------------------------------

The floorplan now builds the grid first, finds the supply shapes on Metal3
and Metal4, and places each pin on the nearest track 0.5 µm clear of them.
Pins also follow their bit order, which they did not before: the port list
was sorted by object, not by name. The floorplan check fails on a pin within
0.5 µm of a supply shape. On run 15's placement, whose pins the ECO had
moved only later, it failed::

   FAIL pin_clearance: 8 pins within 0.5 um of a supply shape, first {obs_i[3] on Metal4} {obs_i[7] on Metal4} ...

Run 16's floorplan moved eight observation pins by 0.48 to 1.44 µm and the
check passed. The planted case puts ``obs_i[3]`` back on a stripe and is
rejected. The ECO no longer moves pins.

Clock trunk segments on Metal2 and Metal3
-----------------------------------------

The detailed router connects trunk pins that lie a few global-routing cells
apart with a short run on Metal2 or Metal3, off its guides, because two vias
cost it less than the climb to Metal4 and Metal5. The guides themselves are
right: ``u_engine/gated_clk`` had Metal5 guides between its two pins 13 µm
apart, and Metal1 to Metal4 guides only in the pins' own cells.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Segments off Metal4 and Metal5
   * - Route stage as in run 15
     - run 15, final
     - 30
   * - 1. Reroute the offending nets alone in an ECO
     - run 12
     - 27
   * - 2. Widen the trunk rule's Metal2 and Metal3 wires to 0.6 µm
     - run 12
     - 33
   * - 3. Route the trunk nets alone first, Metal2 and Metal3 closed outside
       the global-routing cells of trunk pins
     - run 12's global routes, trunks only
     - 11
   * - 3. The same, closed outside 1.5 µm around each trunk pin
     - run 12's global routes, trunks only
     - 2
   * - 3. The same, 1.0 µm
     - run 16's global routes, trunks only
     - 0, with 2 below double spacing and 6 router markers left
   * - 3. The same, 0.5 µm
     - run 16's global routes, trunks only
     - 0, with 62 below double spacing and 127 router markers left
   * - 3. Windows of 1.5 µm (the flow)
     - run 16, trunks only, then routed
     - 3, then 10
   * - 3. Windows of 1.5 µm (the flow)
     - run 17, routed, then final
     - 10, then 13 (12 on Metal3, 1 on Metal2)

The third attempt routes the trunks in a pass of their own, in a session of
its own (``flow/scripts/trunks.tcl``). Every other net is held as a special
net without guides, and Metal2 and Metal3 are closed outside windows around
the trunk pins. With 1.5 µm windows the trunks route clean and only the
windows of neighbouring trunk pins, which touch along a row of clock
buffers, leave a short lower-layer path. Narrower windows starve the pin
access. The second pass then routes every other net and rips up some trunks
where the signal nets crowd them, mostly in the capture array's channel.
Holding the routed trunks as special nets through the second pass, so that
the router would keep them as fixed shapes, crashed the router twice: in
writing its access points back (signal 11 in
``odb::dbITerm::setAccessPoint``), and with ``-no_pin_access`` at once in
``GuideProcessor::coverPins`` (abort). The best figure and this limit stay in
signoff/pending.

Reset trees
-----------

Recovery and removal are timed in the asynchronous path group.
``scripts/reset_report.tcl`` (``make check-resets``) reports each tree from
its synchronizer's output flop, one corner in a session, and fails on a
negative slack or on a tree with no timed check (the planted case switches
the checks off).

.. list-table::
   :header-rows: 1

   * - Tree
     - Endpoints
     - Recovery, slow (ns)
     - Removal, slow (ns)
     - Recovery, fast (ns)
     - Removal, fast (ns)
   * - ``rst_core_n``, run 15
     - 2,267
     - 2.482
     - 1.800
     - 5.361
     - 0.605
   * - ``rst_reg_n``, run 15
     - 38
     - 17.555
     - 0.719
     - 18.904
     - 0.251
   * - ``rst_core_n``, run 17
     - 2,267
     - 2.972
     - 0.924
     - 5.469
     - 0.343
   * - ``rst_reg_n``, run 17
     - 38
     - 17.578
     - 0.727
     - 18.918
     - 0.240

Placement by unit
-----------------

``units_placed.png`` is run 17's placement, each unit in its own colour, with
the SRAMs and pin groups labelled (``make unit-image``). The specification's
Floorplan section says where each unit sits against its SRAMs and pins.
The predistorter and the canceller sit between their SRAMs and their input
pins, the engine fills the middle and 63% of it lies in the east arm, and the
capture unit sits on its SRAMs about 420 µm south of its ``obs`` pins.

What failed or went unchecked
-----------------------------

Run 17's ``make signoff`` took 68 minutes and ended with exit status 1,
because two parts of it failed. The sign-off command gave SIGNOFF PASS (30
checks pass; frozen, rebuilt, levels and faults not applicable).

* The manufacturability audit counted 13 clock trunk segments off Metal4 and
  Metal5, as listed in signoff/pending.
* ``check-converter-pins`` failed, because the committed pin table still came
  from run 15, whose pins did not follow their bit order. The table was
  generated again from run 17's final database (``make converter-pins``), and
  the check then passed against that database.

Every other own check passed on run 17's final database, and each bad-input
test rejected its planted faults: floorplan, scan shift through all eight
chains, audit, four-state reset, utilization (55.1% final), clock insertion
and skew at three corners, cell count by unit, reset trees, the views, and
the path classes.

After run 17, two more runs of the sign-off command were made on its final
database, in the same clone at commit 928b24c, which changes no flow input:
``signoff run signoff/mljet_dpd.toml --release`` gave
``SIGNOFF PASS mljet_dpd: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, and a run with ``--record`` wrote runs/signoff.csv from run 17's
figures (the file had held run 15's, which run 17 matched within the 2% that
the record check allows).

Not checked: density in DRC, the SRAMs inside (black boxes in DRC and LVS),
dynamic drop, and the scan capture cycle, which no mode times.
