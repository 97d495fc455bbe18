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
   * - 8
     - as run 7
     - detailed route, fill
     - -0.068 extracted (-0.834 after global route)
     - -0.068 (-70.466)
     - 0.016
     - 0
     - 37
     - 761,872
     - `Routing, trunk rule and fill <r09_route.rst>`_
   * - 9
     - as run 7
     - ECO, final views and GDS
     - 0.045 extracted
     - 0.000
     - 0.036
     - 0
     - 39
     - 762,761
     - `Extracted timing, ECO and GDS <r10_final.rst>`_

   * - 10
     - as run 7, RTL of commit 47bde9d, empty build folder
     - route stage, stopped at the placement check
     - -0.722 after global route
     - -38.193
     -
     - 0
     - not run
     -
     - antenna diode beside a padded cell, see `Grid, Metal5 tracks and
       clock trunks <r11_grid_tracks_trunks.rst>`_
   * - 11
     - capture phase check (commit 23d5a87), new grid, midway tracks
     - clock tree, stopped
     - -0.099
     - -0.447
     - 0.031
     -
     - not run
     -
     - `Grid, Metal5 tracks and clock trunks <r11_grid_tracks_trunks.rst>`_
   * - 12
     - as run 11, clock nets split by copying their drivers
     - detailed route, ECO, GDS, first full sign-off run
     - -0.162 extracted at sign-off's slow corner (-0.723 after global route)
     - -2.249
     - -0.004
     - 0
     - 4
     - 763,440
     - `Grid, Metal5 tracks and clock trunks <r11_grid_tracks_trunks.rst>`_,
       `Sign-off runs <r12_signoff.rst>`_
   * - 13
     - as run 12, observation pins moved in the floorplan
     - clock tree, stopped
     - -1.069
     - -7.543
     - 0.027
     -
     - not run
     -
     - `Grid, Metal5 tracks and clock trunks <r11_grid_tracks_trunks.rst>`_
   * - 14
     - as run 12
     - ECO in two rounds on run 12's routed database, GDS, second full sign-off run
     - -0.140 at sign-off's slow corner
     - -0.140
     - 0.025
     - 0
     - 0 router markers
     - 763,793
     - `Sign-off runs <r12_signoff.rst>`_
   * - 15
     - as run 12
     - ECO on run 12's routed database with the clock gate enables buffered,
       GDS with NWell and pSD bridges, third and fourth full sign-off runs
     - 0.088 at sign-off's slow corner
     - 0.000
     - 0.025
     - 0
     - 0 router markers, 0 DRC markers
     - 763,839
     - `Sign-off runs <r12_signoff.rst>`_

   * - 16
     - design as run 15; pins clear of the stripes and in bit order,
       transition limits, calibrated wire model, trunks routed first
     - ECO first round (the second stopped, RSZ-0074), sign-off without the
       transition fix
     - 0.092 extracted before the ECO (-0.395 after global route), 0.124
       after the first ECO round
     - 0.000
     - 0.012
     - 0
     - 0 router markers
     - 774,440
     - `Closure from one clean rebuild <r13_closure.rst>`_
   * - 17
     - as run 16, ECO upsizes the drivers of slow edges (commit 4adf432)
     - ``make signoff`` from an empty build folder: GDS, own checks, views,
       sign-off
     - 0.130 at sign-off's slow corner (0.092 extracted before the ECO,
       -0.395 after global route)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers
     - 774,600
     - `Closure from one clean rebuild <r13_closure.rst>`_
   * - 18
     - run 17's database, trunk ECO (commits fcdec05 to 3efe0ec)
     - ``make eco-final`` on a copy of run 17's final database, own checks,
       sign-off of the ECO configuration
     - 0.121 at sign-off's slow corner
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,600
     - `Trunk ECO on the release 1.0 database <r14_trunk_eco.rst>`_
   * - 19
     - as runs 17 and 18 (commit 10b0e2b)
     - ``make signoff`` from an empty build folder: 1.0 database, trunk ECO,
       own checks, views, sign-off of both configurations
     - 0.121 at sign-off's slow corner (0.130 on the 1.0 database)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,600
     - `Trunk ECO on the release 1.0 database <r14_trunk_eco.rst>`_
   * - 20
     - run 19's databases, register port ECO (commits 7173447 to c0e1e38)
     - ``make regport-final`` on a copy of run 19's 1.1 database, own checks,
       views, sign-off of the 1.2 configuration; the first form of the fix
       was dropped after review, and two routes of the final form left
       markers before the third attempt routed clean
     - 0.121 at sign-off's slow corner
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,750
     - `Register port ECO on the release 1.1 database <r15_regport_eco.rst>`_
   * - 21
     - 1.0 and 1.1 as run 19, 1.2 as run 20 (commit c0e1e38)
     - ``make signoff`` from an empty build folder: 1.0 database, trunk ECO,
       register port ECO, own checks, views, sign-off of the three
       configurations
     - 0.121 at sign-off's slow corner (0.130 on the 1.0 database)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,751
     - `Register port ECO on the release 1.1 database <r15_regport_eco.rst>`_
   * - 22
     - run 21's databases, test-mode ECO (commits 45de8e0 to bd4d017)
     - ``make dft-final`` on a copy of run 21's 1.2 database, own checks,
       views, sign-off of the 1.3 configuration and its release run; the
       first tail of chain 5 was changed after the four-state run, and the
       route took six attempts, adding nine held neighbour nets
     - 0.121 at sign-off's slow corner (capture +25.814)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,758
     - `Test-mode ECO on the release 1.2 database <r16_dft_eco.rst>`_
   * - 23
     - 1.0 to 1.2 as run 21, 1.3 as run 22 (commit bd4d017)
     - ``make signoff`` from an empty build folder: 1.0 database, trunk ECO,
       register port ECO, test-mode ECO, own checks, views, sign-off of the
       four configurations; the 1.1 configuration failed the RTL check
     - 0.121 at sign-off's slow corner (0.130 on the 1.0 database)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,758
     - `Test-mode ECO on the release 1.2 database <r16_dft_eco.rst>`_

   * - 24
     - as run 23 (commit c152f12)
     - ``make signoff`` from an empty build folder: 1.0 database, trunk ECO,
       register port ECO, test-mode ECO, own checks, views, sign-off of the
       four configurations in two waves of two; every configuration passed
       and the target exited 0
     - 0.121 at sign-off's slow corner (0.130 on the 1.0 database)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,758
     - `Test-mode ECO on the release 1.2 database <r16_dft_eco.rst>`_

   * - 25
     - 1.0 to 1.3 rebuilt at commit 9aa9e0d (the design of run 24); 1.4 power-recovery ECO
       (development)
     - ``make dft-final`` from an empty build folder, the sign-off command's
       power run on 1.3, the choice and refinement of the change list, the
       three attempts, and the ECO stage of 1.4: the route of the
       changed nets was stopped in its second attempt (50 router markers,
       in the fifth of 16 iterations); 1.4 is not extracted or signed off
     - 0.121 on 1.3 (flow STA); 1.4 before routing
       +0.119 (placement estimates on the changed nets)
     - 0.000
     - 0.031
     - 0
     - 1.4 not routed
     - 774,758 (1.3)
     - `Power-recovery ECO on the release 1.3 database <r17_power_eco.rst>`_

   * - 26
     - 1.0 to 1.3 rebuilt at commit d99f60f; 1.5 canceller enable ECO
       (development, final at commit 054e6a8)
     - ``make dft-final`` from an empty build folder (55 minutes), the 1.5
       ECO in four versions (placement beside the flags, buffers for far
       gates, a Metal2 and Metal3 route, the trunk keep-out), the sign-off
       command on the 1.5 configuration (SIGNOFF PASS, 30 checks), own
       checks and views on 1.5
     - 0.121 at sign-off's slow corner (-0.665 with the first edit)
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0 (8 with the first route)
     - 774,905
     - `Canceller enable ECO on the release 1.3 database <r18_canceller_eco.rst>`_

   * - 27
     - as run 26 (commit aa97803)
     - ``make signoff`` from an empty build folder: 1.0 database, the trunk,
       register port, test-mode and canceller ECOs, own checks, views,
       sign-off of the five configurations in two waves; every configuration
       passed and the target exited 0 after 161 minutes
     - 0.121 at sign-off's slow corner
     - 0.000
     - 0.031
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - 774,905
     - `Canceller enable ECO on the release 1.3 database <r18_canceller_eco.rst>`_

   * - 28
     - as run 27 (commit daa9549)
     - ``make flow-final`` from an empty build folder, then
       ``make check-clock-slew`` on the 1.0 database: seven clock network
       pins over 0.22 ns at slow in each mode, one at typical
     - 0.130 (flow STA)
     - 0.000
     - 0.031
     - 0
     - 0 router markers
     - 774,602
     - `SRAM clocks on the register tree <r19_sram_clocks.rst>`_

   * - 29
     - as run 28, SRAMs hung on the register tree (development)
     - clock tree stage to the first ECO round on six threads, in a scratch
       folder on run 28's stitched database; the round stopped (RSZ-0074)
     - 0.141 extracted before the ECO
     - 0.000
     - -0.098 before the ECO
     - 0
     - 0 router markers
     -
     - `SRAM clocks on the register tree <r19_sram_clocks.rst>`_

   * - 30
     - as run 28, SRAMs hung on the register tree (scripts of commit
       afaa550)
     - ``make flow-final`` to ``make canceller-final`` on eight threads in
       run 28's build folder, sign-off of the five configurations with
       ``--record``, own checks and views on 1.5
     - 0.151 on 1.0 at sign-off's slow corner, 0.165 on 1.3 and 1.5
     - 0.000
     - 0.030
     - 0
     - 0 router markers, 0 DRC markers, audit 0
     - about 768,290 (1.5)
     - `SRAM clocks on the register tree <r19_sram_clocks.rst>`_

