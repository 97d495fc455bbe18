Register port ECO on the release 1.1 database
=============================================

Release 1.1 passed the sign-off command, but one functional miss stayed open:
with ``clk_core`` at the ``clk_reg`` period of 20 ns and the edges together,
which the interface allows, a ``rst_reg_n`` pulse during a register transfer
made the port return a stale word (``make bench-aligned-clocks``, 2 errors).
Release 1.2 fixes it by a functional ECO on a copy of the 1.1 database. The
RTL, constraints and flow scripts of 1.0 are unchanged, so ``make flow-final``
rebuilds 1.0 and ``make eco-final`` rebuilds 1.1. The RTL change is
``eco/regport/regport.patch``, which ``make regport-rtl`` applies to a copy in
``build/regport/rtl``, and ``make regport-final`` (eco/regport_eco.mk) builds
the 1.2 database in ``build/regport``.

Run 21 is ``make signoff`` at commit c0e1e38 from an empty build folder,
which built 1.0, 1.1 and 1.2 in one run. The ECO was developed in a clone
whose build folder held run 19's 1.0 and 1.1 databases (the development run
below, run 20); run 21 gave the same change, placement and routing.

The window
----------

The traced case is the 16th ``rst_reg_n`` pulse of the aligned sweep on the
frozen RTL (seed 1): a write of ``0x803`` waits in the core for its memory
slot, and the first request after the reset is a read of LUT2 word
``0x6C6``. Both clocks run at 20 ns with coincident edges, so every row is an
edge of both domains (times in ns of the bench run).

.. list-table::
   :header-rows: 1

   * - Edge
     - ``clk_reg`` side
     - Core side
   * - 589234.1
     - The internal reset asserts and clears the request flag and both
       ``clk_reg`` synchronizers
     - The request synchronizer samples the flag high in the same instant;
       the write still waits for ``mem_ack``
   * - 589254.1
     - The reset releases
     - The synchronizer still shows the request; ``mem_ack`` arrives
   * - 589274.1
     - The new request enters its synchronizer
     - The core takes ``mem_ack`` as not withdrawn and raises its
       acknowledge
   * - 589294.1
     - The request reaches ``request_sync``; the stale acknowledge lands in
       the first stage of ``u_ack_sync``, so ``ack_sync`` is still low and the
       port accepts the read
     - The core sees the request low and drops the acknowledge
   * - 589314.1
     - The stale acknowledge reaches ``ack_sync`` and completes the read
     -
   * - 589334.1
     - ``reg_ack`` rises with the write's answer (``0x00000000``, the word
       holds ``0x03b00248``)
     -

So the acknowledge of the withdrawn write, raised one edge after the reset
released because the core's synchronizer showed the request two edges late,
passes the port's guard on ``ack_sync`` by one stage. With the ``clk_core``
edges 1 ps later the core samples the flag after the reset has cleared it and
drops the access, which is why the offset sweep passes.

Reach at the functional clocks. The bench's synchronizer delay probe
(``tb/sync_delay_probe.sv``) makes each capture of a change one cycle late at
random. On the frozen RTL the reset sweep with it passes at 7.29 ns against
20 ns with seeds 1 to 12 and with every capture delayed, also for accesses
that wait for a memory slot, and fails at aligned clocks with seeds 1 to 4 (2
to 5 errors, some after control writes, which the sweep without delays does
not show). Read from the RTL: the reset clears the request flag at a
``clk_reg`` edge A, the core's synchronizer shows it low at the latest three
``clk_core`` edges later (21.9 ns with one late capture), and from the next
edge the core holds the access as withdrawn however late ``mem_ack`` comes.
An acknowledge raised before that falls by A + 29.2 ns, while ``u_ack_sync``
is held in reset past A + 20 ns and first samples at A + 40 ns. So the
functional clocking is not reached, with about 11 ns to spare. That is a
reading of the RTL and the runs, not a proof.

The fix
-------

