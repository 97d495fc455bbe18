Clock tree
==========

The tree is built on the stitched database by clock_tree_synthesis with
leaf clusters of eight sinks at most and 60 um across, sg13g2_buf_16 at the
root, sg13g2_buf_4 and sg13g2_buf_8 elsewhere and 100 um between buffers.
It is built without a non-default rule, which goes on the trunk nets before
detailed routing. The builder splits clk_core into a macro tree, a register
tree and one tree behind each of the three clock gates::

   Clock net "clk_core"                    Sinks 7     Path depth 3 - 3
   Clock net "clk_core_regs"               Sinks 2783  Path depth 11 - 12
   Clock net "u_engine/gated_clk"          Sinks 1161  Path depth 7 - 8
   Clock net "u_capture/gated_clk_regs"    Sinks 367   Path depth 5 - 6
   Clock net "u_canceller/.../gated_clk"   Sinks 1151  Path depth 7 - 8
   Balancing latency for clock clk_core    inserted 27 delay buffers

After the tree the flow sets the tree flag and reads the functional
constraints again, so the port budgets count from the mean arrival at the
registers. Setup is then repaired at the slow corner and hold at both
corners with a margin of 0.04 ns. Hold repair put 644 delay cells in, most of
them in front of the SRAM data and address pins, whose hold time at the slow
corner reaches 0.97 ns.

Insertion delay and skew
------------------------

The latency report of OpenSTA counts the late arrival with the 5% late
derate and the early one with the early derate. Over all register and SRAM
clock pins of clk_core it reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew with derates (ns)
     - Skew without derates (ns)
   * - slow
     - 2.033 to 2.746
     - 0.714
     - 0.476
   * - fast
     - 0.949 to 1.358
     - 0.409
     - 0.295

Without derates the slow corner spans 2.140 to 2.616 ns. The registers
alone span 2.145 to 2.495 ns, and the SRAM clock pins 2.189 to 2.616 ns, so
the macro tree holds the latest pins. clk_reg, with 85 flops and no buffer
level, spans 0.474 to 0.531 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the tree
     - After the tree and repair
   * - Setup WNS at slow (ns)
     - -1.788
     - 0.002
   * - Setup TNS at slow (ns)
     -
     - 0.000
   * - Hold WNS at slow (ns)
     -
     - 0.171
   * - Hold WNS at fast (ns)
     - -0.232 (ideal clocks)
     - 0.040
   * - Cells
     -
     - 49,860
   * - Standard-cell area (um2)
     -
     - 761,872

The setup figure before the tree is the scan enable tree of the stitch
stage. The stage took 130 s on eight threads.

Open
----

The slow-corner insertion of 2.746 ns with derates is over 2.7 ns, and the
skew over 0.6 ns, while both are within the limits without derates. The plan
asks for 2.3 ns and 0.35 ns at the slow corner. The macro tree should join
the register tree, or each SRAM clock pin should hang one level above a
register leaf, so that the SRAMs are clocked no later than their registers.
