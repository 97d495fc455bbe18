Test-mode ECO on the release 1.2 database
=========================================

Release 1.2 was signed off in the functional and scan shift modes, but no
mode timed the scan capture cycle, ``scan_out[0]`` and ``scan_out[7]`` were
unknown after reset in functional operation, and the views carried no
test-mode constraints, models or chain description. Release 1.3 closes these
by a scripted ECO on a copy of the 1.2 database. The RTL of 1.2, the frozen
constraints and the flow scripts are unchanged, so ``make flow-final``,
``make eco-final`` and ``make regport-final`` rebuild 1.0, 1.1 and 1.2, and
``make dft-final`` (eco/dft_eco.mk) builds 1.3 in ``build/dft``.

Run 22 developed the ECO in a clone whose build folder held run 21's
databases. Run 23 is ``make signoff`` at commit bd4d017 from an empty build
folder, which built all four databases in one run of 145 minutes. Its 1.0,
1.1 and 1.2 DEFs are byte for byte those of run 21, and its 1.3 DEF and the
nine neighbour nets are those of run 22. The sign-off command passed on the
1.0, 1.2 and 1.3 configurations, and failed one check on 1.1 (below).
Run 24 is ``make signoff`` at commit c152f12, again from an empty build
folder, in one run of 165 minutes that exited 0: its four DEFs are byte for
byte run 23's, and the sign-off command passed on all four configurations.

Protocol decisions
------------------

The specification now gives the test protocol (Scan, Test protocol). The two
decisions that shape the constraints:

- Every capture cycle of a pattern pulses the same clock. The domains
  exchange only the register port's flags, held words, read data and the
  register port reset's clear of two ``clk_core`` flops, all built as
  asynchronous crossings, and the trees differ in insertion delay by about
  1.8 ns at the slow corner. With one clock per pattern, the start register
  of a crossing was last clocked by a shift edge at least two cycles before
  the capture edge, so the crossings are masked by the protocol. The capture
  constraints bound them to one cycle without a hold check, as the shift
  constraints do, and use no clock group.
- The reset pins may change, but only in dead cycles (no clock pulse), and
  no output is strobed in such a cycle. Their recovery and removal are timed
  against both clocks at the tester's 10 ns budget, as if a clock edge could
  open that cycle, which is stricter than the protocol.

A review of the protocol table, the interface document and the constraints
(doc/design_review.rst, DR-25 to DR-34) found that a reset change in a
capture cycle races that cycle's edge untimed, and that the input window
must open at the mean clock arrival rather than at the clock pin. Both are
now protocol rules. The other findings changed text, and one (DR-29) added
the ``scan_en`` settling check to the ECO's report.

Capture timing before the change
--------------------------------

The capture mode on the 1.2 database (sign-off command, scratch
configuration with the capture mode added, run 22) missed hold at the fast
corner by 0.4 ps on one path, and passed everywhere else::

    fail hold/.../fast_1p32V_m40C: -0.000389 ns (at least 0), rst_core_n to
      u_core_reset/stage1$_DFF_P_/D; 1 of 10785 endpoints miss

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_core_reset/stage1$_DFF_P_
      0.8551 ^ u_predistorter/x_q[7]$_DFFE_PN0P_/CLK   (mean clock arrival)
      0.9028 v input3919/X (sg13g2_buf_4)
      0.9037 v u_core_reset/stage1$_DFF_P_/D
      0.9491 ^ u_core_reset/stage1$_DFF_P_/CLK
      0.9040   data required time (uncertainty 0.05, hold -0.095)

The first stage of the core reset synchronizer samples the pin 48 ps after
the mean clock arrival, while its own clock leaf comes 94 ps after it. In
functional mode that path has no hold check, since the synchronizer is
there to sample an asynchronous pin. In capture the protocol keeps the pin
still around any clock edge, but the constraints time it as if it could
change at one, so the path is repaired rather than excepted.

The worst slack of each class of capture path, from the ECO's report script
(``eco/scripts/dft_report.tcl``) on the 1.2 database and on the 1.3
database of run 22 (ns; "none" where hold is not checked):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slow, 1.2 / 1.3
     - Hold slow, 1.2 / 1.3
     - Hold fast, 1.2 / 1.3
   * - ``clk_core`` registers to ``clk_core`` registers
     - 32.831 / 32.831
     - 0.155 / 0.155
     - 0.031 / 0.031
   * - ``clk_reg`` registers to ``clk_reg`` registers
     - 36.417 / 36.410
     - 0.488 / 0.488
     - 0.163 / 0.163
   * - ``clk_core`` to ``clk_reg`` registers (bounded crossing)
     - 38.791 / 38.789
     - none
     - none
   * - ``clk_reg`` to ``clk_core`` registers (bounded crossing)
     - 38.589 / 38.649
     - none
     - none
   * - Data and scan inputs to registers
     - 27.063 / 27.063
     - 0.235 / 0.235
     - 0.059 / 0.059
   * - Registers to outputs
     - 28.451 / 28.451
     - 0.402 / 0.402
     - 0.139 / 0.139
   * - Reset pins to registers (recovery, removal, synchronizer input)
     - 25.814 / 25.815
     - 0.088 / 0.180
     - -0.000 / 0.039

