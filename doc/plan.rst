Mljet-DPD specification
=======================

The RTL was first frozen at commit a36bf50. A later RTL change needs a reason
from a report, a review or a failing test, and is listed here:

* Commit 23d5a87 adds the capture phase check (Capture and alignment), for the
  design review's case DR-19. The RTL is frozen again at that commit.

Mljet-DPD is the transmit linearizer and echo canceller of a single-channel
DVB-T2 gap-filler exciter. It is one flat block, ``mljet_dpd``, on IHP SG13G2.
It runs from one core clock of 137.14 MHz (``clk_core``, 7.29 ns) and holds
about 30,000 standard cells and eight RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs.
This document is the specification of the block. The ports and registers are
specified in the interface document (Mljet-DPD interface), and that document is
the one to verify from.

The block has three data paths:

* The echo canceller takes the received channel at 64/7 MS/s, subtracts an
  adaptive complex FIR estimate of the coupling from the transmit antenna back
  into the receive antenna, and sends the result to the exciter's interpolator.
* The predistorter takes the interpolated signal at 320/7 MS/s and applies a
  three-tap memory polynomial in lookup-table form before the DAC.
* The adaptation engine runs two LMS loops on one shared complex multiplier:
  one for the canceller taps and one for the predistorter tables, which it
  trains from captured observation-receiver samples.

Rates and formats
-----------------

The core clock is fifteen times the channel rate, so every rate is an integer
number of cycles. No clock is divided.

.. list-table::
   :header-rows: 1

   * - Stream
     - Rate
     - Cycles per sample
     - Ports
   * - Received channel
     - 64/7 MS/s
     - 15
     - ``rx_i``, ``rx_q``, ``rx_valid``
   * - Cancelled channel to the interpolator
     - 64/7 MS/s
     - 15
     - ``itp_out_i``, ``itp_out_q``, ``itp_out_valid``
   * - Interpolated signal
     - 320/7 MS/s
     - 3
     - ``itp_in_i``, ``itp_in_q``, ``itp_in_valid``
   * - DAC bus
     - 320/7 MS/s
     - 3
     - ``dac_i``, ``dac_q``, ``dac_valid``
   * - Observation receiver
     - 320/7 MS/s
     - 3
     - ``obs_i``, ``obs_q``, ``obs_valid``

Every sample is a complex pair of 16-bit two's complement words. An input
strobe is asserted at most once in any 15 cycles (``rx_valid``) or any 3
cycles (``itp_in_valid``, ``obs_valid``), and the outputs keep the same
spacing.

Arithmetic
----------

All arithmetic is exact integer arithmetic followed by the two operations
below, so the reference model and the RTL agree bit for bit.

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)`` for ``s`` of 1 or more, and
  ``v`` for ``s`` of 0. It rounds half up.
* ``satN(v)`` clamps ``v`` to the range of an N-bit two's complement word.

A complex product ``a·b`` has the real part ``aI·bI − aQ·bQ`` and the imaginary
part ``aI·bQ + aQ·bI``. The product with a conjugate, ``a·conj(b)``, has the
real part ``aI·bI + aQ·bQ`` and the imaginary part ``aQ·bI − aI·bQ``. Rounding
and saturation act on each part alone.

Gains in the predistorter tables and the loop gain ``g`` are Q2.14 words
(``0x4000`` is 1.0). Canceller taps are 24-bit words in units of 2^-22, and
the filter uses the upper 16 bits of each, ``w16 = floor(w / 256)``, which is
again a Q2.14 word.

The magnitude index of a sample ``x`` is computed as follows. With
``a = min(|xI|, 32767)`` and ``b = min(|xQ|, 32767)``, let
``mag = max(a, b) + floor(min(a, b) / 2)``. The index is
``idx(x) = min(255, floor(mag / 128))``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - SRAMs
     - Clock gate
   * - Predistorter
     - ``u_predistorter``
     - LUT0, LUT1, LUT2
     - none
   * - Echo canceller with tap and reference storage
     - ``u_canceller``
     - bulk delay
     - one for each lane
   * - Adaptation engine and sequencer
     - ``u_engine``
     - none
     - engine
   * - Capture and alignment
     - ``u_capture``
     - OBS0, OBS1, PDIN0, PDIN1
     - capture path
   * - Register port
     - ``u_regport``
     - none
     - none

The sizing parameter ``CANCELLER_LANES`` (1 or 2) sets the number of canceller
lanes, each with 15 taps. Its value is chosen at the first synthesis as the one
whose cell count comes nearest 30,000 (see Size below). Every SRAM, clock gate,
synchronizer and reset synchronizer sits behind a wrapper (``sram_256x32``,
``clock_gate``, ``sync_cell`` and ``reset_sync``). Every SRAM has ``A_DLY`` and
``A_BM`` tied high and its BIST port tied inactive.

Predistorter
------------

For the n-th accepted interpolator sample ``x[n]`` the predistorter computes

