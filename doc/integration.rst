Mljet-DPD integration
=====================

Mljet-DPD (``mljet_dpd``) is placed on the chip as one hard block with an
L-shaped outline. Its data-converter interface faces the notch, the cut-away
north-east quarter of the L, so your converter logic can stand in the notch
next to it. The block runs from ``clk_core`` (7.29 ns) and, for its register
port, from ``clk_reg`` (20 ns). It takes VDD and VSS at 1.2 V on TopMetal1
straps, and you can route over it on TopMetal2 and on reserved Metal5 tracks.

This guide describes release 1.5. The block and its hand-off views come from
the canceller ECO's final database in ``build/canceller/final``, which
``make canceller-final`` makes from the release 1.3 database. That one comes
from the release 1.2 database by ``make dft-final``, 1.2 from the release 1.1
database by ``make regport-final``, 1.1 from the release 1.0 database by
``make eco-final``, and 1.0 from ``make flow-final``. Release 1.1 rerouted
eleven clock trunk nets and one signal net (nine trunk nets as released), release 1.2 added two flops and three gates inside the
register port, release 1.3 re-stitches the ends of three scan chains and adds
one buffer in front of the core reset synchronizer, and release 1.5 adds
fourteen gates and two buffers inside the canceller, so pins, supply straps,
the clock tree and the scan chains are those of the earlier releases. The
clock tree was rebuilt on main after release 1.5 with the SRAMs clocked from
the register tree, so the five databases that make builds now have new
layouts (README, Clock transitions at the SRAMs). The mean clock arrival,
converter timing and clock figures below come from run 30; the other layout
figures are still those of flow run 23 and were not re-measured on run 30's
databases. Those other figures come from flow run 23, the ``make signoff`` from an empty build
folder that built the 1.3 database, from the project's own checks and the
sign-off run of the 1.3 configuration (``signoff/mljet_dpd_dft_eco.toml``),
unless a figure names another run. On the 1.5 database of run 26 the
project's own checks gave the same clock insertion, skew, reset slack and
utilization figures as on 1.3, the sign-off run of the 1.5 configuration
(``signoff/mljet_dpd_canceller_eco.toml``) gave the same setup and hold
slack, and the manufacturability audit passes with 0 in every count. This
guide does not state whether the block is released, because the README does.

Outline
-------

The die is the bounding box of the L, 1950.72 x 1500.66 µm,
with its origin at the lower-left corner. The notch is 975.36 x 748.44 µm and
reaches from (975.36, 752.22) to the upper-right corner of the die. The
abstract has no shape in the notch, so you may place and route there freely.

==========  ===============  ================
Corner      x (µm)           y (µm)
==========  ===============  ================
1           0                0
2           1950.72          0
3           1950.72          752.22
4           975.36           752.22
5           975.36           1500.66
6           0                1500.66
==========  ===============  ================

The abstract is a ``CLASS BLOCK`` macro of ``SIZE 1950.72 BY 1500.66``. It
gives the L itself as a polygon on ``LAYER OVERLAP`` with the six corners
above, so a placer that reads overlap shapes lets other blocks into the notch.
The GDS carries the same polygon on the kit's boundary layer 189/4, and
nothing else on that layer. The core is the L inset by 10.08 µm in x and
11.34 µm in y.

Pins
----

Every signal pin is 0.24 µm wide and reaches 1 µm into the block from its
edge. Pins on vertical edges are on Metal3 and pins on horizontal edges on
Metal4, on the notch edges as well. The abstract leaves a gap of the layer's
minimum spacing around each pin, so a minimum-width wire can reach it. The
positions below are the pin centres of flow run 23, which are those of
releases 1.0 to 1.2.

==============================  ============  =======  ======================
Ports                           Edge          Layer    Position (µm)
==============================  ============  =======  ======================
``rx_*``                        west          Metal3   y = 190.26 to 712.32
``itp_out_*``                   north         Metal4   x = 466.56 to 691.20
``itp_in_*``                    north         Metal4   x = 710.88 to 935.52
``dac_*``                       notch west    Metal3   y = 772.38 to 972.30
``obs_*``                       notch south   Metal4   x = 995.52 to 1194.24
``scan_*``                      south         Metal4   x = 446.88 to 480.00
``clk_reg``, ``rst_reg_n``      south         Metal4   x = 490.56 and 495.36
``reg_*``                       south         Metal4   x = 500.16 to 749.76
``clk_core``, ``rst_core_n``    south         Metal4   x = 819.36 and 824.16
==============================  ============  =======  ======================