The worst paths of each class after the change, read in the report's path
files: register to register hold at fast is
``u_engine/update_tap[4]`` to ``u_engine/ec_writeback_tap[2]`` (0.031 ns),
the functional mode's worst hold path, with the capture buffers' write data
into the capture SRAMs next (0.034 ns). The ``clk_reg`` inputs are led by
``scan_in[7]`` into ``u_reg_reset/stage1``, the first flop of chain 7, and
``reg_req`` into its synchronizer (0.072 and 0.074 ns at fast). Removal at
the reset pins is led by ``rst_reg_n`` to the read data flops (0.147 ns at
fast) and ``rst_core_n`` to ``u_regport/u_core/mem_wdata[6]`` (0.206 ns).
Setup is led by the reset pins' bound into the ``clk_core`` flops through
the other clock's input delay (25.815 ns) and by ``itp_in_valid`` into the
predistorter input (27.063 ns). ``scan_en``, timed as an input in a dead
cycle against the next edge, has 25.25 ns of slack at slow.

Chain tails
-----------

Chains 0 and 7 ended on data flops without reset, which the specification
leaves without one (a capture buffer word and the register port's held write
data), so their ``scan_out`` was unknown after reset. Adding a reset to them
was ruled out. Instead the ECO moves, by name, a control flop that the
chain's own domain reset clears from its place in the chain to its end, and
cuts the old tail's scan-out path at the repeater nearest to that flop. The
old tail then feeds the new last flop through the repeaters that it already
drove, the moved flop's neighbours are joined directly, and no cell is added
and no chain changes clock or length. ``eco/dft/chain_tails.txt`` names the
flops, and ``eco/scripts/dft_edit.tcl`` refuses one that another reset
clears or that is a synchronizer stage, and ranks the candidates in
``reports/dft_change.txt``.

With ``scan_out`` judged, the four-state run on the first 1.3 netlist of
run 22 still failed: ``scan_out[5]`` went unknown after 6.1 µs, once words
of the unwritten bulk-delay SRAM reached ``queue_correction_q[39]``, the
data word with a reset that ended chain 5. That chain now ends on a control
flop as well.

.. list-table::
   :header-rows: 1

   * - Chain
     - Old last flop
     - New last flop
     - Cut at
   * - 0 (``clk_core``)
     - ``u_capture/buffer_write_data[3][26]`` (no reset)
     - ``u_capture/skip_count[2]``, 5.2 µm from the cut
     - ``wire22137/A``, the third of three repeaters to ``scan_out[0]``
   * - 5 (``clk_core``)
     - ``u_canceller/queue_correction_q[39]`` (data word)
     - ``u_canceller/queue_valid[1]``, 110.6 µm from the cut
     - ``wire22169/A``, the first of two repeaters
   * - 7 (``clk_reg``)
     - ``u_regport/hold_wdata[31]`` (no reset)
     - ``u_regport/reg_ack``, 73.7 µm from the cut
     - ``scan_out_buffer_7/A``

Cells and nets
--------------

- Added: ``u_core_reset/capture_hold`` (sg13g2_buf_1) at (789.60, 11.34)
  µm, between the ``rst_core_n`` input buffer's net ``net3918`` and
  ``u_core_reset/stage1/D``, over one fill cell that the edit rebuilt.
