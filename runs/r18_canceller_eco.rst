Canceller enable ECO on the release 1.3 database
================================================

Release 1.3 cancelled a sample with an estimate formed before a clear of
``ec_enable`` when ``ec_enable`` was set again before that sample arrived,
and then left the next sample uncancelled. The specification (Echo
canceller) lets a set act only from the first estimate whose line shift
follows the write. Release 1.5 fixes this by a functional ECO on a copy of
the 1.3 database, in the way of release 1.2. The RTL, constraints and flow
scripts stay as they are, so ``make flow-final`` to ``make dft-final``
rebuild 1.0 to 1.3. The RTL and bench change is ``eco/canceller/canceller.patch``,
which ``make canceller-rtl`` applies to a copy of the 1.3 RTL and bench in
``build/canceller``, and ``make canceller-final`` (eco/canceller_eco.mk)
builds the 1.5 database there.

Run 26 developed the ECO in a build folder that it had first rebuilt from
empty at commit d99f60f (1.0 to 1.3 in 55 minutes on eight threads).
Run 27 is ``make signoff`` from an empty build folder and an empty ``HOME``
at commit aa97803, in a fresh clone on eight threads. It exited 0 after 161
minutes: its five DEFs and its layout picture are byte for byte run 26's,
the own checks and views passed on 1.5, and the sign-off command gave
SIGNOFF PASS on the 1.5, 1.3, 1.2, 1.1 and 1.0 configurations, the record
check of 1.5 against the figures that run 26 wrote among them.

Cause
-----

The canceller forms the estimate of sample ``m + 2`` when sample ``m``
arrives, and queues it with a flag taken from ``ec_enable`` at that line
shift (``estimate_enabled``, carried through ``tail_computed`` into
``queue_computed``). A sample was cancelled when its queue entry's flag and
the present ``ec_enable`` were both set (``cancel = enable &
queue_computed[0]``), and the update decision follows ``cancel``. The AND
makes a clear act on the next sample, but an entry shifted while
``ec_enable`` was set keeps its flag across the clear. When ``ec_enable`` is
set again before that entry's sample arrives, the sample is cancelled, and
it updates the taps when ``ec_adapt`` is set. The entry shifted while
``ec_enable`` was clear has no flag, so the next sample is not cancelled.

The new bench run ``ec_reenable`` shows it on the 1.3 RTL (make
``canceller-bench-frozen``, seed 1). It stops at 25 errors, so each lane count
reaches ``k`` = 23 of the 42 trials:

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``n+2`` to ``n+6`` (``n+1`` to ``n+5`` without a sample between the writes)
     - Trials
   * - 1
     - ``C C C C C`` (no sample between the writes, and ``k`` 0 to 5)
     - 7
   * - 1
     - ``C U C C C`` (``k`` 6 to 23, once the clear has acted on ``n+1``)
     - 18
   * - 2
     - ``C C C C C``
     - 5
   * - 2
     - ``C U C C C``
     - 20

The rule asks ``U U C C C`` in every trial.

Fix
---

The flag of an estimate now means that ``ec_enable`` was set at its line
shift and has stayed set since. While ``ec_enable`` is low, the patch clears
``estimate_enabled`` (the estimate that the lanes are forming), the four
``tail_computed`` stages and both ``queue_computed`` entries. ``cancel`` keeps
the AND with the present ``ec_enable``, so that a clear still acts on a
sample in its first cycle, and the tap update and the update stream still
follow ``cancel``. No other decision in the canceller combines a flag taken
at one time with the present ``ec_enable``: the lanes start on
``shift_now & enable`` and issue on the flag alone.

Bench
-----

The patch adds two runs to the bench (tb/README.rst, Runs):

- ``ec_reenable``: clear with both queue entries formed with ``ec_enable``
  set, sample ``n+1`` strobed ``k`` cycles after the clear's ``reg_req``
  rises (``k`` 0 to 40) or left out, 30 to 300 quiet cycles, set again, and
  five samples. The five must read ``U U C C C``, the cancelled values and
  the taps read at the end must equal the canceller model, and ``n+1`` must
  be ``U`` once ``reg_ack`` has risen. The sign-off bench runs it after
  ``ec_disabled_adapt`` (``+test=ec_disabled_adapt +reenable``), since the
  command takes at most twelve runs.
- ``ec_reenable +reenable_fast``: the clear and the set back to back at the
  fast requester's turnaround, ``clk_core`` at 20 ns or 15 ns, so that
  ``ec_enable`` is low for 12 to 15 cycles while an estimate forms.

Results on the patched RTL (``make canceller-bench-lanes``) and the 1.3 RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.3 RTL, 1 and 2 lanes
     - Patched RTL, 1 and 2 lanes
   * - ``ec_reenable``
     - fail, 25 errors each
     - pass, 0 of 42 trials failed
   * - ``ec_reenable +reenable_fast +reenable_fast_first=-6``, 20 ns and 15 ns
     - not run
     - pass
   * - ``ec_converge_fixed``, ``ec_disabled_adapt``
     - pass (sign-off bench)
     - pass

Hand-placed mutants of the fix (``make canceller-mutants``, three runs each):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``estimate_enabled`` kept while ``ec_enable`` is low
     - caught by the fast trials at 20 ns
   * - ``queue_computed`` kept while ``ec_enable`` is low
     - caught by every run
   * - ``tail_computed`` kept while ``ec_enable`` is low
     - survives, equivalent at the ports: a flag in the four tail stages
       reaches the queue within four cycles and is dropped there, and two
       register writes hold ``ec_enable`` low for 12 ``clk_core`` cycles at
       the least
   * - ``cancel`` without the present ``ec_enable``
     - survives, equivalent at the ports: a sample in the first cycle of a
       clear is then cancelled, which moves the clear by one cycle inside
       the write's handshake, and the interface fixes the outcome only from
       ``reg_ack`` on