The acknowledge leaves the core through an enable. The internal ``clk_reg``
reset clears two new ``clk_core`` flops at once: ``withdrawal_seen``, which
sets at the first edge at which the core's synchronized request is low, and
``ack_enable``, which follows it one cycle later. At the edge that sets
``withdrawal_seen`` any acknowledge of the withdrawn access falls, and after
it none can rise, so the enable rises only while the acknowledge is low. The
clear reaches only these two flops, which feed each other and the
acknowledge's synchronizer, itself held clear by the same reset.

A first form of the fix cleared the core's request synchronizer with the
``clk_reg`` reset. The review found that its fall then reached 49 core flops
as an asynchronous event, which could split their sampling (a mixed address,
or the core idle with its acknowledge stuck high), and that form was dropped
(design review DR-21). On the development database of that first form, the
sign-off command's routing check found a Metal2 spacing that the router had
not reported. The ECO's report stage now checks the rules around the change
itself, and it fails on that database (FLW-0100), which is its bad input.

Netlist change
--------------

``eco/scripts/regport_derive.py`` flattens both syntheses and simulates them
together on 512 random words, with inputs, register outputs and SRAM outputs
taking the same values by name. Synthesis restructured the register port's
core module anew, with 58 cells more than the change needs and equal in
function, so the comparison is by function and not by structure.

::

    Frozen netlist: 42922 cells, 16386 points; patched: 42985 cells, 16392 points; 512 random patterns
    Points: 6 new, 1 changed, 0 removed, 16385 unchanged
    New registers: 2
      u_regport/u_core/ack_enable$_DFF_PN0_ (sg13g2_dfrbpq_1): D <- withdrawal_seen, CLK clk_core, RESET_B reg_rst_n
      u_regport/u_core/withdrawal_seen$_DFFE_PN0N_ (sg13g2_dfrbpq_1): D <- _1167_, CLK clk_core, RESET_B reg_rst_n
    New cells: 3
      u_regport/u_core/_0690_ (sg13g2_nand2_1): A <- ack_flag register, B <- ack_enable register
      u_regport/u_core/_0691_ (sg13g2_inv_1): A <- _0690_
      u_regport/u_core/_1167_ (sg13g2_nand2b_1): A_N <- withdrawal_seen register, B <- u_request_sync/q register
    Rewired pins: 1
      u_regport/u_ack_sync/stage1$_DFF_PN0_/D <- _0691_

(``build/regport/reports/regport_change.txt`` of run 21, shortened; every
register and SRAM input and every output other than these seven points has
the same value on all 512 words.)

``eco/scripts/regport_edit.tcl`` applies exactly that on a copy of the 1.1
database:

::

    Target: (852.56, 33.39) um, the centre of 3 cells that the change reads or drives
    Clock leaf clknet_leaf_258_clk_core_regs (6 sinks), its buffer 11.63 um from the target
    Tree net u_regport/net19718 from u_reg_reset/_7_ Y, a sink 144.65 um from the target
    Rewired u_regport/u_ack_sync/stage1$_DFF_PN0_/D, which read u_regport/core_ack
    Tree net net22520 from port scan_en, a sink 11.27 um from the target
    Scan: new registers go in front of u_regport/u_core/mem_addr\[10\]$_DFFE_PN0P_, after the driver of u_regport/core_ack
    Chain 0: 736 flops (was 734)
    Placed u_regport/u_core/ack_enable$_DFF_PN0_ (sg13g2_sdfrbpq_1) at (856.80, 11.34) um, R0
    Placed u_regport/u_core/withdrawal_seen$_DFFE_PN0N_ (sg13g2_sdfrbpq_1) at (866.40, 15.12) um, MX
    Placed u_regport/u_core/regport_eco_1167_ (sg13g2_nand2b_1) at (840.00, 37.80) um, MX
    Placed u_regport/u_core/regport_eco_0691_ (sg13g2_inv_1) at (851.04, 34.02) um, R0
    Placed u_regport/u_core/regport_eco_0690_ (sg13g2_nand2_1) at (850.56, 49.14) um, R0
    Fill removed: 14, fill added: 14