``y[n] = sat16(rnd(x[n]·G0[idx(x[n])] + x[n-1]·G1[idx(x[n-1])] + x[n-2]·G2[idx(x[n-2])], 14))``

where ``Gk[i]`` is word ``i`` of table LUTk, with the real part in bits 31:16
and the imaginary part in bits 15:0. The samples before the first one after a
core reset are zero. The sum of the three products is formed without loss.

Each table is read once for each sample, LUTk in cycle 3+k, and one two-stage
complex multiplier forms the three products in turn. The register at an SRAM's
output holds a read's data for the one cycle after it loads, and the
multiplier takes it in that cycle. The staggered reads leave each table two
free cycles out of every three for the engine and the register port, and no
other reader can reload a pin register before the multiplier has taken its
gain. A gain is the word's value at the cycle of its read, so an engine or
register write lands at a sample boundary of that table.

.. list-table:: Predistorter pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - ``itp_in`` registered
   * - 1 to 2
     - Magnitude index, two stages
   * - 3, 4, 5
     - LUT0, LUT1, LUT2 addresses into the SRAMs
   * - 4, 5, 6
     - LUT data registered at the SRAM pins
   * - 5 to 8
     - Products for taps 0, 1 and 2
   * - 9
     - Sum of the three taps
   * - 10
     - Round and saturate
   * - 11
     - ``dac`` registered

The latency is exactly 11 cycles. A sample whose valid strobe is sampled at
rising edge ``t`` appears on the DAC bus, with ``dac_valid`` high for one
cycle, after rising edge ``t + 11``. The limit is 15 cycles.

In bypass (``CONTROL.pd_bypass``, set at reset) the DAC bus carries ``x[n]``
with the same latency, so the bus is defined before the tables are loaded.

Echo canceller
--------------

For the n-th accepted received sample, counted from 0 after each core reset,
the canceller computes

``e[n] = sat16(rnd(rx[n]·2^14 − acc[n], 14))`` with ``acc[n] = Σ w16_k·r[n−D−k]``

over the taps ``k = 0 … 15·CANCELLER_LANES − 1``. The reference ``r`` is the
canceller's own output, ``r[j] = e[j]``, which is the signal that the exciter
retransmits. ``r[j]`` is zero for ``j < 0``. ``D`` is the bulk delay register
(2 to 256). A disabled canceller (``CONTROL.ec_enable`` clear) outputs
``e[n] = rx[n]``, and that value is still the reference.

Each output is written to the bulk-delay SRAM at address ``n mod 256``, and
the sample ``D`` steps back is read into a reference line of
``15·CANCELLER_LANES + 1`` flip-flop words. Each lane has one two-stage complex
multiply-accumulate and 15 taps in flip-flops. Lane sums are added and
subtracted from the received sample as above.

The estimate ``acc[n]`` needs only reference samples that already exist,
because ``D`` is at least 2, so the lanes form it before ``rx[n]`` arrives.
The line shifts once for each estimate, as soon as the lanes have issued the
previous estimate's products. This holds the latency from ``rx`` to
``itp_out`` at a fixed value, the same for every sample, every spacing of 15
cycles or more, every ``D`` and every setting of the enables. The limit is 22
cycles.

The canceller's latency is one cycle. The estimate waits in a two-entry queue
as ``rnd(−acc[n], 14)``, which is exact because ``rx[n]·2^14`` has no bits
below the rounding point, and ``itp_out`` loads ``sat16(rx[n] + queue)`` on the
edge after ``rx[n]`` is sampled.

``D`` is sampled when each output is formed, for the word that enters the line
two samples later. Words already in the line keep their old delay, so after a
change the estimate settles within ``15·CANCELLER_LANES + 3`` samples. Clearing
``ec_enable`` acts on the next sample. Setting it acts from the first estimate
whose line shift follows the write, at most two samples later. A sample updates
the taps only if it was cancelled and ``ec_adapt`` was set.

Adaptation engine
-----------------

The engine has one two-stage complex multiplier, an accumulate and scale stage,
and a sequencer. It runs two loops and serves the register port's accesses to
the taps, the tables, the capture buffers and the bulk-delay memory.

Canceller LMS
~~~~~~~~~~~~~

With ``CONTROL.ec_enable`` and ``CONTROL.ec_adapt`` set, each output ``e[n]``
updates the taps with ``k mod 4 = n mod 4``:

``w_k ← sat24(w_k + rnd(e[n]·conj(r[n−D−k]), mu_c))`` on each part.

Every tap is updated once in every four channel samples, which takes
``4·CANCELLER_LANES`` engine cycles of each 15. The reference is the one that
formed ``e[n]``. An output that was not cancelled, because ``ec_enable`` was
clear when it was formed, makes no update, also when ``ec_enable`` changes
while its update is still to come. Otherwise a disabled canceller would adapt
on the uncancelled echo and run its taps away. By the time ``e[n]`` exists the line has shifted once for the
next estimate, so the engine reads line position ``k + 1``. This is why the
line holds one word more than the lanes use.

