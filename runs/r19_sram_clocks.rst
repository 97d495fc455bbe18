SRAM clocks on the register tree
================================

Every mode's SDC holds clock paths to a transition of 0.22 ns
(``set_max_transition -clock_path``). The sign-off command's slew check did
not report the SRAM clock pins, and its clock figures read the registers'
clock pins, so seven clock network pins over that limit at the slow corner
went unseen in releases 1.0 to 1.5. The project's own check
``make check-clock-slew`` (``scripts/clock_slew.tcl``) now walks the clock
network of a database from the clock ports through buffers, inverters and
clock gates, and holds every pin of those nets to the mode's limit, in the
functional, scan shift and scan capture modes at the slow, typical and fast
corners, one OpenROAD session each, on the database's extracted parasitics.

Runs
----

* Run 28: ``make flow-final`` from an empty build folder at commit daa9549
  (the release 1.5 scripts) on eight threads, then the new check on its 1.0
  database.
* Run 29: the clock tree stage with the SRAMs taken off the builder, on a
  copy of run 28's stitched database in a scratch folder on six threads,
  routed and repaired there (development; its first ECO round stopped, see
  below).
* Run 30: the flow and the four ECOs with make on eight threads, with the
  scripts of commit ed48942, in the build folder of run 28 (stages whose
  inputs did not change were kept), then the sign-off command on the five
  configurations with ``--record``, the own checks and the views on the 1.5
  database.

The miss
--------

Run 28's 1.0 database, ``make check-clock-slew`` (the same figures in all
three modes)::

   func slow: 7868 clock network pins, limit 0.220 ns, worst transitions:
     0.3307 ns u_canceller/u_bulk/u_macro/A_CLK
     0.3299 ns u_predistorter/u_lut0/u_macro/A_CLK
     0.3294 ns u_predistorter/u_lut1/u_macro/A_CLK
     0.3293 ns u_predistorter/u_lut2/u_macro/A_CLK
     0.2418 ns delaybuf_0_clk_core/A
     0.2417 ns clkbuf_regs_1_clk_core/A
     0.2416 ns u_capture/u_gate/u_cell/GCLK
     0.2196 ns clkbuf_0_clk_core/A
   SESSION func slow FAIL 7 pins over 0.220 ns
   SESSION func typ FAIL 1 pins over 0.220 ns: u_canceller/u_bulk/u_macro/A_CLK 0.2204 ns

The fast corner passed (0.1570 ns at most).

Cause
-----