The nets routed, with their wire by layer (``regport_splice``):

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Metal2 (µm)
     - Metal3 (µm)
     - Metal4 (µm)
   * - ``clknet_leaf_258_clk_core_regs``
     - clock leaf, two new sinks (6 to 8)
     - 32.4
     - 48.6
     - 12.0
   * - ``net22520``
     - scan enable, two new pins
     - 199.7
     - 269.2
     -
   * - ``u_regport/core_ack``
     - ``ack_flag``, gives up the synchronizer input, drives the gate and the
       first new scan flop
     - 43.3
     - 22.2
     -
   * - ``u_regport/net19718``
     - ``clk_reg`` reset tree, two new clears
     - 47.4
     - 187.6
     -
   * - ``u_regport/regport_eco_core_ack``
     - new, gated acknowledge to ``u_ack_sync``
     - 1.5
     - 53.1
     -
   * - ``u_regport/u_core/ack_enable``
     - new
     - 40.1
     - 22.7
     -
   * - ``u_regport/u_core/regport_eco_0097_``
     - new, ``withdrawal_seen`` input
     - 24.1
     - 27.3
     -
   * - ``u_regport/u_core/regport_eco_0226_``
     - new, between the two gates
     - 14.9
     -
     -
   * - ``u_regport/u_core/request_sync``
     - one new load
     - 25.3
     - 62.8
     -
   * - ``u_regport/u_core/withdrawal_seen``
     - new
     - 42.5
     - 42.5
     -

No placed cell moves. A new cell goes where only fill lies, away from the
site beside a padded cell and from Metal1 and Metal2 wiring of other nets,
and the fill it covers is rebuilt around it. The route stage reads the edited
DEF, holds every other net as special wiring and routes the touched nets on
Metal2 to Metal5. In run 20 and again in run 21 the first route left a
Metal2 spacing marker between the rerouted scan net ``mem_addr[11]`` (the
first stitching position, in front of ``ack_flag``) and the held
``u_regport/hold_addr[11]``, and the second a marker on
``u_regport/u_core/state[1]``, the scan net of the second position (in front of
``state[2]``). The stage then stitched the flops in front of
``mem_addr[10]``, and the third route had no marker. The report stage's rule check around the
change found none either.

Timing
------

The report stage times the paths into every pin that the touched nets reach,
at both corners, and found no repair needed, so no buffer was added:

::

    Touched endpoints, max at slow: 16 paths, worst slack 3.459217 ns
    Touched endpoints, min at slow: 13 paths, worst slack 0.544489 ns
    Touched endpoints, max at fast: 16 paths, worst slack 4.465211 ns
    Touched endpoints, min at fast: 13 paths, worst slack 0.187590 ns

Worst slack of the sign-off command by check, mode and corner, release 1.1
(run 19) against 1.2 (run 21):

.. include:: r15_regport_slack.inc

Clock tree
----------

The two flops are the only new clock sinks. They join the ``clk_core`` leaf
``clknet_leaf_258_clk_core_regs`` beside them, which had 6 sinks and now has
8, the kit's fanout limit, and no clock buffer changes. ``clk_reg`` keeps its 85 sinks.