Runtimes of run 24 on eight threads, in one ``make signoff`` of 165
minutes: the flow to the 1.0 GDS 58 minutes, the trunk ECO 2, the register
port ECO 7 and the test-mode ECO 17 (again six edit and route attempts), then
the own checks, views and reports beside the sign-off command, whose first
wave (the 1.3 and 1.1 configurations) took 37 minutes and second (1.2 and
1.0) 43. Its four DEFs and its layout picture are byte for byte run 23's,
and the figures of the command's four reports equal run 23's but for the
bench's simulation time. The release run of the 1.3 configuration on its
database passed (31 checks).

Runtimes of run 23 on eight threads, in one ``make signoff`` of 145
minutes: the flow to the 1.0 GDS and the first two ECOs as in run 21, the
test-mode ECO about 15 minutes (six edit and route attempts of 1 to 2.5
minutes each, three of them with extraction and the rule check, then the
test-mode reports and GDS), then the own checks, views and reports beside
the sign-off command on the four configurations, about 47 minutes. Its 1.0,
1.1 and 1.2 DEFs are byte for byte run 21's, and its 1.3 DEF is run 22's.

Runtimes of run 21 on eight threads, in one ``make signoff`` of 102
minutes: the flow to the 1.0 GDS as in run 19 (detailed route 21 minutes, the 1.0 ECO
14 and 8), the trunk ECO about 3 minutes, the register port ECO about 9
minutes (synthesis of the patched copy, the derived change, three edit and
route attempts of 1.5 to 2.5 minutes each, splice, extraction, report and
GDS), then the own checks, views and reports beside the sign-off command on
the three configurations, about 32 minutes. Its 1.0 and 1.1 DEFs are byte for
byte run 19's, and its 1.2 DEF and derived change are run 20's. Two earlier
starts were stopped: at commit 5d619b5 after placement, to reword a comment of
the patch, and at c7d5cbb during synthesis, because the new configuration had
no row in the sign-off record yet.

