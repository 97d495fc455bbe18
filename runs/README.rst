Runs
====

This table lists the runs of the physical flow that decided something. Setup
is read at the slow corner (1.08 V, 125 C) with 0.22 ns of uncertainty and
5% derate, and hold at the fast corner, both with ideal clocks until the
clock tree exists. Cell area is the standard-cell area after the last stage
reached, without the SRAMs. A run record gives the tool's lines, the cause and
the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - three cells
     - floorplan, placement
     -
     -
     -
     -
     - not run
     -
     - `Die outline <r01_die_outline.rst>`_
   * - 2
     - development, 27,000 cells
     - floorplan, failed in pdngen
     -
     -
     -
     -
     - not run
     -
     - `Power grid channels <r02_power_grid.rst>`_
   * - 3
     - development, 27,000 cells
     - placement, failed on unconstrained endpoints
     - -1.177
     - -17.707
     - -0.221
     -
     - not run
     - 400,681
     - `Placement constraints and runtime <r03_placement_constraints.rst>`_
   * - 4
     - design RTL, one lane
     - global route
     - 0.072 (-0.686 after global route)
     - 0.000 (-37.203)
     - -0.264
     - 0
     - not run
     - 706,778
     - `Tie nets <r04_tie_nets.rst>`_
   * - 5
     - design RTL, one lane, tie cells split
     - global route
     - 0.099 (-0.662 after global route)
     - 0.000 (-47.322)
     - -0.266
     - 0
     - not run
     - 736,732
     - `Global route of the first floorplan <r05_global_route.rst>`_
   * - 6
     - design RTL, one lane, register port changed
     - global route
     - 0.017 (-0.774 after global route)
     - 0.000 (-36.512)
     - -0.262
     - 0
     - not run
     - 731,777
     - `Tie nets <r04_tie_nets.rst>`_
   * - 7
     - design RTL, one lane, eight scan chains
     - clock tree
     - 0.002
     - 0.000
     - 0.040
     -
     - not run
     - 761,872
     - `Scan chains and shared tie cells <r07_scan_chains.rst>`_,
       `Clock tree <r08_clock_tree.rst>`_

Runtimes of run 6 on four threads: synthesis about 2 minutes, scan
replacement and floorplan 11 seconds, placement 4.6 minutes, global route
1.1 minutes, and 8.5 minutes from RTL to global route.

The lane count was decided by two syntheses before run 6, recorded in
`Canceller lane count <r00_lane_count.rst>`_. Run 8, the detailed route of
run 7's clock tree database, was still running when this table was last
written, and `Routing, trunk rule and fill <r09_route.rst>`_ gives what it
had decided by then. Its detailed route ended after 16 iterations and 54
minutes on eight threads with 29 router violations, 2,358,441 um of wire
(none on TopMetal2) and 337,762 vias, and the first antenna check found 72
violating nets, which the stage then went on to repair::

   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0198] Complete detail routing.
   Total wire length on LAYER TopMetal2 = 0 um.
   Antenna round 1: 72 violating nets

The run was stopped there, so no routed database was saved.