Given SRAM clock pins, the tree builder splits a clock into a macro tree and
a register tree (run 28's clock tree log)::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 7 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2615 sinks.
   [INFO CTS-0011]  Clock net "u_capture/gated_clk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "u_capture\/gated_clk_regs" for registers has 360 sinks.

The ``clk_core`` macro tree is three levels deep, and its last buffer, one
sg13g2_buf_8 at (606, 718) um, drove the bulk delay SRAM and the three LUTs,
all at the west edge, from y = 130 um to y = 1304 um. The capture gate, an
sg13g2_slgcp_1, drove the roots of both of its trees, two sg13g2_buf_16. The
macro tree also clocked the SRAMs last: in run 8 the SRAM clock pins spanned
2.189 to 2.616 ns at the slow corner, against 2.145 to 2.495 ns at the
registers (runs record, Clock tree).

Fix
---

``flow/scripts/cts.tcl`` takes the SRAM clock pins off before
``clock_tree_synthesis``. Once the tree is built, each SRAM takes the level
of the register leaf nearest its clock pin among the leaves that its own
clock reaches through buffers and inverters alone, and whose input net has a
free fanout slot: a copy of that leaf's buffer, on the same input net, stands
at the SRAM's pin edge and drives the SRAM's clock pin alone. The builder then
makes no macro tree of the SRAMs (``clk_core`` keeps one for its three clock
gates), and the capture gate drives one root buffer. Run 30's clock tree
stage::

   SRAM u_canceller/u_bulk/u_macro: clock from clock_sram_0, a copy of clkbuf_leaf_400_clk_core_regs (sg13g2_buf_8) 38.9 um from the pin
   SRAM u_capture/u_obs0/u_macro: clock from clock_sram_1, a copy of clkbuf_leaf_36_u_capture\/gated_clk (sg13g2_buf_8) 33.7 um from the pin
   SRAM u_capture/u_obs1/u_macro: clock from clock_sram_2, a copy of clkbuf_leaf_14_u_capture\/gated_clk (sg13g2_buf_8) 33.2 um from the pin
   SRAM u_capture/u_pdin0/u_macro: clock from clock_sram_3, a copy of clkbuf_leaf_42_u_capture\/gated_clk (sg13g2_buf_8) 53.7 um from the pin
   SRAM u_capture/u_pdin1/u_macro: clock from clock_sram_4, a copy of clkbuf_leaf_22_u_capture\/gated_clk (sg13g2_buf_8) 30.7 um from the pin
   SRAM u_predistorter/u_lut0/u_macro: clock from clock_sram_5, a copy of clkbuf_leaf_66_clk_core_regs (sg13g2_buf_8) 38.8 um from the pin
   SRAM u_predistorter/u_lut1/u_macro: clock from clock_sram_6, a copy of clkbuf_leaf_71_clk_core_regs (sg13g2_buf_8) 37.0 um from the pin
   SRAM u_predistorter/u_lut2/u_macro: clock from clock_sram_7, a copy of clkbuf_leaf_37_clk_core_regs (sg13g2_buf_8) 20.8 um from the pin

With the SRAMs clocked with their registers, the stage's hold repair put in
423 delay cells, against 776 in run 28, since the SRAM inputs' hold time
counts from an earlier clock.

Run 29's first ECO round stopped in the design repair that followed hold
repair (``RSZ-0074``, a net that hold repair had just buffered, with no
global route to rebuild), as the second round had in run 16. The ECO stage
no longer runs design repair after the timing repairs; the upsizing of
slow-edge drivers that follows them is unchanged.

The ECOs on the rebuilt databases
---------------------------------

* Trunk ECO (1.1): the audit of run 30's 1.0 database counts 25 trunk
  segments off Metal4 and Metal5 on eleven nets (13 on nine in release 1.0),
  and the ECO's list takes the eleven. With every other net held, the router
  left one Metal2 spacing marker between ``clknet_5_22_0_clk_core_regs`` and
  the signal net ``u_predistorter/_0400_`` at the input of
  ``clock_split_6``, with pin windows of 1.0, 1.5 and 2.5 um alike, so the
  ECO reroutes that net too, as a named neighbour. Twelve nets, no cell.
* Register port ECO (1.2): the first attempt's route passed, and the rule
  check on the spliced database found two Metal2 spacings between the chosen
  reset tree net ``u_regport/net19718`` and held wiring. The check now runs
  inside the attempt loop and feeds the avoid list; the second attempt took
  ``u_regport/net19717`` and passed.
* Test-mode ECO (1.3): five attempts and eight neighbour nets (six
  attempts and nine in runs 22 to 24).
* Canceller enable ECO (1.5): six attempts ended on one Metal2 marker
  between an ECO net and the held clock leaf ``clknet_leaf_18_clk_core_regs``,
  which the edit never rerouted. It now reroutes clock leaf nets (never
  trunks) that the markers name, in ten attempts at most; it passed at the
  fifth with nine neighbour nets, the clock leaf among them. The sign-off
  command counts 42 rerouted nets (goal raised from 37).

Figures
-------

Sign-off command in run 30 (``--record``): SIGNOFF PASS on the 1.0 (29
checks), 1.1, 1.2 and 1.3 (30 each) configurations. Setup WNS at slow
+0.151 ns on 1.0 and +0.165 ns on 1.1 to 1.5, hold +0.030 ns at fast, power
48.75 mW on 1.0 (49.26 mW in release 1.0), IR drop 0.55%. The first run of
1.5 failed only the goal on rerouted nets (42 against 37); the second, with
the goal at 42, gave SIGNOFF PASS (30 checks).

Own checks on 1.5: ``clk_core`` insertion 2.046 / 1.296 / 0.876 ns and skew
0.349 / 0.229 / 0.154 ns at slow / typical / fast (2.337 / 1.480 / 1.013 and
0.311 / 0.203 / 0.164 in releases 1.1 to 1.5); utilization 50.9%, 53.5% and
54.8%; audit 0 in every count; scan, four-state, resets, the register port
sweeps and the canceller runs pass. ``make check-clock-slew`` and
``make check-clock-slew-releases`` pass on all five databases: worst 0.1931
ns (``clkbuf_0_clk_core/A``, slow), SRAM clock pins at most 0.0426 ns at slow,
0.0283 ns at typical and 0.0206 ns at fast. The converter pin table was
regenerated from the 1.5 database (``make converter-pins``), and
``make check-converter-pins`` passes against it.
