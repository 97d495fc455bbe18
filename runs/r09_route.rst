Routing, trunk rule and fill
============================

The route stage reads the clock tree database. Signals route on Metal2 to
TopMetal1 with the layer adjustments of the global route record, and the
trunk nets, which drive only clock buffers and gates, on Metal4 and Metal5.
The global router applies the clock layer range to exactly those nets.

Trunk rule in global route
--------------------------

With the double-spacing rule on the 316 trunk nets before global route, the
router ran its 50 extra rounds without clearing overflow, dropped the rule
from one net and began 50 more::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_0_0_u_capture\/gated_clk_regs
   [INFO GRT-0102] Start extra iteration 1/50

On the development database the same setting took 8 minutes of global route
against 1.2 minutes with the clock layer range alone. The rule now goes on
after global route and antenna repair, so the detailed router honours it and
the global router does not see it.

.. list-table::
   :header-rows: 1

   * - Setting
     - Global route time
     - Overflow
   * - Clock layers Metal4 and Metal5, trunk rule
     - over 16 minutes, stopped
     - left after 50 rounds
   * - Clock layers Metal4 and Metal5, no rule
     - 2.8 minutes
     - 0

Metal5 trunk tracks
-------------------

No Metal5 track holds a wire at double spacing here. Every strap's centre
lies on a track, and the first free track above it is 0.34 um from the
strap's edge at the wire's edge. Every other free track is one pitch from a
reserved track, 0.22 um edge to edge. The first free track is 0.64 um from
the nearest reserved track, as asked, but the router cannot be held to one
track in three for some nets only, and a clock range of Metal4 alone is
refused::

   [ERROR ODB-0137] In argument -clock_layers, min routing layer is greater than max routing layer.

The trunks therefore route on Metal4 and Metal5 under the rule.

Fill
----

filler_placement ignores the placement padding. On the development
database it put fill into the free site beside padded cells 4,692 times. The
route stage removes each such filler and rebuilds the rest of its sites from
one-site fillers, which left no padded cell with a neighbour. Decap cells
stay out of the fill.