The pins of every bus follow their index along the edge. Each
data interface starts with its ``valid`` pin, followed by the ``i`` bits and
then the ``q`` bits, each from bit 0 upward, counted from the lower end of a
vertical edge and from the west end of a horizontal edge. On the south edge
the scan pins run from west to east as ``scan_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, and the register pins as ``reg_req``,
``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata`` and ``reg_rdata``. The
pitch is not uniform, because some pins are moved clear of the Metal4 supply
stripes. Take every pin position from the abstract. The document Converter
pin order lists the 66 pins of the notch in order from its inner corner, with
their coordinates.

Interface timing
----------------

The port budgets in ``flow/sdc/func.sdc`` count from the clock edge as it
arrives at the block's registers, not from the clock pin. The constraints use
the sign-off command's port budget procedure (``at_mean_arrival``), which
takes as reference the flop whose clock arrival lies nearest the mean over
all flops of that clock. In the sign-off run of the 1.3 configuration on run
30 the mean arrival
behind each clock pin was:

=========  ==========  =========  ==========
Clock      slow (ns)   typ (ns)   fast (ns)
=========  ==========  =========  ==========
clk_core   1.849       1.163      0.781
clk_reg    0.534       0.342      0.230
=========  ==========  =========  ==========

If your clock tree treats ``clk_core`` as a sink with this mean arrival as its
insertion delay, the edge reaches the block's registers together with your
own flops, and every budget becomes a plain path delay on your side. An input
budget of 3.3 ns then means that your flop's clock-to-output and the wire and
logic up to the pin may take up to 3.3 ns after the edge. The block keeps the
rest of the period less the setup uncertainty of 0.22 ns, which is 3.77 ns for
``rx``. An output budget of 3.6 ns means that you may spend 3.6 ns from the pin
to your capturing flop, its setup time included, so the block drives the pin
within 3.47 ns of the edge. Every minimum budget is 0 ns. Your data at an
input must not change before the edge, and an output of the block does not
change before it.

The budgets assume a sg13g2_buf_4 driving every input and 10 fF on every
output. A weaker driver or a larger load comes out of your share. The timing
models among the hand-off views carry the same timing as arcs from the clock
pins, so you need no offset when you time with them.

The slack columns give the margin at the pins in the sign-off run of the 1.3
configuration on flow run 23 (``scripts/port_slack_table.py`` writes them from
its timing), setup at the slow corner and hold at the fast corner. Setup slack is
time that you may add to the budget. Hold slack is how much earlier an input
may change, or how much hold your capturing flop may need beyond its own path.

=======================================  ========  =========  ======  =======  ===========  ==========
Ports                                    Clock     Direction  Budget  Block's  Setup slack  Hold slack
                                                              (ns)    share    slow (ns)    fast (ns)
                                                                      (ns)
=======================================  ========  =========  ======  =======  ===========  ==========
``rx_*``                                 clk_core  in         3.3     3.77     2.159        0.220
``itp_in_*``                             clk_core  in         3.6     3.47     0.752        0.058
``itp_out_*``                            clk_core  out        3.6     3.47     2.263        0.193
``dac_*``                                clk_core  out        2.6     4.47     3.818        0.142
``obs_*``                                clk_core  in         2.6     4.47     1.914        0.146
``reg_we``, ``reg_addr``, ``reg_wdata``  clk_reg   in         10.0    9.78     8.487        0.128
``reg_ack``, ``reg_rdata``               clk_reg   out        10.0    9.78     9.106        0.139
``scan_in[6:0]``                         clk_core  in         2.0     5.07     3.602        0.062
``scan_out[6:0]``                        clk_core  out        2.0     5.07     3.742        0.226
``scan_in[7]``                           clk_reg   in         2.0     17.78    17.260       0.072
``scan_out[7]``                          clk_reg   out        2.0     17.78    17.115       0.171
=======================================  ========  =========  ======  =======  ===========  ==========

