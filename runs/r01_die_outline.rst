Die outline
===========

The outline is an L, so the first question was whether the die itself can be
a polygon. OpenROAD accepts one. A six-vertex die and core on a three-cell
netlist gave these lines, and the DEF carried a six-point ``DIEAREA``::

   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO IFP-1002] Added 47 polygon-aware rows for site CoreSite.

The pin placer put pins on the inner edge of the cut-away quarter, and the
power grid generator stopped the TopMetal1 straps at that edge. Global
placement and legalization kept the cells inside the L.

What could not be shown at this stage is the rest of the path: detailed
routing, the GDS stream, the abstract for the chip and the sign-off checks of
placement, routing and drop all read the die of a routed block. None of them
was run on a polygon die.

Decision
--------

The die is the bounding box. The core is the L-shaped polygon, so the notch
has no rows. A hard placement blockage and an obstruction on every routing and
cut layer keep the notch clear, and the DAC and observation pins stand on the
notch's inner edges, just inside the L. The floorplan check fails when a
routing layer in the notch is left open or a cell lies in it.

.. list-table::
   :header-rows: 1

   * - Item
     - Polygon die
     - Bounding-box die with a polygon core
   * - Rows only in the L
     - yes
     - yes
   * - Pins on the notch edges
     - yes
     - yes
   * - Shown through GDS and sign-off
     - no
     - the stock path