``make check-clocks`` on the 1.1 database of run 19 and the 1.2 database of
run 21 (late arrival at the register and SRAM clock pins, extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, 1.1 / 1.2 (ns)
     - ``clk_core`` skew, 1.1 / 1.2 (ns)
     - ``clk_reg`` insertion, 1.1 / 1.2 (ns)
     - ``clk_reg`` skew, 1.1 / 1.2 (ns)
   * - slow
     - 2.337 / 2.337
     - 0.311 / 0.311
     - 0.568 / 0.569
     - 0.014 / 0.015
   * - typical
     - 1.480 / 1.480
     - 0.203 / 0.203
     - 0.366 / 0.366
     - 0.013 / 0.014
   * - fast
     - 1.013 / 1.013
     - 0.164 / 0.164
     - 0.249 / 0.249
     - 0.016 / 0.016

``clk_core`` drives 5,143 pins in 1.2 (5,141 in 1.1). The sign-off command's
clock check counts 5,228 clock pins in both modes, and the port skew of
``clk_core`` at the slow corner is 0.189 ns around a mean arrival of 2.131 ns,
as in 1.1.

At the ports, ``eco/scripts/regport_port_compare.py`` compares every timed
path that starts or ends at a port in the sign-off runs of 1.1 and 1.2 of
run 21 (9,929 paths). The largest change is on the ``clk_reg`` reset tree,
which took the two new clears: the recovery slack from ``rst_reg_n`` to the
read data flops in shift mode fell by up to 0.225 ns at the slow corner,
against 37.5 ns of slack that remains. The worst port path slack of 1.2 is
0.058 ns, as in 1.1.

Region
------

.. image:: r15_regport_before.png
   :alt: the region beside the core's request synchronizer in release 1.1

.. image:: r15_regport_after.png
   :alt: the same region in release 1.2, with the new cells and nets highlighted

The pictures (``make regport-images``) frame the new cells with a margin of
12 µm, with the touched nets and the new cells highlighted.

Tests
-----

All in run 21, on the patched RTL and on the 1.2 netlist (``final.v``), in
``build/own_checks.log``:

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - 1.2 netlist
     - Frozen RTL
   * - ``reset_reg`` at aligned clocks
     - pass
     - pass
     - fail (the known miss)
   * - the same, ``clk_core`` edges 1 ps later
     - pass
     - pass
     - pass
   * - synchronizer delays at 7.29 ns against 20 ns (seed 1, 2,123 of 4,395
       request captures delayed)
     - pass
     - pass
     - pass
   * - synchronizer delays at aligned clocks (seed 1)
     - pass
     - pass
     - fail
   * - the same with the fast requester
     - pass
     - pass
     -

The sign-off command ran the twelve bench runs of the 1.2 design
description, among them the aligned and the offset sweep, on the patched RTL
and, in gate-level simulation, on the synthesis and the 1.2 netlist. The six
hand-placed mutants of the fix were each caught (``make regport-mutants``),
the last two only by the aligned runs with synchronizer delays, and the guard
on ``ack_sync`` only with the fast requester. The same check on the frozen
RTL without a mutant fails, as it must (``make regport-mutants-bad``). The
derivation was run once by hand with the two flattened netlists of run 21
swapped, so that the change would remove the two registers, and it stopped
with FAIL on the six points that the patched netlist lacks.

What failed or went unchecked
-----------------------------

- The synchronizer delay probe reaches inside the block, which the sign-off
  bench may not, so the delay runs and the mutants that only they catch run
  outside the sign-off command. The netlist runs ignore cell delays.
- The argument that the enable closes the window at every ratio and phase
  rests on the reasoning above, two reviews with models of their own and
  these runs. No formal proof was made.
- The route stage holds every other net as special wiring. On the
  development database of the first form, the router reported no marker while
  the sign-off command's routing check found a Metal2 spacing to such a net.
  The report stage now checks the rules around the change on the final
  database, and it fails on that database. The stage also retries with another scan position or tree net when
  its route leaves a marker, and took three attempts.
- The ``clk_reg`` reset tree net that takes the two new clears is 145 µm from
  the flops, the nearest with two free fanout slots. Its extra load costs up to
  0.225 ns of recovery slack on the port's read data flops in shift at the
  slow corner (``eco/scripts/regport_port_compare.py``), with slack to spare.
- The ECO's route and report stages repeat the trunk ECO's net holding and
  report blocks, kept apart so that the inputs of the 1.1 stage stay as
  released.
