Trunk ECO on the release 1.0 database
=====================================

Release 1.0 passed the sign-off command, but the project's audit counted 13
clock trunk segments below Metal4 on 9 nets of its final database. Release
1.1 clears them by an ECO on a copy of that database. The RTL, constraints
and flow scripts of 1.0 are unchanged, so ``make flow-final`` still rebuilds
the 1.0 database, and ``make eco-final`` (eco/trunk_eco.mk) works on a copy
of it in ``build/eco``.

Run 18 developed the ECO on run 17's database, in a clone whose build folder
held that run's results, at commits fcdec05 to 3efe0ec. Commit 8e016b9 then
gave the ECO scripts one shape reader, and their rerouted wiring stayed byte
for byte the same on run 17's database. Run 19 is ``make signoff`` at commit
10b0e2b from an empty build folder, which rebuilt the 1.0 database and then
the ECO in one run. The figures below are run 18's, and run 19 gave the same
(see the last section).

Cause of each segment
---------------------

``eco/scripts/trunk_causes.tcl`` (``make eco-causes``) reads the audit of
three databases of release 1.0: after the trunk pass, after the signal pass
and the final one. Each segment gets the stage after which it first appears.
For the segments of the trunk pass, the script looks for pins of other
trunk nets whose 1.5 µm windows join with the segment's own into one open
stretch of Metal2 and Metal3.

.. include:: r14_trunk_causes.inc

Three causes account for all 13. In the trunk pass of 1.0 every trunk net's
pins opened a window, so the windows of abutting clock buffers (the root
delay chain, and ``clkbuf_5_21_0`` beside ``clkbuf_6_43_0``) joined into
Metal3 corridors up to 19 µm long, and the router took them. Seven segments
appeared in the signal pass, which reroutes trunks among crowded signal
nets, and three in the 1.0 ECO's reroute. No segment is caused by a pin
that cannot climb: every pin of the nine nets reaches Metal4 beside itself in
the ECO below, with the same placement, so no cell had to move.

The ECO
-------

The ECO is metal-only. It reroutes the nine nets that the audit names and
leaves every cell and every other net as released.

1. ``eco/scripts/route_trunks.tcl`` compares the audit's nets with the ECO's
   list and stops if they differ. It reads the released DEF, since the
   database holds the last route's pin access and the router crashed on it
   in 1.0 once routed nets were held. Every other net becomes special
   wiring, shape by shape (50,793 nets, 653,484 shapes), so the router keeps
   clear of it and cannot move it. The nine nets lose their wires, Metal2 and
   Metal3 close outside 1.5 µm windows around their 37 pins only, and
   the nets are routed globally and in detail. The router left 98 markers
   after its first pass and 0 after its fifth.
2. ``eco/scripts/splice_trunks.tcl`` copies the new wiring of the nine nets,
   path by path with their double-spacing rule, into a copy of the released
   database, and writes the DEF and netlist.
3. The flow's extraction runs on it in a session of its own, then
   ``eco/scripts/report_trunks.tcl`` writes the timing reports and fails on an
   antenna violation (there were none), and the flow's GDS step streams it.

The whole ECO takes about three minutes on eight threads.

Before and after
----------------

The audit of the ECO's database counts 0 in every count (``make check-audit``).

.. list-table::
   :header-rows: 1

   * - Net
     - Segments below Metal4, 1.0
     - After the ECO
   * - ``delaynet_1_clk_core``
     - 1
     - 0
   * - ``delaynet_9_clk_core``
     - 1
     - 0
   * - ``clknet_5_21_0_clk_core_regs``
     - 1
     - 0
   * - ``clknet_5_13_0_clk_core_regs``
     - 1
     - 0
   * - ``clknet_6_50_0_clk_core_regs``
     - 2
     - 0
   * - ``clknet_3_3_0_u_capture/gated_clk_regs``
     - 1
     - 0
   * - ``clknet_1_0_1_u_capture/gated_clk_regs``
     - 3
     - 0
   * - ``clknet_4_10_0_clk_core_regs``
     - 1
     - 0
   * - ``clknet_6_46_0_clk_core_regs``
     - 2
     - 0

Wire length by layer, before and after (written by the splice; shape
lengths with their end extensions, so short pin stubs read a little long).
The Metal2 and Metal3 that remain are pin access inside the windows.