The estimate uses the taps with one sample of update delay. ``acc[n]`` uses the
taps as they stand after the updates from ``e[0] … e[n−2]``, and before those
from ``e[n−1]``. Each lane issues its products in an order that makes this
hold at the full rate: first the taps that ``e[n−1]`` will update, then the
taps of the two untouched phases, and last the taps that ``e[n−2]`` has just
updated. An interlock stalls a product whose tap still has a write-back in
flight, and holds a write-back until the product that must see the old value
has been issued. Neither fires at any legal input rate, so the latency stays
fixed.

Predistorter LMS
~~~~~~~~~~~~~~~~

A pass runs over one finished capture of 512 predistorter inputs ``u[m]`` and
512 aligned observation samples ``z[m]``. For each pair ``m = 2 … 511``, in
order, the engine forms

``ε = sat16(u[m] − rnd(g·z[m], 14))``

and then, for ``k = 0, 1, 2`` in order, updates word ``idx(u[m−k])`` of LUTk:

``Gk[i] ← sat16(Gk[i] + rnd(ε·conj(u[m−k]), mu_p))`` on each part.

Pairs 0 and 1 are skipped because their older inputs were not captured. That
is four complex products and three read-modify-writes for each pair. A pair
starts only when the previous pair's write-backs have landed, so a word that
two pairs share is never read stale. The table writes use the cycles that the
predistorter does not read.

While ``CONTROL.pd_bypass`` is set the sequencer arms no capture and makes no
table update, because the error would not depend on the gains.

Arbitration and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Canceller updates have first claim on the engine because they have a deadline.
The register port takes the next claim and holds the predistorter loop for the
cycle it uses. Predistorter updates use the rest.

A register write to a word that has an engine read-modify-write in flight
cancels that write-back, so the register value wins. The engine's clock gate
stays open until its pipeline is empty, so clearing an adaptation enable never
strands a write-back. The loops share the engine, so each adapts against the
other's current state.

Sequencer
~~~~~~~~~

With ``CONTROL.pd_adapt`` set and ``CONTROL.pd_bypass`` clear, the sequencer
arms a capture whenever the buffers are free and no software arm is pending.
When the capture has finished it runs a pass, releases the buffers, adds one to
``PASS_COUNT`` and arms again. With ``CONTROL.pd_single`` also set it stops
after one pass and clears ``pd_adapt``. The buffers are then free, and they
keep the capture that the pass used until the next capture starts. Clearing ``pd_adapt`` or setting ``pd_bypass`` ends the
sequencer's capture at once, or ends its pass after the current pair, and
releases the buffers. Setting ``pd_bypass`` drops the write-backs of the
current pair that are not yet offered to a table.

Capture and alignment
---------------------

A capture stores 512 consecutive predistorter inputs (``u``) in PDIN0 and
PDIN1, and 512 observation samples (``z``) in OBS0 and OBS1. Sample ``i`` goes
to word ``i mod 256`` of the first SRAM for ``i < 256`` and of the second
otherwise. ``u[0]`` is the first interpolator sample accepted in or after the
cycle the capture starts. The observation samples are counted from the cycle
in which ``u[0]`` is accepted, that cycle included. The first ``A`` of them are
skipped and the next 512 are stored, where ``A`` is the alignment register (0
to 255). ``A`` covers the loop delay through the DAC, the amplifier and the
observation receiver. The capture finishes when both halves are full.

The buffers have one owner at a time, shown in ``STATUS``. An arm is accepted
only while no capture runs and no engine pass reads the buffers. Otherwise it
is held as pending and starts when the buffers are released. A capture armed
by a register write belongs to software until software releases it, and the
sequencer does not arm before then. The abort command ends a capture that
cannot finish and clears a pending arm.

Both streams run at the interpolator rate with a fixed phase, so from the
cycle of ``u[0]`` on the number of interpolator samples less the number of
observation samples takes one value at every interpolator strobe and one at
every observation strobe. The first strobe of each kind after ``u[0]`` sets
its value. If a later strobe shows another value before both halves are full,
a stream lost or gained a sample, or the streams have gaps and ``obs_valid``
lags by at least their smallest spacing.
The capture is then dropped: the buffers are freed, ``STATUS.captured`` stays
clear and ``STATUS.capture_dropped`` is set. A pending arm is kept, and the
sequencer arms again as it does after an abort, so no pass ever reads a
dropped capture. ``capture_dropped`` clears when a later capture finishes. A
``obs_valid`` that stops drops a running capture within two interpolator
samples.

Register port
-------------