``reg_req``, ``rst_core_n`` and ``rst_reg_n`` are asynchronous and need no
timing relation to either clock. Each passes a two-flop synchronizer, and the
constraints only bound the delay from the pin to the first flop to one core
period (7.29 ns), with no hold check. In the sign-off run on flow run 23 the
worst slack on that bound was 6.269 ns for ``reg_req`` and 4.473 ns for the
resets, both at the slow corner. The reset figure is 0.103 ns below that of
release 1.2, because of the buffer that release 1.3 puts in front of the core
reset synchronizer's first stage. The register handshake itself is given in
the Mljet-DPD interface (Register handshake). It needs ``clk_core`` to run at
least as fast as ``clk_reg``.

Converter interface
~~~~~~~~~~~~~~~~~~~

The DAC bus leaves 33 flops (sg13g2_sdfrbpq_1) through one sg13g2_buf_4 each,
and the observation bus enters the block on the notch's south edge. Converter
pin order gives the timing of the DAC bus of the 1.5 database of run 30
from the ``clk_core``
pin, with the 0.95 and 1.05 derates of the constraints and the driving cell on
the clock input:

=======  ==========================  ============================
Corner   Insertion delay to the DAC  Clock to output at ``dac``
         flops, min to max (ns)      pins, min to max (ns)
=======  ==========================  ============================
slow     1.699 to 1.888              2.177 to 2.551
typ      1.068 to 1.189              1.368 to 1.595
fast     0.722 to 0.804              0.920 to 1.067
=======  ==========================  ============================

At the slow corner the DAC bus has settled 2.551 ns after a rising edge at the
``clk_core`` pin, and at the fast corner it holds its old value for at least
0.920 ns after the edge.

Clocks
------

In flow run 23 ``clk_core`` drives 5,143 clock pins, the 5,135 core flops and
the eight SRAMs. Its targets are an insertion delay of at most 2.7 ns and a
skew of at most 0.6 ns at every corner, because the converter interface
samples the DAC bus on this clock. ``clk_reg`` drives the 85 flops of the
register port's own side and stays local to the south edge. Clock nets are
held to transitions of 0.22 ns. In run 30 ``make check-clock-slew`` found
every clock network pin within it in all three modes at every corner, the
worst at 0.193 ns at the slow corner (the input of the root buffer); each SRAM
clock pin is driven alone by a copy of a nearby register leaf's buffer and
sees at most 0.043 ns.

The project's own clock check (``make check-clocks`` on the 1.5 database of
run 30) measures the latest arrival of each clock at its register and
SRAM clock pins, and the skew as the spread of those late arrivals:

=======  ====================  ===============  ====================  ===============
Corner   clk_core insertion    clk_core skew    clk_reg insertion     clk_reg skew
         (ns)                  (ns)             (ns)                  (ns)
=======  ====================  ===============  ====================  ===============
slow     2.046                 0.349            0.567                 0.013
typ      1.296                 0.229            0.364                 0.013
fast     0.876                 0.154            0.249                 0.016
=======  ====================  ===============  ====================  ===============

The sign-off run on the same database reports a ``clk_core`` latency of
2.131 ns (the mean arrival at the slow corner) and a skew of 0.289 ns by its
own measure. At each of the 178 registers at the ports of ``clk_core`` the
clock arrives within 0.189 ns of the mean at the slow corner, 0.119 ns at
typical and 0.073 ns at fast.

Releases 1.2 and 1.3 take both clocks at any ratio and phase that the interface
allows, also ``clk_core`` at the ``clk_reg`` period with the edges together.
Releases 1.0 and 1.1 do not: with that clocking a register read that follows a
register-port reset in the middle of a transfer can return a stale word, so
with those releases run ``clk_core`` from its own source or at its 7.29 ns.

Power
-----

The block's supply pins are its TopMetal1 straps, which run from south to
north. The straps below are those of flow run 23, which the ECOs left as they were. VDD and VSS straps
alternate 37.8 µm apart.

=====  ======  =========================  ==========  ==========
Net    Straps  Centre of the first strap  Pitch (µm)  Width (µm)
               (x, µm)
=====  ======  =========================  ==========  ==========
VSS    26      23.68                      75.6        2.2
VDD    25      61.48                      75.6        2.2
=====  ======  =========================  ==========  ==========

