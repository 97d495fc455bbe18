Extracted timing, ECO and GDS
=============================

The ECO stage reads the routed database and extracts it with the platform's
rules in a separate OpenROAD session, because extraction drops the router's
patches from the database it runs on. Both corners read the same SPEF.

Extracted timing
----------------

Setup read 0.77 ns better than at global route, close to the figure after
the clock tree::

   Timing after extracted: setup at slow WNS -0.068 ns, TNS -0.068 ns; hold WNS 0.140 ns at slow, 0.016 ns at fast
   Violations left after routing: 6

The six were one setup endpoint in the predistorter multiplier
(``qi_low[22]``), two buffers driving 15 and 10 pins against the fanout
limit of 8, and three SRAM inputs over their 0.60 ns slew limit, the worst
LUT1's A_MEN at 0.89 ns. repair_design and repair_timing fixed the first
three with three buffers and one resized cell, and hold repair added four
delay cells. The SRAM inputs stayed, because repair_design does not repair
nets into the SRAMs: at A_MEN a hold delay cell drove a 0.10 pF wire. The
stage now puts a buffer beside each such pin. insert_buffer crashed on this
database, so the stage makes the buffer with odb::

   Buffered u_predistorter/u_lut1/u_macro/A_MEN
   Buffered u_predistorter/u_lut1/u_macro/A_DIN[17]
   Buffered u_predistorter/u_lut0/u_macro/A_DIN[17]
   ECO nets unrouted: 35

The 35 nets on new, moved or resized cells lose their wires, global route
finishes them incrementally and the detailed router runs ten rounds. It
stopped at 39 markers, the 37 of the routed database and two more of the
same kinds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Extracted, before ECO
     - Final, extracted
   * - Setup WNS at slow (ns)
     - -0.834
     - -0.068
     - 0.045
   * - Setup TNS at slow (ns)
     - -70.466
     - -0.068
     - 0.000
   * - Hold WNS at slow (ns)
     - 0.076
     - 0.140
     - 0.162
   * - Hold WNS at fast (ns)
     - -0.024
     - 0.016
     - 0.036
   * - Slew, capacitance and fanout misses
     -
     - 5
     - 0
   * - Antenna violations
     -
     - 0
     - 0
   * - Router markers
     -
     - 37
     - 39

Clock tree in the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion with derates (ns)
     - Skew with derates (ns)
     - Insertion without derates (ns)
     - Skew without derates (ns)
   * - slow
     - 1.845 to 2.515
     - 0.670
     - 1.942 to 2.396
     - 0.454
   * - fast
     - 0.838 to 1.157
     - 0.319
     - 0.882 to 1.102
     - 0.220

Without derates the registers span 1.983 to 2.381 ns at the slow corner and
the SRAM clock pins 1.942 to 2.396 ns.

Final views
-----------

The stage writes the final database, DEF, netlist and SDC, and the GDS is
streamed by KLayout from the DEF's own folder with the standard cells' and
the SRAM's layouts. The stream reported no missing cell and no lost via.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without fill
     - 50,009
   * - Standard-cell area, without fill (um2)
     - 762,761
   * - Antenna diodes
     - 139
   * - Fill cells
     - 95,275
   * - GDS size
     - 61 MB
   * - ECO stage time
     - 20 minutes
   * - GDS stream time
     - 13 s

The scan shift simulation passes on the final netlist, with the tree and
the delay cells in it.

.. image:: layout.png
   :alt: Final layout

Open
----

- 39 router markers, all at the SRAMs: Metal5 spacing at TopVia1 pads
  beside reserved tracks, and Metal4 shorts to the capture SRAMs' supply
  pins. The record on routing gives the cause.
- Trunk nets run horizontally on Metal3, not Metal5.
- Clock skew with derates is over 0.6 ns at the slow corner, and the plan's
  2.3 ns and 0.35 ns are missed.
- Sign-off was not run on the final views.
