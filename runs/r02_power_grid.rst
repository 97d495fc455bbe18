Power grid channels
===================

The first grid had Metal1 rails, Metal5 straps 2.0 um wide at a pitch of
50.4 um with VDD 8.4 um above the core edge, and TopMetal1 straps at 75.6 um.
The Metal1 rails reach the grid only through via stacks under the TopMetal1
straps, because Metal5 runs parallel to the rails. pdngen stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 162.3200) - (1611.3600, 177.8800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 188.7800) - (1611.3600, 204.3400) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Each channel was a band about 15.6 um tall around one Metal5 strap, across
the whole core. The rails in it had no via stack. Moving the 2.0 um straps to
a pitch of 68.04 um, centred between two rails, left the same bands. With the
Metal5 straps left out, no channel remained, and with the straps only 0.8 um
wide, none remained either. The wide straps left no room for the Metal5 level
of the rail via stacks beside them.

A second set of channels lay in the 20 um gap between the two columns of the
capture array, where rows were left but no TopMetal1 strap passes.

Fix
---

- Metal5 straps are 0.8 um wide and centred four tracks (1.68 um) above a
  rail, between two rails, clear of the rails' via stacks.
- The strap pitch is 18 rows (68.04 um), VDD 16.8 um and VSS 50.82 um above
  the core edge. Every SRAM stands on that pitch, so each one has a VDD strap
  across both its partial VDD! pins and its VDDARRAY! pins in either
  orientation, and three pitches give the shared LUT and capture channels
  85.3 um.
- Rows are cut 20 um to the side of every SRAM, which removes them from the
  gap between the capture columns.
- pdngen runs with ``-skip_trim``, so the Metal5 straps reach the core edges
  and cross every SRAM supply pin.

After the fix::

   Reserved Metal5 tracks: 1132 between 43 straps
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Metal5 strap width and pitch
     - 2.0 um, 50.4 um
     - 0.8 um, 68.04 um
   * - Channels left by pdngen
     - one at every strap, two in the capture array
     - none
   * - Metal5 tracks blocked by a strap
     - 7
     - 3

Open
----

The rails' via stacks have Metal5 pads on the rail's track. With tracks 3, 6,
9 and so on reserved from each strap, every rail has a reserved track one
pitch above or below it. No supply shape lies on a reserved track, but the
nearest pad edge is 0.01 um from a minimum-width wire there, under the 0.21 um
spacing. A wire that the chip routes on such a track would break spacing
beside each TopMetal1 strap. This is not resolved by the grid alone.

Open
----

No supply shape lies on a reserved Metal5 track, but every rail has a
reserved track one pitch away, and the Metal5 pads of the via stacks under
the TopMetal1 straps end 0.01 um from a minimum-width wire on that track,
below the 0.21 um spacing. A chip wire on a reserved track would therefore
break spacing at each TopMetal1 strap crossing. The grid alone does not
solve this. The audit counts shapes on the tracks, which this case does not
place, so it passes while the weakness stands.