The 13 straps of each net west of the notch run from y = 11.12 to 1489.54 µm.
Those east of it (13 of VSS, 12 of VDD) run from y = 11.12 to 750.58 µm and
stop 1.64 µm below the notch. Inside the block, upright Metal4 stripes join the
Metal1 rails to horizontal Metal5 straps. The Metal5 straps are 0.64 µm wide
at a pitch of 68.04 µm for each net, with VSS centred at y = 28.14 µm and VDD
at 62.16 µm plus multiples of the pitch. Three shorter Metal5 straps lie over
the LUT column at the west edge (centres at y = 1090.74, 1092.00 and
1439.76 µm). TopVia1 stands only on the Metal5 straps.

The drop analysis held the supply ideal at the south end of every strap
(y = 12.12 µm) and at the north end of every strap west of the notch
(y = 1488.54 µm), which makes 38 points on VDD and 39 on VSS. Your grid must
feed the straps at least at those points. Feeding through TopVia2 elsewhere
along a strap is possible, because each strap is a pin over its full length,
but it was not analysed.

The sign-off run on flow run 23 measured the static drop with ideal supplies
at those points and the activity of the bench workload at the typical corner:

=====  ====================  ============  ========================
Net    Drop                  Limit         Worst point (x, y in µm)
=====  ====================  ============  ========================
VDD    0.55% (6.65 mV)       2% (24 mV)    (354.2, 959.7)
VSS    0.56% (6.75 mV)       2% (24 mV)    (354.2, 956.6)
=====  ====================  ============  ========================

The workload draws 49.3 mW (about 41 mA on each rail). Its activity comes from
a simulation without cell delays, so glitch power is left out. Dynamic drop
was not analysed.

Routing over the block
----------------------

Metal5 tracks lie at a pitch of 0.42 µm from the die's lower edge. Above each
Metal5 strap, count the tracks from the first one whose wire clears the strap
by the wide spacing of 0.24 µm. Tracks 3, 6, 9 and so on, up to the next
strap, are reserved for you across the whole width of the die. Below the
lowest strap the count starts at the track on the die's edge. Flow run 21 has
1,143 reserved tracks from y = 0.84 to 1500.24 µm, 1.26 µm apart within each
run between two straps. Above the VSS strap from y = 27.82 to 28.46 µm, for
example, the first counted track is at 28.98 µm and the reserved tracks are at
29.82, 31.08, 32.34 µm and onward, and the last reserved track below that strap
is at 27.30 µm.

The abstract leaves each reserved track open for a wire of the minimum width
(0.20 µm) with the minimum spacing (0.21 µm) on each side, and obstructs the
rest of Metal5 over the L. The block's own wires on the tracks beside a
reserved track are 0.22 µm from your wire there. That meets the minimum
spacing but not double spacing, so only minimum-width wires fit. Coupling
between your wires and the block's was not analysed.

Over the L you may route as follows:

* TopMetal2 anywhere, because the block has no shape on it.
* Metal5 along the reserved tracks only, at minimum width.
* TopMetal1 only onto the supply straps. The rest of the layer is obstructed.
* Metal1 to Metal4 only up to the pins on the edges.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous to the clocks.
Each is sampled by a two-flop synchronizer on its own clock, so the internal
reset asserts and releases on that clock's edges. Keep the clock running while
a reset pin is low, and hold the pin low over at least two rising edges of
its clock, or the pulse may be missed. Either reset may be asserted alone at
any time, also in the middle of traffic. SRAM contents survive both.

.. list-table::
   :header-rows: 1

   * - Reset
     - Internal reset
     - Cleared
     - Ready after release
   * - ``rst_core_n``
     - Two to three ``clk_core`` edges after the pin falls or rises (at most
       21.9 ns)
     - Control registers to their reset values, taps, reference line,
       predistorter history and sample count to zero, capture abandoned.
       Samples in flight are lost and both output strobes stay low
     - Inputs are accepted from the first cycle after the internal release.
       The core starts no register access for 15 cycles (109 ns), and a
       request that it had not finished is then performed
   * - ``rst_reg_n``
     - Two to three ``clk_reg`` edges after the pin falls or rises (at most
       60 ns)
     - The ``clk_reg`` side of the register port. ``reg_ack`` is low in reset,
       and an access in flight is performed exactly or not at all
     - A new request is accepted once the core has finished any access that it
       had started. The core's data paths and registers are not affected