.. include:: r14_trunk_wires.inc

The new trunks are longer where the double spacing finds no free Metal5
between the reserved tracks near the pins. The worst is
``delaynet_1_clk_core`` in the root delay chain, which went from a 19.5 µm
Metal3 hop to 48.7 µm of Metal4 and 18.9 µm of Metal5 by a detour south.

.. image:: r14_trunk_before.png
   :alt: delaynet_1_clk_core in release 1.0, a Metal3 hop between the two buffers

.. image:: r14_trunk_after.png
   :alt: delaynet_1_clk_core after the ECO, up to Metal4 at each pin and across on Metal5

The pictures show clock nets on Metal2 to Metal5 around ``delaybuf_1`` and
``delaybuf_2`` of the root delay chain, with ``delaynet_1_clk_core``
highlighted (``make eco-images``).

Clock insertion and skew of ``clk_core`` (``make check-clocks``, register and
SRAM clock pins, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, 1.0 (ns)
     - Insertion, ECO (ns)
     - Skew, 1.0 (ns)
     - Skew, ECO (ns)
   * - slow
     - 2.338
     - 2.337
     - 0.317
     - 0.311
   * - typical
     - 1.476
     - 1.480
     - 0.199
     - 0.203
   * - fast
     - 1.011
     - 1.013
     - 0.162
     - 0.164

``clk_reg`` did not move (0.568, 0.366 and 0.249 ns of insertion).

Worst slack of the functional mode from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (ns)
     - ECO (ns)
   * - Setup, slow
     - +0.130
     - +0.121
   * - Setup, typical
     - +1.78
     - +1.78
   * - Setup, fast
     - +2.37
     - +2.37
   * - Hold, slow
     - +0.157
     - +0.155
   * - Hold, typical
     - +0.090
     - +0.088
   * - Hold, fast
     - +0.031
     - +0.031

The worst setup path (``u_predistorter/tap_select[0]`` to the multiplier)
lost 9 ps. Its clock arrives through one of the rerouted nets. The IR drop
stayed at 0.56% and the power at 49.3 mW.

Frozen figures
--------------

``signoff/mljet_dpd_trunk_eco.toml`` includes the limits unchanged and the
settings that both configurations share (signoff/mljet_dpd.common.toml).
Its ``[frozen]`` table starts from the 1.0 final database as make rebuilds it.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run 18
   * - logic, pins, outline, clock_tree, base_layers
     - unchanged
     - 0 changes each
   * - TopMetal1, TopVia1, TopMetal2, TopVia2
     - unchanged
     - 0 changes each
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 9
     - 9

``signoff run signoff/mljet_dpd_trunk_eco.toml --record`` on run 18's ECO
database gave SIGNOFF PASS (30 checks; rebuilt, levels, faults and record
not applicable), and its figures went into runs/signoff.csv.

What was not done or not checked
--------------------------------

- The ECO holds its own copy of the window closing of the 1.0 trunk pass,
  since the 1.0 flow scripts stay byte for byte as released.
- The sign-off command's routing check holds nets with a non-default rule to
  the LEF's spacing only (its note). The double spacing of the trunks is
  measured by the project's audit alone.
- The layers list of ``[frozen]`` names only the layers above Metal5. Metal1
  to Metal5 and their vias carry the new trunk wiring, and the other nets on
  them are held by ``nets_rerouted``.

Run 19
------

``make signoff`` at commit 10b0e2b, from an empty build folder with an empty
``HOME``, on eight threads, ran for 75 minutes and exited 0. Its release 1.0
DEF is byte for byte run 17's, and its trunk wiring, cause table and wire
table are byte for byte run 18's. The sign-off command gave ``SIGNOFF PASS
mljet_dpd: 30 passed`` and ``SIGNOFF PASS mljet_dpd-trunk_eco: 31 passed``,
with the record within its bounds and the figures above. The project's own
checks passed on the ECO's database (audit 0 in every count, scan shift,
four-state on the final netlist, utilization, clocks, reset trees, floorplan,
cell count by unit), each with its planted faults rejected, and so did the
views, their planted faults and the converter pin table. In the four-state
run ``scan_out`` was unknown in 1160 samples, since chains 0 and 7 end on
data flops without a reset. It is counted and not judged.
