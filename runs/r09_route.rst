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

The trunks therefore carry the rule with the clock range of Metal4 and
Metal5, and the detailed router finds no legal Metal5 track for them. It
left Metal5 empty and ran the horizontal trunk segments on Metal3, against
the guides:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trunk wire (um)
     - Longest segment (um)
   * - Metal2
     - 1,474
     - 34
   * - Metal3
     - 29,298
     - 267
   * - Metal4
     - 24,296
     - 551
   * - Metal5
     - 0
     -

The Metal2 segments are the stubs down to the buffer pins. The Metal3 runs
break the rule that trunks stay on Metal4 and Metal5. Keeping them there
takes either a Metal5 spacing in the rule that a free track can meet, or a
reserved pattern that leaves a track at double spacing, which is a
floorplan decision.

Detailed route
--------------

The router stayed at 47 markers from its sixth round on, at three to four
minutes a round, so the stage stops it after 16 rounds. The antenna check
after routing found 72 nets, and two rounds of repair_antennas with a short
detailed route each cleared them, with 114 diodes and one jumper. One diode
landed beside a padded cell, so the stage legalizes once more and routes the
moved diode's net again. The first full run of the stage stopped at the
placement check for this reason, and the added steps then ran on its saved
detailed-route database::

   Moved off a padded site: ANTENNA_40
   [INFO DRT-0199]   Number of violations = 37.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
     - Where
   * - Metal5 spacing to a reserved track or strap
     - 25
     - 19 over the LUT column, 6 over the capture SRAMs
   * - Metal4 short to an SRAM supply pin
     - 12
     - capture SRAMs, within 17 um of their pin edges

The Metal5 markers are TopVia1 pads of nets that cross an SRAM on
TopMetal1, since Metal1 to Metal4 are closed over the SRAMs. A TopVia1 pad is
0.62 um square. On a free track one pitch from a reserved track its edge is
0.01 um from the reserved wire, and on the first track above a strap 0.13 um
from the strap, both under the 0.21 um spacing. Only a pad midway between
two reserved tracks clears them, which is off the routing grid. The Metal4
shorts are signal wires in the capture SRAMs' pin band that touch their
VDD! and VSS! pins, where the abstract leaves Metal4 open between its
obstructions. Routing signals without TopMetal1, with Metal4 closed over the
SRAMs, overflowed global route by 115, so TopMetal1 stays open to signals and
these markers stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at slow after global route (ns)
     - -0.834
   * - Setup TNS at slow after global route (ns)
     - -70.466
   * - Hold WNS at slow and fast after global route (ns)
     - 0.076, -0.024
   * - Overflow
     - 0
   * - Router markers
     - 37
   * - Antenna violations
     - 0
   * - Wire length (um)
     - 2,353,000
   * - Stage time on eight threads
     - 98 minutes, and 12 for the last legalizing pass

Fill
----

filler_placement ignores the placement padding. On the development
database it put fill into the free site beside padded cells 4,692 times. The
route stage removes each such filler and rebuilds the rest of its sites from
one-site fillers, which left no padded cell with a neighbour. Decap cells
stay out of the fill.