At power-up the SRAM contents are undefined and no reset changes them. Reset
sets ``CONTROL.pd_bypass``, so the DAC bus carries the interpolated signal
unchanged until you clear it. Write the 768 table words (``0x400`` to
``0x6FF``) before you clear ``pd_bypass``. The other fields and the full
outcome of each reset are given in the Mljet-DPD interface (Register map,
Resets).

Scan
----

Every flop is a scan flop, stitched into eight chains by placement. No chain
changes clock. The clock gates take ``scan_en`` as their test enable, and with
``scan_mode`` high the reset pins drive the internal resets directly. In
release 1.3 chains 0, 5 and 7 end on a control flop that their own domain's
reset clears, so every ``scan_out`` is known after reset in functional
operation. The chain report of the 1.3 ECO and the SCANDEF among the views
give the order, and ``make check-scan`` found both to match the netlist of the
1.3 database of flow run 23 and shifted patterns through every chain of it in
simulation.

=======  ========  =====  ===============  ================  ================================
Chain    Clock     Flops  Input            Output            Last flop
=======  ========  =====  ===============  ================  ================================
0        clk_core  736    ``scan_in[0]``   ``scan_out[0]``   ``u_capture/skip_count[2]``
1        clk_core  734    ``scan_in[1]``   ``scan_out[1]``   ``u_canceller/line_q[62]``
2        clk_core  733    ``scan_in[2]``   ``scan_out[2]``   ``u_canceller/g_lane[0].u_lane/weight_i[145]``
3        clk_core  733    ``scan_in[3]``   ``scan_out[3]``   ``u_canceller/g_lane[0].u_lane/weight_q[172]``
4        clk_core  733    ``scan_in[4]``   ``scan_out[4]``   ``u_canceller/g_lane[0].u_lane/weight_q[203]``
5        clk_core  733    ``scan_in[5]``   ``scan_out[5]``   ``u_canceller/queue_valid[1]``
6        clk_core  733    ``scan_in[6]``   ``scan_out[6]``   ``u_predistorter/x_q[3]``
7        clk_reg   85     ``scan_in[7]``   ``scan_out[7]``   ``u_regport/reg_ack``
=======  ========  =====  ===============  ================  ================================

The 5,220 flops take 736 shift cycles to load. In functional operation hold
``scan_mode`` and ``scan_en`` at 0. Each ``scan_out`` then follows the last
flop of its chain, and ``scan_in`` is ignored.

Test protocol
~~~~~~~~~~~~~

Your tester runs a 40 ns cycle (25 MHz). Both clocks rise at the start of a
cycle and fall at its middle. Change every input at most once in a cycle,
inside a 10 ns window that opens when the clock edge reaches the block's
registers, at the mean arrival that each constraint file of the views notes
at its top, and strobe every output in the last 10 ns of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``scan_mode``
     - ``scan_en``
     - ``rst_core_n``
     - ``rst_reg_n``
     - ``clk_core``
     - ``clk_reg``
   * - Shift
     - 1
     - 1
     - 1
     - 1
     - one pulse
     - one pulse
   * - Dead
     - 1
     - may change
     - may change
     - may change
     - low
     - low
   * - Capture, core
     - 1
     - 0
     - held
     - held
     - one pulse
     - low
   * - Capture, register port
     - 1
     - 0
     - held
     - held
     - low
     - one pulse

A pattern is shifted in, ``scan_en`` falls in a dead cycle, one or more
capture cycles follow with dead cycles between them as needed, and
``scan_en`` rises in a dead cycle before the next shift, which unloads the
responses. Every capture cycle of a pattern pulses the same clock. The two
domains meet only at the register port's asynchronous crossings, so with one
clock per pattern those crossings are masked and need no timing as
synchronous paths, and your pattern generator must treat them so. The reset
pins may change only in dead cycles, stay asserted for at least one whole
cycle, and no output is strobed in a cycle in which they change. Set and
clear ``scan_mode`` only with both clocks stopped and both resets asserted,
and keep both resets asserted for three edges of each clock after clearing
it. The SRAMs are clocked in shift and capture with shifting inputs, so
their outputs are unknown in test and must be masked.

Never pulse both clocks in one cycle or in the capture cycles of one
pattern, never change ``scan_en`` or a reset pin in a cycle in which a clock
pulses, and never change ``scan_mode`` while a clock runs or a reset is
inactive.

Each mode has its own constraint file, and every data, scan and reset port
has the tester's budget of 10 ns (minimum 0 ns) against the mean arrival of
its clock in both test modes, which leaves the block 29.78 ns:

=========  ==================================  ================================  ========================
Mode       ``scan_mode``, ``scan_en``           Clocks                            Constraints
=========  ==================================  ================================  ========================
shift      1, 1                                both at 40 ns, pulsed together    ``flow/sdc/shift.sdc``
capture    1, 0                                both at 40 ns, one per pattern    ``flow/sdc/capture.sdc``
=========  ==================================  ================================  ========================

In capture the reset pins carry the tester's budget against both clocks, so
their recovery and removal are timed at every flop that they clear. The
sign-off run of the 1.3 configuration on flow run 23 had at least 25.814 ns of setup slack in capture and 27.062 ns in shift at the
slow corner, and 0.031 ns of hold slack in both at the fast corner. The reset
pins' worst removal slack in capture was 0.147 ns at the fast corner.
``scan_en`` is held constant in both test modes, so no mode times its own
paths. The ECO's report times it as an input in a dead cycle against the
next edge: it settles with 25.25 ns to spare at the slow corner.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the released 1.5
database in ``build/canceller/final``, and so does ``make signoff``. To write the
views of another database, give ``VIEWS_SOURCE`` its folder, which must hold
``final.odb``, ``final.def``, ``final.gds`` and the extracted parasitics
``final.spef``, ``final_slow.spef`` and ``final_fast.spef``, so you can write
and check the views of any database without the flow's build folder. Set ``VIEWS_DIR`` as
well to keep its views apart.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mljet_dpd.lef``
     - Abstract with the pins, the TopMetal1 straps as VDD and VSS pins, the L
       on ``OVERLAP``, and obstructions on Metal1 to TopMetal1 with the pins
       and reserved Metal5 tracks left open
   * - ``mljet_dpd.gds``
     - Layout with the L on 189/4
   * - ``mljet_dpd_slow.lib``, ``mljet_dpd_typ.lib``, ``mljet_dpd_fast.lib``
     - Timing models of the functional mode, one for each corner
   * - ``mljet_dpd.v``
     - Netlist without fill cells, for simulation and timing
   * - ``mljet_dpd_pwr.v``
     - Netlist with supply pins and fill cells, for LVS
   * - ``mljet_dpd_slow.spef``, ``mljet_dpd_typ.spef``,
       ``mljet_dpd_fast.spef``
     - Parasitics of each corner as extracted. The slow and fast views are the
       nominal extraction with its capacitance times 1.12 and 0.88
   * - ``mljet_dpd_shift_slow.lib``, ``mljet_dpd_shift_fast.lib``,
       ``mljet_dpd_capture_slow.lib``, ``mljet_dpd_capture_fast.lib``
     - Timing models of the scan shift and capture modes at the slow and fast
       corners, one for each mode and corner
   * - ``mljet_dpd_func.sdc``, ``mljet_dpd_shift.sdc``,
       ``mljet_dpd_capture.sdc``
     - Boundary constraints of each mode, self-contained, with the mean clock
       arrivals and the reference register noted at the top
   * - ``mljet_dpd.scandef``
     - The eight scan chains in DEF ``SCANCHAINS`` syntax: each chain's scan
       input and output ports, clock, length and flops in shift order with
       their scan input and output pins

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C of the
standard cells. The SRAM's fast view is characterized at fast_1p32V_m55C and is
read with the fast corner.

``make check-views`` reads the views back and fails on any difference:

* The abstract parses, is a ``CLASS BLOCK`` macro of the die's size, and its
  ``OVERLAP`` polygon is the L.
* It has no shape in the notch or on TopMetal2, and it leaves all 1,143
  reserved Metal5 tracks free with 0.21 µm on each side.
* Its pins match the database in layer, rectangles, direction and use, VDD on
  25 straps and VSS on 26.
* It obstructs every routing layer but TopMetal2 over the L, apart from pins
  and reserved tracks, and OpenROAD reads it with the kit's technology LEF
  without a warning.
* Layer 189/4 of the GDS holds exactly the L polygon.
* The setup, hold and clock-to-output figures of each timing model agree with
  the block's own timing in its mode within 5 ps at all 259 data, register
  and scan ports, and in capture also at ``reg_req`` and the reset pins, whose
  recovery and removal the model's setup and hold arcs must cover. No hold
  requirement of the model is lower, and no clock-to-output higher, than the
  block's by more than 2 ps, since either would hide a hold miss at the chip.