The port uses a four-phase request and acknowledge handshake on ``clk_reg``,
which is asynchronous to ``clk_core``. Address, write flag and write data are
held by the requester while ``reg_req`` is high. They are captured on the
``clk_reg`` side into holding flip-flops that have no reset and load only when
a request is accepted, so a reset can never present a mixed address to the
core. The ``clk_reg`` side raises a request flag to the core, which sees it
through a two-flop synchronizer and then takes the held words as stable data.
The core answers with an acknowledge flag, which returns through a two-flop
synchronizer. The ``clk_reg`` side then drops its request flag, loads the read
data into ``clk_reg`` flip-flops and raises ``reg_ack``, which stays high until
``reg_req`` falls. A unit behind a clock gate opens its gate for a register
access.

From release 1.2 the core's acknowledge reaches ``clk_reg`` through an
enable. The internal ``clk_reg`` reset clears the enable and a flop that notes
a withdrawn request, at once and without a synchronizer. The flop sets at the
first ``clk_core`` edge at which the core's synchronized request is low, where
an acknowledge of the withdrawn access falls and after which none can rise,
and the enable follows one cycle later, while the acknowledge is low. The
clear reaches only these two flops, which feed only each other and the
acknowledge synchronizer that the same reset holds clear, so no core flop
sees the asynchronous clear as data. Releases 1.0 and 1.1 lack the enable,
and with both clocks at 20 ns and their edges together the acknowledge of a
withdrawn access could complete the next transfer with a stale word. The
change is an ECO on the release 1.1 database (``eco/regport/regport.patch``).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs. ``reset_sync``
samples each one on its own clock, so each internal reset asserts and releases
on that clock's edges. The reset paths into the SRAM pins are then timed like
data, and a write in progress is never cut. In scan shift (``scan_mode`` set)
the internal resets follow the pins directly.

The outcome of each reset alone, in mid-traffic, is given in the interface
document under Resets. SRAM contents survive either reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift and capture
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 7.29 ns
     - 40 ns
     - everything but the register port's own side
   * - ``clk_reg``
     - ``clk_reg``
     - 20 ns
     - 40 ns
     - register port handshake

In mode func, ``scan_mode`` and ``scan_en`` are 0. In mode shift both are 1.
From release 1.3 the mode capture has ``scan_mode`` at 1 and ``scan_en`` at 0
(Scan, Test protocol). Setup uncertainty is 0.22 ns and hold uncertainty
0.05 ns in every mode. Setup is timed at the slow corner (1.08 V, 125 C), hold
at the slow and fast corners. Port budgets count from the mean clock arrival
at the registers. The constraints are ``flow/sdc/func.sdc``,
``flow/sdc/shift.sdc`` and ``flow/sdc/capture.sdc``.

Transitions are limited in every mode. The kit's Liberty allows 2.5 ns on
every cell pin, far beyond what a 7.29 ns period can carry, and only the SRAM
inputs have a limit of their own (0.595 ns at the slow corner). Data nets are
held to 0.75 ns, about a tenth of the core period, which keeps a slow edge from
eating the setup time of a register or a clock gate and leaves the SRAM limit
to bind at its own pins. Clock nets are held to 0.22 ns. Sign-off allows 150
ps at a clock pin at the typical corner, and a clock edge at the slow corner is
about 1.5 times its typical value (0.151 ns against 0.102 ns at the worst clock
pin of flow run 15), so 0.22 ns at the slow corner meets it.
Placement and clock-tree repair work to these limits with a 20% margin, so
that the routed wires, which are longer than the estimates, still meet them.

Size
----

The architecture estimated 30,000 cells with one canceller lane. The same
synthesis with two lanes gave 57,089 cells against 42,689 for one, both with
ABC's buffers (runs record, Canceller lane count). One lane is the value
nearest 30,000, so ``CANCELLER_LANES`` is 1, and the measured size below is
the planned size from here on.

Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL=1``), so every standard
cell of the netlist belongs to exactly one unit instance of ``mljet_dpd``. The
figures below come from the synthesized netlist of flow run 17 at commit
4adf432, which is the netlist of run 15, since neither the RTL nor the
synthesis settings changed between them. They count standard cells without the eight SRAM macros, and they
include the inverters and buffers of the mapped netlist. The block holds 42,914
cells, 1.43 times the planned 30,000. The reset synchronizers and the buffers
and tie cell of the top module are listed as Top.