Runtimes of run 19 on eight threads, in one ``make signoff`` of 75 minutes:
the flow to the 1.0 GDS as in run 17 (detailed route 17 minutes, the 1.0 ECO
12 and 7), the trunk ECO about 3 minutes with its extraction, reports and GDS,
then the own checks, views and reports beside the sign-off command on both
configurations. Its 1.0 DEF is byte for byte run 17's, and its ECO wiring
run 18's. A first start at commit 4cc7353 was stopped during placement to take
the four-state check on the final netlist into the run.

Runtimes of run 17 on eight threads, in one ``make signoff`` of 68 minutes:
synthesis, scan and floorplan about 2 minutes, placement 3.9 minutes, scan
stitching 1 minute, clock tree 1.3 minutes, global route 1.6 minutes, the
trunk pass 1.5 minutes, detailed route with antenna repair 17 minutes, the
ECO 12 minutes for its first round and 7 for its second, then the own
checks, views and reports beside the sign-off command (21 minutes for its DRC).

Runtimes of runs 12, 14 and 15 on eight threads: scan replacement and floorplan
7 seconds, scan stitching half a minute, clock tree and repair 1.5 minutes,
routing 22 minutes, and the ECO stage 11 minutes for its first round and 7
for its second (run 15 needed one round of 13 minutes). Their placement (3 minutes) was made on four threads by a
global-route trial with the same inputs, and the stages that followed reused
it, because a stage is redone only when its inputs' content changes. A
rebuild on eight threads from an empty folder can place differently. In runs 10 to
14 the setup figures at sign-off's slow corner carry its capacitance factor
of 1.12 where so marked, and the cell areas of runs 12 and 14 are the
sign-off figures.

Runtimes of run 6 on four threads: synthesis about 2 minutes, scan
replacement and floorplan 11 seconds, placement 4.6 minutes, global route
1.1 minutes, and 8.5 minutes from RTL to global route.

Runtimes of runs 7 to 9 on eight threads: placement 6.6 minutes, scan
stitching 1 minute, clock tree and repair 2.2 minutes, routing 98 minutes
with three detailed routes and 12 more for the last legalizing pass, ECO
with two extractions and a detailed route 20 minutes, and the GDS stream
13 seconds. After the clock tree, hold is read at the slow and fast corners
with propagated clocks, and from run 8 on the figures in the table are from
extracted parasitics where so marked. The cell area of run 8 is taken from
run 7, and routing added 139 antenna diodes to it.

``layout.png`` is drawn by the canceller enable ECO's report stage
(flow/scripts/layout_image.tcl) from the 1.5 database of run 30.
``signoff.csv`` holds the figures of each configuration, written by
``signoff run ... --record`` in run 30 on that run's five databases.
The sign-off command compares every later full run with them.

The lane count was decided by two syntheses before run 6, recorded in
`Canceller lane count <r00_lane_count.rst>`_. The first detailed route of
run 8 ended after 16 rounds and 54 minutes on eight threads with 29 router
markers, 2,358,441 um of wire (none on TopMetal2) and 337,762 vias. Two
rounds of antenna repair followed, and the stage then stopped at the
placement check on one antenna diode beside a padded cell. The steps added
for that ran on the stage's saved detailed-route database, as the record on
routing describes.