``make canceller-mutants-bad`` runs the same check with the 1.3 RTL as the
unmutated copy and sees it fail.

Change
------

The frozen RTL's synthesis and the patched copy's are compared by function
(``eco/scripts/regport_derive.py``, ``reports/canceller_change.txt``): 16,385
of 16,392 register and output points are equal, and the seven flag inputs
change. Their new cones give 14 gates (sg13g2_nand2_1 and sg13g2_inv_1 pairs
for the AND of the tail stages and ``estimate_enabled``, and a21oi, o21ai and
nand2 gates for the queue entries) and no register.

``eco/scripts/canceller_edit.tcl`` places each gate over fill beside the flag
that it serves and takes each signal that it reads from the nearest copy of
that signal with a free fanout slot. The first routed database of run 26
read -0.665 ns of setup at the slow corner in the ECO's report::

    Timing after regport_eco: setup at slow WNS -0.665 ns, TNS -25.061 ns
         6    0.199    1.254    1.161    3.399 ^ u_canceller/enable$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The enable flop sits at (780.0, 211.7) µm beside the canceller's control
logic and the flags at x = 350 to 410 µm, y = 300 to 770 µm, so three gates
on the flop's own net gave it 0.199 pF and a 1.25 ns transition. A gate whose
nearest copy of a signal has no pin within 250 µm now reads it through a new
sg13g2_buf_8 over fill beside the copy's driver, one for ``enable`` and one for
its inverse (``_01076_``). After that the ECO's report read +0.121 ns again.

The manufacturability audit of that database then counted eight clock trunk
segments closer than double spacing, all on Metal4 against the new buffer's
output or ``u_canceller/enable``::

    Clock trunk segments closer than double spacing: 8
      clknet_6_27_0_clk_core_regs on Metal4 (791.420 257.150) (791.620 258.610) near u_canceller/enable wire

The route holds every other net as special wiring, so the router sees the
trunks' single spacing only. A route on Metal2 and Metal3 alone left 11
markers on the spliced database, and the retry then named two clock nets as
neighbours to reroute, which the ECO must not do. The route stage,
``eco/scripts/canceller_route.tcl``, now puts an obstruction one spacing wider
than each trunk wire on Metal4 and Metal5 (2,756 of them) into its own copy
of the design before the register port ECO's route runs, and the edit never
takes a clock net as a neighbour.

The final change, in three attempts of the edit and route:

- Added: 14 gates and 2 sg13g2_buf_8 (``u_canceller/canceller_eco*``), over
  21 fill cells that the edit rebuilt as 23.
- Removed, resized or moved: none. The drivers of the three old flag input
  nets that lost their last load (``_09887_``, ``_09890_`` and ``_09894_``)
  stay without a load, and those nets lose their wire.
- Routed: 30 touched nets and 4 held neighbours that the markers of the
  first two attempts named (``u_canceller/_01034_``, ``u_canceller/_04985_``,
  ``u_canceller/line_q[39]``, ``u_engine/_3253_``). The sign-off command
  counts 36 nets rerouted against the goal of 37.

The queue entries' gates
------------------------

The top 55 µm of the changed region (x = 340 to 422 µm, from y = 787 µm
down) before and after, with the ECO's nets highlighted where they exist
(``make canceller-images``, run 26):

.. image:: r18_queue_before.png

.. image:: r18_queue_after.png

Timing and checks
-----------------

Figures of the 1.5 database of run 26 against the 1.3 database of run 24
(ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.5
   * - Setup at slow, typical, fast (functional)
     - 0.121, 1.777, 2.375
     - 0.121, 1.777, 2.375
   * - Hold at fast, typical, slow (functional)
     - 0.031, 0.088, 0.155
     - 0.031, 0.088, 0.155
   * - Shift setup at slow, capture setup at slow
     - 27.062, 25.814
     - 27.062, 25.814
   * - Paths through the changed cells, setup at slow and hold at fast
     -
     - 1.279, 0.187
   * - Cell area (µm²), workload power (mW)
     - 774,758, 49.28
     - 774,905, 49.27

The 1.3 column is run 24's sign-off run, and the 1.3 database that run 26
rebuilt read the same setup and hold at slow and fast in its ECO report
(``Timing after regport_eco``). The 1.5 column is the sign-off command's
report of run 26, which gave SIGNOFF PASS with 30 checks passing. The project's own checks
on the 1.5 database gave the same clock insertion and skew (2.337 and
0.311 ns at slow), reset slack (recovery 2.966 ns, removal 0.727 ns at slow)
and utilization (55.1% final) as on 1.3, and the audit read 0 in every count.

What failed or went unchecked
-----------------------------

- The tail clear and the present ``ec_enable`` in ``cancel`` survive the
  hand-placed mutants; both are equivalent at the ports for the reasons
  above, and both stay in the design.
- The three old drivers stay without a load, since the ECO removes no cell.
- The back-to-back trials take the cycle at which the core loads ``CONTROL``
  from the register port's RTL, and check it only through ``reg_ack``.
- Each lane count of ``ec_reenable`` on the 1.3 RTL stops at the bench's 25
  errors, at ``k`` = 23.
- The ECO's route has three attempts, each a full edit and route from the
  1.3 database (about 4 minutes each on eight threads).