You can repeat the count with ``make unit-size``, which runs
``python3 scripts/unit_size.py build/flow/synth.v --rst build/unit_size.rst``.
The script reads the cell counts from the netlist and runs Yosys on the RTL
(``proc``, ``opt``, ``wreduce`` and ``alumacc``) for the word-level operators.
It stops with a FAIL line when the netlist or a unit is missing, or when a cell
falls in no class.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Ratio
     - Flip-flops
     - Multipliers (RTL)
     - Adders (RTL)
     - Mux cells
     - Other cells
   * - Predistorter (``u_predistorter``)
     - 8,000
     - 11,024
     - 1.38
     - 828
     - 4 of 16 x 8, 4 of 16 x 9
     - 13
     - 106
     - 10,090
   * - Canceller (``u_canceller``)
     - 11,000
     - 16,614
     - 1.51
     - 2,165
     - 1 complex 16 x 16 Booth
     - 19
     - 200
     - 14,249
   * - Adaptation engine (``u_engine``)
     - 7,500
     - 12,545
     - 1.67
     - 1,561
     - 1 complex 16 x 16 Booth
     - 13
     - 112
     - 10,872
   * - Capture and alignment (``u_capture``)
     - 1,500
     - 1,549
     - 1.03
     - 420
     - none
     - 5
     - 32
     - 1,097
   * - Register port (``u_regport``)
     - 2,000
     - 1,159
     - 0.58
     - 240
     - none
     - 1
     - 10
     - 909
   * - Top (glue, reset synchronizers)
     -
     - 23
     -
     - 4
     - none
     - 0
     - 0
     - 19
   * - Total
     - 30,000
     - 42,914
     - 1.43
     - 5,218
     -
     -
     - 460
     - 37,236

Flip-flops, mux cells and other cells are counted in the netlist. Other cells
are all cells that are neither flip-flops nor multiplexers. Multipliers and
adders are the word-level operators of the RTL after width reduction, where
adders count additions, subtractions and negations. The complex multipliers of
the canceller lane and the engine are written as radix-4 Booth arrays in
gates, so they are listed by instance.

Two things apply to every unit. The SG13G2 flip-flops have no enable pin, so
each register bit with a load enable gets a hold multiplexer in logic. Synthesis
builds these mostly from AND-OR and NAND gates rather than mux cells, which is why the
mux cell count stays low. 3,544 of the 5,218 flip-flops are of this kind. The
three complex multipliers hold 19,028 cells, 44% of the block.

The canceller, the engine and the predistorter are more than 25% over their
estimates. The capture (1.03) and the register port (0.58) are within them.

The canceller has 16,614 cells against 11,000. Its 2,165 flip-flops hold the
15 taps of the lane (720 bits, I and Q at 24 bits each), the reference line
(16 words, 512 bits), the two 36-bit lane accumulators, the 64 operand bits of
the lane, the two-entry estimate queue (96 bits), and the update operands,
write-backs, samples, register accesses and bulk-delay port of the canceller
(about 500 bits).
1,851 of them load through a hold multiplexer. The complex multiplier of the
lane takes 5,538 cells, 194 of them flip-flops. It forms four 16 x 16 products
as Booth rows, reduces each part from 18 rows of 33 bits to two in a carry-save
tree, and adds the two rows of each part with a 33-bit adder. Most of the remaining logic is
read selection. For each product the lane selects a tap and a line word out of
15 (64 bits), and the canceller selects the update operands or a register read
out of 15 taps (80 bits). Both selects are written as AND-OR terms and map to
AND-OR and NAND gates, of which the unit has 3,915 and 6,276. The canceller
also compares the tap of each product with the eight write-backs in flight (120
five-bit compares), and it holds the two 36-bit accumulators and the 25-bit
corrections with their saturation.

The adaptation engine has 12,545 cells against 7,500. Its complex multiplier
is the same Booth array as in the lane, with 5,538 cells. The arithmetic stage
around it (1,879 cells, 276 flip-flops) scales the product with two 34-bit
arithmetic shifts by 0 to 31, adds it to the base with two 35-bit adders and
saturates to 24 or 16 bits. The base travels three stages alongside the
multiplier (144 flip-flops). The magnitude index takes 405 cells.
The sequencer and the ports take 4,722 cells, of which 1,053 are flip-flops.
Most of these flip-flops hold 32-bit words. There are eight port data registers
(256 bits), the three gains and three table results of a pass (192 bits), the
three input samples, the observation and the step error (160 bits), and the
operands of the next pass operation and of a canceller update (236 bits). 979
flip-flops of the engine load through a hold multiplexer. The word-level
selects of the unit come to 1,686 multiplexer bits in the RTL. They choose the multiplier
operands from a canceller update or a pass operation, the gain and sample of
the current table (3 to 1), and the address and data of the table port.

The predistorter has 11,024 cells against 8,000. Its multiplier takes 7,952
cells, 258 of them flip-flops. Each 16-bit gain is split into a signed high
byte and an unsigned low byte, because a full 16 x 16 product does not fit one
stage of 7.29 ns at the slow corner. Stage 1 therefore holds eight products of
16 x 8 and 16 x 9 bits, each resolved to a 24-bit result in its own register
(192 flip-flops). Stage 2 adds them in two four-operand 33-bit sums. The Booth
array of the lane and the engine forms a complex product of the same widths
with 5,538 cells, 2,414 fewer. The rest of the predistorter (2,693 cells, 540
flip-flops) holds the sample history and the multiplier operand (128 bits), the
registered table outputs and table port data (160 bits), and the two 35-bit tap
sums with their adders. It also rounds and saturates the output to 16 bits and
selects the gain, the sample and the read data 3 to 1. The magnitude index
takes 370 cells.

