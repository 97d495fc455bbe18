Global route of the first floorplan
===================================

The design's RTL with one canceller lane gave 43,766 cells after scan
replacement (ABC buffers removed, tie cells split), 683,261 um2 of standard
cells and 395,908 um2 of SRAM. At 51% of the L-shaped core that sized the die
at 1950.72 x 1500.66 um with the notch from (975.36, 752.22). Placement met
setup at the slow corner, and global route, with the reserved Metal5 tracks
blocked and the layer adjustments of 0.65, 0.5 and 0.15, had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          159095         72691           45.69%             0 /  0 /  0
   Metal3          279136        122790           43.99%             0 /  0 /  0
   Metal4          392578         60518           15.42%             0 /  0 /  0
   Metal5          330520         29128            8.81%             0 /  0 /  0
   TopMetal1        81132            82            0.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2831551 um

The reserved tracks take their share of Metal5: the same placement without
them had 434,408 Metal5 resources before adjustment, against 270,216 with
them, on the development netlist's smaller die.

.. image:: r05_congestion.png
   :alt: Routing congestion after global route

The map shows the SRAMs and the notch as full. The busiest cells lie at the
mouths of the LUT channels and along the capture channel, with no overflow.
No region or soft blockage was needed.

Timing
------

Setup reads 0.76 ns worse at global route than after placement, all of it on
the predistorter multiplier's first stage::

   u_predistorter/valid_pipe[6]$_DFF_PN0_ -> u_predistorter/u_multiplier/qq_high[23]$_DFF_P_   -0.662

The operand is selected by the phase in the same cycle as the partial
products, and the select drives a buffer tree of 1.8 ns before the first
product gate. Registering the selected operand, or decoding the select a cycle
early, would take that out of the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After global route
   * - Setup WNS at slow (ns)
     - 0.099
     - -0.662
   * - Setup TNS at slow (ns)
     - 0.000
     - -47.322
   * - Hold WNS at fast, ideal clocks (ns)
     - -0.266
     - not run
   * - Cells
     - 49,905
     - 49,905
   * - Standard-cell area (um2)
     - 736,732
     - 736,732
   * - Utilization of the L-shaped core
     - 53.3%
     - 53.3%
   * - Overflow
     -
     - 0

Not run: clock tree, hold repair, detailed routing and DRC. Figures rest on
the SRAMs' own slow and fast Liberty views.
