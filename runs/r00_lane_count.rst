Canceller lane count
====================

The sizing parameter ``CANCELLER_LANES`` was set from the first synthesis of
the full RTL, with the flow's synthesis settings (ABC area script,
hierarchical, slow-corner library). The counts below are the totals of the
synthesis statistics, ABC buffers included, so they are comparable with each
other but higher than the logic count after buffer removal.

.. list-table::
   :header-rows: 1

   * - Unit
     - One lane
     - Two lanes
   * - Canceller (its own logic, lanes and multipliers)
     - 16,610
     - 30,964
   * - Engine with its multiplier and index
     - 12,479
     - 12,536
   * - Predistorter with its multiplier and index
     - 10,964
     - 10,971
   * - Capture
     - 1,405
     - 1,408
   * - Register port
     - 1,181
     - 1,160
   * - Reset synchronizers
     - 16
     - 16
   * - Total, with the top's tie and buffer cells
     - 42,689
     - 57,089

The one-lane column is the netlist of flow run 6, made a few RTL edits before
the two-lane synthesis (build folder ``build/lanes2``, with
``VERILOG_TOP_PARAMS="CANCELLER_LANES 2"``), so its unit rows differ from the
current RTL by a few hundred cells. After ABC buffer removal the one-lane
netlist has 40,019 logic cells.

Both counts lie above the planned 30,000. One lane is the nearer, so
``CANCELLER_LANES`` stays 1. The second lane costs about 14,400 cells: a lane
of 15 taps with its complex multiplier (about 10,300) and the wider estimate
and update logic in the canceller (about 4,000).