Floorplan
---------

The outline is an L: a bounding box 1.3 times as wide as it is tall, with the
north-east quarter cut away for the data-converter interface. The die is the
bounding box, the core is the L-shaped polygon, and the notch has no rows. A
placement blockage and an obstruction on every routing and cut layer keep the
notch clear. A polygon die carried through rows, pins, grid and placement, but
not through routing, GDS and sign-off, so it was not used.

The size follows from the first synthesis after scan replacement:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan replacement
     - 683,272 µm²
   * - Eight SRAMs, 416.64 x 118.78 µm each
     - 395,908 µm²
   * - L-shaped core at 51%
     - 2,116,000 µm² needed, 2,123,331 µm² drawn (50.8%)
   * - Die (bounding box)
     - 1950.72 x 1500.66 µm
   * - Notch
     - 975.36 x 748.44 µm, from (975.36, 752.22)
   * - Core margin
     - 10.08 µm in x, 11.34 µm in y

Utilization counts the standard-cell area and the SRAM area over the L-shaped
core. Sites that the padding rule keeps empty are not counted.

The regions follow the data flow, with the inner corner of the L as the hub.

* The LUT column stands against the west edge of the north-west quarter.
  LUT0 and LUT1 face one shared channel of three strap pitches (85.3 µm), and
  LUT2 faces its own channel, which opens east into the predistorter. The
  column spans about 539 µm of the quarter's 748 µm.
* The bulk-delay SRAM stands in the south-west corner with its pins facing up
  into the canceller, which sits near the ``rx`` pins on the west edge.
* The capture SRAMs form a 2 x 2 array flush with the east edge in the
  south-east corner. The lower row is mirrored, so both rows face one channel of
  85.3 µm that opens west. The array with its halos is 853 x 343 µm.
* The engine sits below the inner corner, between the capture array, the LUT
  channels and the canceller. The register port sits at the south edge between
  x = 500 and 750 µm.

The placement by unit (runs record, Closure from one clean rebuild, picture
of run 17) shows how far each unit follows this plan.

* The predistorter fills the north arm between the LUT column and its
  ``itp_in`` and ``dac`` pins, so it sits between its SRAMs and its pins. Its
  table registers, about 5% of its cells, stand in the LUT channels.
* The canceller sits between the bulk-delay SRAM and the ``rx`` pins, with 90%
  of its cells in the south-west quarter. Its ``itp_out`` pins stand on the
  north edge, about 700 µm above it, so that output bus crosses the
  predistorter's region on its 3.6 ns output budget.
* The engine has no SRAM and no pins. It sits between the canceller, the
  predistorter and the capture array, and 63% of its cells lie in the east
  arm, above the capture SRAMs.
* The capture unit sits on its four SRAMs, in the channel between their rows,
  but not between them and its ``obs`` pins, which stand about 420 µm north
  of the upper SRAM row on the notch edge, with the engine in between. Its
  observation registers stand just above ``u_obs0``.
* The register port sits at its ``reg`` pins on the south edge, most of it
  east of them.

Macros stand on the Metal5 strap pitch and keep a 20 µm halo on their other
edges. Pins are placed by name, in bit order, on Metal3 on vertical edges and
Metal4 on horizontal edges. The power grid is built before the pins, and a pin
that would stand within 0.5 µm of a supply shape on its layer moves to the
nearest clear track. The Metal4 stripes reach the die and notch edges, and the
floorplan check fails on any pin closer than that.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``rx_*``
     - West
   * - ``itp_out_*``, then ``itp_in_*``
     - North, east of the LUT column and west of the notch
   * - ``dac_*``
     - Notch, west inner edge, 20 to 220 µm above the notch corner
   * - ``obs_*``
     - Notch, south inner edge, 20 to 220 µm east of the notch corner
   * - ``reg_*``, ``scan_*``, ``clk_reg``, ``rst_reg_n``, ``rst_core_n``
     - South, with the register port pins between x = 500 and 750 µm
   * - ``clk_core``
     - South, at 0.42 of the width (819.36 µm)

Power grid
----------

VDD and VSS are 1.2 V. The grid has Metal1 rails, upright Metal4 stripes 1 µm
wide at a pitch of 37.8 µm for each net, horizontal Metal5 straps 0.64 µm wide
at a pitch of 18 rows (68.04 µm), and vertical TopMetal1 straps at 75.6 µm. The
Metal4 stripes join the rails to the Metal5 straps, and TopVia1 stands only on
the straps. A rail stack up to TopMetal1 would put a 0.62 µm TopVia1 pad on
Metal5 one track above a reserved track, 0.01 µm from the chip's wire there
(the rule is 0.21 µm). The Metal4 stripes stop at the SRAMs. The Metal5 straps
run across the whole core and over the SRAMs, where they cross each SRAM's
upright Metal4 supply pins (VDD!, VDDARRAY! and VSS!) in either orientation.
The block's supply pins are the TopMetal1 straps. They are fed at their south
ends and, for the straps west of the notch, at their north ends, and the drop
analysis uses those points as its sources. TopMetal2 carries nothing of the
block. The estimated power is 40 to 70 mW, about 50 mA on each rail, and the
limit is 2% static drop on each rail (24 mV).