- Removed, resized or moved: none.
- Rewired: 11 nets (three for each chain, the buffer's input and output).
- Rerouted as well: 9 neighbour nets that the held-wire route could not pass
  (below).

The route stage of the register port ECO serves unchanged: it routes the
named nets on Metal2 to Metal5 with every other net held as special wiring.
The router does not see all Metal2 spacings to such wiring, so the
rule check on the spliced database (``regport_report.tcl``) found misses that
the router had not reported. The stage now retries up to ten times, each
time from the start database, adding the held nets that the markers name to
the nets it routes. Run 22 needed six attempts and added ``cfg_align[6]``,
``u_canceller/net19134``, ``u_canceller/net19701``,
``u_canceller/queue_correction_q[46]``, ``u_capture/_0548_``,
``u_capture/_0568_``, ``u_capture/skip_count[3]``,
``u_capture/skip_count[5]`` and ``u_regport/u_core/_0452_``. No wire of the
20 nets reached Metal5. The longest is ``net22137``, the old tail's
repeated path, now ending at ``skip_count[2]``: 455 µm on Metal3 and 87 µm
on Metal4 (``dft_splice`` log).

Chain 0's new tail
------------------

.. image:: r16_chain0_before.png
   :alt: the region of u_capture/skip_count[2] in release 1.2

.. image:: r16_chain0_after.png
   :alt: the same region in release 1.3, with the routed nets highlighted

The pictures (``make dft-images``, from run 22's 1.3 database, whose DEF is
run 23's) frame ``u_capture/skip_count[2]`` with 40 µm around it and
highlight the nets that the ECO routes, in 1.2 and in 1.3. The repeater
``wire22137`` lies just below the flop.

Timing by mode and corner
-------------------------

Worst slack of the sign-off command, release 1.2 (run 21; capture from the
scratch run on the 1.2 database) against 1.3 (run 22's record run), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 0.121 / 0.121
     - 1.777 / 1.777
     - 2.375 / 2.375
     - 0.155 / 0.155
     - 0.088 / 0.088
     - 0.031 / 0.031
   * - shift
     - 27.062 / 27.062
     - 28.087 / 28.087
     - 28.685 / 28.685
     - 0.155 / 0.155
     - 0.088 / 0.088
     - 0.031 / 0.031
   * - capture
     - 25.814 / 25.814
     - 27.404 / 27.404
     - 28.297 / 28.296
     - 0.089 / 0.155
     - 0.042 / 0.088
     - -0.000 / 0.031

Runs 23 and 24 gave the same figures for 1.3 in every mode and corner.

The ECO's report timed the paths into every pin of the 20 nets: worst setup
4.439 ns and hold 0.177 ns at fast in func (with ``scan_en`` free, so the
shift paths count too), hold 0.039 ns at fast in capture and 0.177 ns in
shift.

What failed or went unchecked
-----------------------------

- The first route attempts left markers, and the router's own report missed
  Metal2 spacings to held wiring that the rule check on the spliced database
  found. The retry loop reroutes those neighbours, so the ECO moves nine nets
  that it does not change logically. Each attempt starts again from the 1.2
  database, and the stage depends on the router repeating itself at eight
  threads (run 23 repeated run 22's six attempts).
- The capture-mode constraints cannot express the protocol's dead cycles, so
  they time the reset pins and every input as if a clock edge opened each
  cycle. The buffer repairs a hold miss that the protocol itself excludes.
- ``scan_en`` is held by case analysis in both test modes; only the ECO's
  report times its settling, at the slow corner, without a sign-off
  check.
- The four-state run judges ``scan_out`` with the zero-sample stimulus of the
  check. Chains 1 to 4 and 6 still end on data words with a reset, which
  stayed known there; another stimulus that brings unwritten SRAM words to
  them in simulation would show them unknown, as chain 5 was.
- No pattern generator or fault simulation has run against the protocol; it
  rests on the review and on the timing above.
- The placement routine of the new buffer (eco/scripts/place_over_fill.tcl)
  is a copy of the register port ECO's, kept apart so that the inputs of the
  1.2 stage stay as released.
- In run 23 the sign-off command's RTL check of the release 1.1
  configuration failed. Its working folder shows a first comparison from
  the RTL as written and, 35 minutes later, a second one from an optimized
  read of the RTL, in which 26 registers had no partner (``u_engine.table_ready`` among
  them), so 233 next states and ``itp_out_valid`` were reported as
  different. The 1.1 netlist is byte for byte that of run 21, where the same
  check passed in 2,026 s, and the 1.0 configuration, with the same RTL,
  passed it in run 23. The four configurations had run side by side with the
  project's own checks and the views, more threads than the machine has
  cores. A run of the 1.1 configuration alone on run 23's database gave
  SIGNOFF PASS with 31 checks, the RTL check passing in 1,818 s from the RTL
  as written. ``make signoff`` now runs the configurations in two waves
  of two. Run 24 (commit c152f12), one uninterrupted ``make signoff`` from
  an empty build folder with that schedule, rebuilt the four databases byte
  for byte and passed the sign-off command on all four configurations, the
  1.1 configuration's RTL check in 2,047 s; why run 23's check turned to
  the second comparison was not found.