* Each constraint file stands alone, reads on the netlist view without a
  warning, propagates both clocks and budgets every data port. The capture
  file holds ``scan_en`` at 0 and gives each reset pin a budget on both
  clocks.
* ``make check-scan`` holds the SCANDEF to the chains that it traces in the
  database's netlist: chain by chain, the ports, clock, length and every flop
  in order.

The sign-off run on flow run 23 treated the SRAMs as the kit's black boxes in
DRC and LVS, and it did not check density.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session of its
own for its corner, from the database, the corner's parasitics and
``flow/sdc/func.sdc``. An input pin of the model carries the capacitance of the
whole port net, and the chip times your driver against that capacitance. Every
arc therefore starts at the cells on the port net, at the moment your driver
has charged the pin.

The session reads ``func.sdc`` without its ``set_driving_cell`` command,
because ``write_timing_model`` would count the driver into every arc and the
chip would count it again. OpenSTA cannot remove a driving cell once it is
read, so the command is skipped while the file is read, and the flow's
constraints stay as they are. A separate pass times every input port net with
the SDC's drivers twice, on its extracted parasitics as the block is timed, and
lumped into the pin capacitance as the chip will time it. Each wire from a port
to a load then gets the difference of the two as its delay, and each load gets
the block's own slew.

The release 1.0 models gave each input port the driver's slew as an input
transition instead. OpenSTA then timed the extracted port net from an ideal
edge, which the chip's driver had already charged through the same
capacitance. On ``clk_core`` (119 fF, most of it wire) this added 6.3 ps of
wire delay at typical and slowed the edge at the first clock buffer from
0.132 to 0.143 ns, so every ``clk_core`` arc was 11 to 12 ps late. The minimum
clock-to-output at the DAC bus was higher than the block's, which is optimistic
for hold at the converter, and the hold requirements of the ``obs`` inputs were
up to 3.5 ps low.

The table gives the minimum clock-to-output of ``dac_i[0]`` (rising output)
and the spread of model less block over the 66 figures of the DAC bus, with the
block timed on the ECO's database of flow run 19. The 1.0 models are those
written from the release 1.0 database, and the 1.1 models are written from the
ECO's database.

.. list-table::
   :header-rows: 1

   * - Corner
     - Block
     - 1.0 model
     - DAC bus, 1.0 model
     - 1.1 model
     - DAC bus, 1.1 model
   * - slow
     - 2.7353 ns
     - 2.7476 ns
     - +12.1 to +12.4 ps
     - 2.7350 ns
     - -0.6 to -0.2 ps
   * - typ
     - 1.7128 ns
     - 1.7239 ns
     - +10.8 to +11.2 ps
     - 1.7124 ns
     - -0.7 to -0.3 ps
   * - fast
     - 1.1502 ns
     - 1.1610 ns
     - +10.5 to +11.0 ps
     - 1.1498 ns
     - -0.7 to -0.3 ps

Over all 3,108 figures of the three corners, the 1.1 models lie within 3.5 ps
of the block, the setup and hold requirements within 0.1 ps, and no figure is
optimistic for hold by more than 0.2 ps. The largest
difference is on the ``itp_out`` outputs at slow, whose clock-to-output is up
to 3.5 ps below the block's because the model drives each output's own net as
a lumped load. That side is safe for hold.

Against the release 1.1 block the 1.0 models fail the check by up to 25.5 ps at
slow, on the setup requirement of ``obs_valid``. The ECO raised the setup
requirements of the ``obs`` inputs by up to 12 ps, because their capture flops
are clocked through ``clknet_1_0_1_u_capture/gated_clk_regs``, one of the
rerouted nets. Use only the models of the release that you integrate. The
1.3 models are written from the 1.3 database in the same way, and in flow
run 23 ``make check-views`` held them to the 1.3 block within 5 ps, with no
figure optimistic for hold by more than 2 ps, in the functional mode at
three corners and in the shift and capture modes at the slow and fast
corners (largest difference 3.5 ps, most optimistic for hold 0.3 ps). The
1.5 models are written from the 1.5 database, and ``make check-views`` held
them to the 1.5 block in run 26 within 5 ps in every mode and corner (largest difference 3.5 ps, most optimistic for hold 0.2 ps).