Manufacturability rules
-----------------------

The rules are applied by script to the installed kit at build time.

* Clock nets above the last buffer level route only on Metal4 and Metal5, with
  a non-default rule of double spacing.
* Combinational cells with five or more signal pins get one empty site on each
  side. The list of cells is derived from the Liberty file. The padding is set
  before every legalization, and filler insertion leaves those sites empty.
* Metal5 tracks lie at 0.42 µm pitch from the die's lower edge, and the straps
  sit on that grid. Counting from the first free track above each Metal5 strap,
  tracks 3, 6, 9 and so on are reserved for the chip across the whole width,
  and routing blockages keep the block's wires off them. TopMetal2 is never
  used. Signals use Metal1 to Metal5 and TopMetal1.
* Every reserved track is taken to hold a minimum-width wire of the chip, with
  full spacing, in grid generation, routing and the audit. A wire on a free
  track is 0.22 µm from it, which meets the minimum spacing of 0.21 µm but
  not double spacing, and a TopVia1 pad on a free track is 0.01 µm from it.
* The router has a second set of Metal5 tracks midway between each two
  reserved tracks (from 1.47 µm at 1.26 µm). A TopVia1 pad there is 0.22 µm
  from both reserved wires, and a minimum-width wire there is 0.43 µm from
  them, which is double spacing. Metal5 clock trunk segments and TopVia1 pads
  use these tracks, and the double-spacing rule keeps the free tracks beside a
  trunk empty. The free track next to a strap also meets double spacing, since
  the 0.64 µm strap leaves 0.42 µm to a wire on it.
* A clock net that drives a buffer, an inverter or a clock gate of the tree is
  a trunk, whatever else it drives. The clock tree stage moves any register or
  SRAM clock pin off a trunk net onto a new buffer, so that the global router's
  clock layers apply to every trunk.
* The SRAMs' footprints are closed on Metal4 for signals. Their abstract leaves
  Metal4 open between its obstructions beside the supply pins.

The detailed router routes the trunk nets in a pass of their own before any
other net. In that pass every other net is held, and Metal2 and Metal3 are
closed outside windows of 1.5 µm around the trunk pins, so each trunk climbs
to Metal4 beside its pins. The other nets are then routed around the trunks,
and the router may still move a trunk where they crowd it.

The released database takes one more step, an ECO on a copy of the routed
one. It reroutes only the trunk nets that the audit finds off Metal4 and
Metal5, with every other net held exactly as routed and Metal2 and Metal3
closed outside the windows around those nets' pins alone, so adjoining
windows of other trunks cannot open a corridor. No cell changes. The ECO has
its own sign-off configuration, whose frozen items and goals hold it to that.

Release 1.2 adds a functional ECO on a copy of the release 1.1 database. The
RTL change is a patch that ``make`` applies to a copy of the frozen RTL, and
the patched copy is synthesized with the frozen flow settings. A script
compares that netlist with the release synthesis by function, on random words
at every register input, and the change that it finds (two scan flops, three gates and one rewired
synchronizer input) is made by name in the database. The new cells go over
fill beside the cells that they read and drive, the flops join a ``clk_core``
leaf and a scan chain, no placed cell moves, and only the nets that the change
touches are routed, with every other net held as in the trunk ECO.

An audit of the routed database counts clock trunk segments off Metal4 and
Metal5 or below double spacing, padded cells with an occupied neighbour site,
any shape on a reserved track or on TopMetal2, and any shape within the
minimum spacing of a reserved track. Each count must be zero. A trunk's own
pin access on the lower layers, within one global-routing cell of its pins, is
not counted.

Clock tree
----------

``clk_core`` enters on the south edge at 0.42 of the width, under the centroid
of the L. Trunk buffers carry it to the centroid and then to each region. Leaf
clusters hold at most 8 sinks, the kit's fanout limit. The SRAM clock pins are
sinks of the same tree: the tree is built without them, and each SRAM then
takes the level of the register leaf nearest its clock pin, from a copy of
that leaf's buffer that stands at the SRAM's pin edge, on the same input net,
and drives the SRAM's clock pin alone. A tree of the SRAMs' own, with a few
long branches, would miss the clock nets' transition limit of 0.22 ns at
their pins and clock them after their registers. The targets are an
insertion delay of at most 2.7 ns
and a skew of at most 0.6 ns over all register and SRAM clock pins at every
corner, because the converter interface samples the DAC bus on this clock.
``clk_reg`` enters next to the register port and stays local.

Placement and routing
---------------------

Placement estimates use the kit's wire model with the signal wires scaled by
a factor that ``scripts/calibrate_rc.py`` derives from an extracted routed
database. The factor is the smallest at which the estimate is at most 0.1 ns
more optimistic than the extracted slack at nine in ten of the 300 worst
endpoints (``flow/scripts/wire_rc.tcl`` gives the factor and its source). The
clock tree stage repairs setup with a margin of the same size. The global
router's layer values stay the kit's, since they already meet that bound.
Global routing weighs the resistance of long nets in its layer assignment.

The ECO stage works on the routed database with extracted parasitics. It
repairs what is left of setup, hold, slew and capacitance in at most two
rounds, logs every cell that it adds, resizes, moves or removes, and routes
the changed nets again. An SRAM input or a clock gate enable that still
arrives with a slow edge gets a buffer, and the log gives its edge.

Scan
----

Every flip-flop is a scan flip-flop. Eight chains are stitched by placement
after global placement. Chains 0 to 6 hold the ``clk_core`` flip-flops and
chain 7 the ``clk_reg`` ones, so no chain changes clock. No chain ends on the
first stage of a synchronizer. The clock gates take ``scan_en`` as their test
enable, and in scan mode the internal resets follow the reset pins.

From release 1.3 every chain ends on a flip-flop that the reset of its own
domain clears (``rst_core_n`` for chains 0 to 6, ``rst_reg_n`` for chain 7),
so each ``scan_out`` is known after reset in functional operation. The two
``clk_core`` flip-flops that the register port reset clears never end a chain.

Test protocol
~~~~~~~~~~~~~

The tester runs a 40 ns cycle. Both clocks rise at the start of a cycle and
fall at its middle. Every input changes at most once in a cycle, inside a
10 ns window that opens when the clock edge reaches the registers, at the mean
clock arrival that the constraint files of the views give. Every output is
strobed in the last 10 ns of a cycle. A test sequence consists of shift
cycles, capture cycles and dead cycles, in which no clock pulses.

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

A pattern is loaded by shift cycles, followed by a dead cycle in which
``scan_en`` falls, one or more capture cycles with dead cycles between them as
needed, and a dead cycle in which ``scan_en`` rises again before the next
shift. The responses are unloaded while the next pattern is shifted in.

Every capture cycle of a pattern pulses the same clock. The two domains
exchange the register port's request and acknowledge flags, its held address
and write data, its read data, and the register port reset's clear of two
``clk_core`` flip-flops. All of these are built as asynchronous crossings, and
the clock trees differ in insertion delay by more than a nanosecond, so
pulsing both clocks in one cycle would race every crossing into a
synchronizer's first stage. With one clock in a pattern, the start register
of every crossing was last clocked by a shift edge at least two cycles before
the first capture edge and stays still through the capture cycles, so every
crossing is masked by the protocol and needs no timing as a synchronous path.
A reset of the other domain can only change that start register to its
reset value, in a dead cycle.

The reset pins may change only in dead cycles, and a reset stays asserted for
at least one whole cycle. No output is strobed in a cycle in which a reset
changes. The paths from the reset pins to the flip-flops can then be tested
like data, while the reset synchronizers are covered only as scan flip-flops,
since capture never selects their output. The constraints time recovery and
removal at every flip-flop that a pin clears against that flip-flop's clock,
as if a clock edge could open the cycle in which the pin changes, which is
stricter than the protocol.

``scan_mode`` is set with both clocks stopped and both resets asserted before
the first shift. It is cleared the same way after the last unload, and both
resets then stay asserted for at least three edges of each clock, so that the
reset synchronizers load the asserted value before the internal resets
follow them again.

The clock gates latch their enable while the clock is low, so a gated clock
pulses in a capture cycle exactly when the loaded enable flip-flop says so,
whichever chain holds that flip-flop. The SRAMs are clocked in shift and
capture with inputs from shifting flip-flops, so their contents and outputs
are unknown in test, and the pattern generator must mask them.

The tester must never:

* pulse both clocks in one cycle, or pulse both clocks in the capture cycles
  of one pattern;
* change ``scan_en`` or a reset pin in a cycle in which a clock pulses;
* strobe an output in a cycle in which a reset pin changes;
* change ``scan_mode`` while a clock runs or a reset is inactive;
* change an input more than once in a cycle or outside its window, or strobe
  an output before the last 10 ns of a cycle.

``scan_en`` is held by case analysis in both test modes, so its own paths are
not timed there. It changes in the window of a dead cycle and must reach every
scan multiplexer and clock gate before the next clock edge, 30 ns later. The
release 1.3 ECO times it as an input against that edge at the slow corner and
fails on a negative slack.

The capture mode is timed with ``flow/sdc/capture.sdc``. It holds
``scan_mode`` at 1 and ``scan_en`` at 0, runs both clocks at 40 ns from their
pins, gives every data and scan port the tester's 10 ns budget and the reset
pins that budget against both clocks, and bounds the crossings between the
clocks to one cycle without a hold check.
