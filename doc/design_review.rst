Design review of the plan
=========================

Each finding below is a failing case worked through the plan. The table keeps
every finding, the change made to the plan or the design, and the bench run or
flow run that shows the fix. Bench runs are named by their ``+test=`` value.
DR-01 to DR-15 were found before the RTL was written, DR-16 to DR-19 against
the frozen RTL, DR-20 to DR-24 in the two reviews of the register port
change of release 1.2, each of which saw only the specification, the
interface document and the patch, and DR-25 to DR-34 in the review of the
scan capture protocol of release 1.3, which saw only the specification with
its test protocol table, the interface document and the capture and shift
constraints, and worked each case cycle by cycle without running a timer. The second review also noted that the
release of the new clear can leave ``withdrawal_seen`` metastable for a
cycle, which is harmless because ``ack_enable`` takes 0 at that edge, and
that the gated acknowledge into its synchronizer is glitch-free because the
enable rises only while the acknowledge is low. Both are listed as crossings
with their reasons in the release 1.2 configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With one lane and ``rx`` every 15 cycles, the line has already shifted for
       the next sample when ``e[n]`` exists. The update of tap 14 then needs a
       reference that has left a 15-word line, and every other tap reads its
       neighbour's reference, so the taps converge one sample off.
     - Serious
     - The line holds ``15·CANCELLER_LANES + 1`` words and shifts once for each
       estimate. Updates from ``e[n]`` read position ``k + 1``. The estimate uses
       the taps with one sample of update delay, and the lanes issue the taps of
       each phase in a fixed order (specification, Canceller LMS).
     - ``ec_converge_fixed``, ``ec_converge_irregular``
   * - DR-02
     - All three tables read in cycle 3 and taps 1 and 2 multiplied in cycles 6
       and 7. An engine or register read of LUT1 or LUT2 in between reloads the
       pin register before the multiplier takes its gain, and the DAC sample is
       wrong. The kit has no flip-flop with an enable to hold it.
     - Serious
     - LUTk is read in cycle ``3 + k``. A pin register holds a read for the one
       cycle after it loads, and its reader takes it in that cycle.
     - ``lut_reads``
   * - DR-03
     - The engine has read a LUT0 word for an update. A register write lands
       before the write-back, which then stores a value that matches neither
       order. Clearing adaptation closes the engine's gate with the write-back
       still pending, and it lands after a later register write.
     - Moderate
     - A register write cancels the matching write-back in flight and wins. The
       engine's gate stays open until its pipeline is empty. The interface
       document gives the outcome.
     - ``collisions``
   * - DR-04
     - Software arms a capture while the engine is at pair 100 of a pass. PDIN is
       rewritten ahead of OBS and about 140 pairs join new inputs with old
       observations. A sequencer arm also overwrites a capture that software is
       still reading.
     - Moderate
     - The buffers have one owner at a time, shown in ``STATUS``. An arm is
       accepted only with no capture and no pass, else held pending. A software
       capture stays with software until released. An abort command ends a
       stalled capture.
     - ``capture``
   * - DR-05
     - Pairs 0 and 1 have no older inputs, so their addresses wrap to 511 and 510.
     - Minor
     - A pass adapts on pairs 2 to 511 only.
     - ``capture``
   * - DR-06
     - A tap write is queued in the core when ``rst_reg_n`` pulses. The next
       request rises while the core still holds the old acknowledge, and
       ``reg_ack`` returns stale data for a read that was never performed.
     - Serious
     - The core notes a fall of its synchronized request during an access,
       finishes without acknowledging and returns to idle. After ``rst_reg_n`` the
       ``clk_reg`` side accepts a request only once it has seen the core's
       acknowledge low.
     - ``reset_reg`` with ``+core_period_ns=15``, which sweeps the reset over
       every ``clk_reg`` cycle of a transfer. With the core's withdrawal guard
       removed it fails. At 7.29 ns the hazard is not reached. With both
       clocks at 20 ns and the ``clk_core`` edges on those of ``clk_reg``
       (``make bench-aligned-clocks``) the design still returns a stale word,
       because the core's acknowledge of the withdrawn access is still in the
       first synchronizer stage at the next accept. With the edges 1 ps apart
       the sweep passes. Releases 1.0 and 1.1 keep that miss, and release 1.2
       closes it (DR-20)
   * - DR-07
     - ``rst_reg_n`` asserts while the core registers the held address. The
       holding flip-flops clear at different times and the core writes to a mixed
       address.
     - Serious
     - The holding flip-flops have no reset and load only when a request is
       accepted. An access in flight at ``rst_reg_n`` is performed exactly or not
       at all.
     - ``reset_reg``
   * - DR-08
     - A write is acknowledged while ``reg_req`` stays high. ``rst_core_n`` then
       clears the core side and the core repeats the write after reset.
     - Moderate
     - ``reg_ack`` stays high until ``reg_req`` falls, and the request flag to the
       core is dropped as soon as its acknowledge is seen. An acknowledged access
       is not repeated.
     - ``reset_core``
   * - DR-09
     - ``rst_core_n`` asserts just after an SRAM write edge. Flip-flops with an
       asynchronous reset drop the SRAM address inside its hold window while the
       write enable still shows a write, and a word is corrupted.
     - Moderate
     - ``reset_sync`` asserts and releases each internal reset on its clock's
       edges, so reset paths into the SRAM pins are timed. Shift mode takes the
       pins directly.
     - ``reset_core``, and recovery, removal and SRAM setup and hold at sign-off
   * - DR-10
     - Bypass and adaptation are both set. The error no longer depends on the
       gains, so every pass adds the same step to the high-magnitude words until
       they saturate, and the amplifier is overdriven when bypass clears.
     - Moderate
     - While bypass is set the sequencer arms no capture and makes no table
       update, and ``STATUS.pd_held`` shows it.
     - ``bypass_adapt``
   * - DR-11
     - Channels of 40 µm shared by two SRAMs. The LUT0 and LUT1 channel needs
       about 119 nets through a mouth of about 158 tracks, and the capture channel
       157 to 221 nets. The kit's record shows such channels overflowing.
     - Serious
     - Shared channels are 80 µm deep. The capture bank multiplexer and write
       staging sit in the channel.
     - Global route of the placed design with no overflow (runs record)
   * - DR-12
     - The 2 x 2 capture array with 20 µm halos is about 893 µm wide, more than
       the 877 µm south-east quarter, and its mouth fell where the register port
       was to sit.
     - Moderate
     - The array stands flush with the east edge with its channel opening west,
       and the register port moves to x = 500 to 750 µm.
     - Floorplan check in CI (macro legality, halos, pin sides)
   * - DR-13
     - The plan budgeted 0.85 ns of hold on SRAM address and control only. The
       slow-corner Liberty gives 0.97 ns on ``A_ADDR`` and about 0.9 ns on
       ``A_DIN`` and ``A_BM`` at every slew, which needs at least 344 delay cells.
     - Moderate
     - ``A_BM`` is tied high. One delay cell on each address and data pin is
       budgeted in the channels.
     - Hold at the slow and fast corners after the clock tree, with the hold
       buffer count in the runs record
   * - DR-14
     - With every third Metal5 track reserved, every free track is one pitch from
       a reserved one, an edge gap of 0.22 µm against a double spacing of 0.42 µm.
       A Metal5 clock trunk would run beside the chip's converter clock.
     - Moderate
     - Reserved tracks are counted from each strap. The router gets a second set
       of Metal5 tracks midway between reserved tracks, where a trunk wire keeps
       0.43 µm from both, and the 0.64 µm straps leave the free track beside
       them at double spacing too. The audit treats reserved tracks as occupied.
     - Manufacturability audit of the routed database
   * - DR-15
     - A stage budget of 6.0 ns ignores skew and derate on unshared clock
       branches. Buses of 700 to 1,070 µm between regions leave about 5.3 ns.
     - Minor
     - Stages inside a region get 5.8 ns and stages between regions 5.3 ns. Buses
       between regions are registered at both ends with no logic on the transfer
       cycle.
     - Placed timing at the slow corner within 5% of the period
   * - DR-16
     - With the canceller disabled and adaptation on, each output is
       ``rx = s + 0.1·r`` whatever the taps hold, so an LMS that updates on
       every output walks ``w0`` past its true 0.1 towards full scale. Enabling
       the canceller then subtracts about ten times the echo.
     - Serious
     - Already met by the design. An update is made only for a sample that was
       cancelled: the enable and adapt bits of each sample travel with it to the
       update stream, so samples in flight at a change of ``ec_enable`` are
       judged by the state that formed them (specification, Canceller LMS).
     - ``ec_disabled_adapt``
   * - DR-17
     - A TopVia1 pad is 0.62 µm on Metal5. On a free track beside a reserved
       one its edge is 0.01 µm from the chip's wire there, against 0.21 µm. The
       grid puts such pads on every rail stack under a TopMetal1 strap, and
       signals on TopMetal1 do the same. The block's own DRC cannot see it,
       because the reserved tracks are empty in the block.
     - Serious
     - Every reserved track is taken as a minimum-width wire in grid
       generation, routing and the audit. Metal4 stripes join the rails to the
       Metal5 straps, so TopVia1 stands only on the straps, and the router gets
       Metal5 tracks midway between reserved tracks, where a TopVia1 pad clears
       both by 0.22 µm (specification, Power grid and Manufacturability rules).
     - Floorplan check ``reserved_tracks`` (0 supply shapes within 0.21 µm, 11,836
       with the old grid), manufacturability audit of the routed database
   * - DR-18
     - Two lanes. A tap write waits in the core behind canceller updates, and a
       ``clk_reg`` reset lets the next request reload the holding flip-flops
       before the write executes, which then takes the new address and data.
     - Serious
     - Already met by the design. The core copies address, write flag and data
       into its own registers when it first sees the synchronized request, and
       uses only that copy until the access ends (interface, Resets).
     - ``reset_reg`` and ``reset_reg +core_period_ns=15`` (tap and table write
       sweeps with the canceller adapting)
   * - DR-19
     - ``obs_valid`` misses ten samples in a capture. Both buffers still fill,
       but every later observation is paired with an input ten samples older,
       and the pass moves the tables of a linear transmitter away from the
       right values.
     - Serious
     - The capture unit checks the phase of the two streams at every strobe
       and drops a capture in which either loses or gains a sample. The
       buffers are freed, ``STATUS.capture_dropped`` is set, and the sequencer
       arms again without a pass (specification, Capture and alignment).
     - ``capture``
   * - DR-20
     - Both clocks at 20 ns with their edges together. A write waits in the
       core for its memory slot when ``rst_reg_n`` pulses. The core samples the
       request flag high in the instant that the reset clears it, takes
       ``mem_ack`` as not withdrawn one edge after the reset releases and
       raises its acknowledge, which lands in the first stage of the
       ``clk_reg`` synchronizer at the edge at which the port accepts the next
       request (a read). That read completes with the write's answer.
     - Serious
     - Release 1.2: the acknowledge leaves the core through an enable that the
       ``clk_reg`` reset clears and that sets again one ``clk_core`` cycle
       after the core has seen the request low (specification, Register
       port). Releases 1.0 and 1.1 keep the miss.
     - ``make regport-sweeps-rtl`` and ``make regport-sweeps-netlist``
       (aligned clocks, 1 ps apart, synchronizer delays at the functional and
       at aligned clocks, the fast requester), ``make regport-sweeps-frozen``
       (the frozen RTL still fails), runs record Register port ECO
   * - DR-21
     - First form of the change: the ``clk_reg`` reset cleared the core's
       request synchronizer. Its fall then reached 49 core flops as an
       asynchronous event. A ``clk_reg`` edge 0.5 ns before a ``clk_core`` edge
       splits them: at the start edge some address flops load and some do
       not, so an ``ALIGN`` write becomes a ``BULK_DELAY`` write; at the
       acknowledge edge the state goes to idle while the acknowledge stays
       high, and the port then refuses every request until ``rst_core_n``.
     - Serious
     - That form was dropped. The clear reaches only the two enable flops,
       which feed each other and the acknowledge synchronizer alone.
     - Second review, which found no failing case for the enable in about
       1,900 runs of its own model (resets of either domain alone, together
       and overlapping, ratios from 7.29/20 ns to 20/20 ns, edges aligned or
       50 to 100 ps apart, synchronizers that resolve at random) and that
       reproduced the stale word with the enable forced open; crossings
       check of the release 1.2 configuration, where the clear is listed
       into the two enable flops only
   * - DR-22
     - ``rst_core_n`` cuts the core's acknowledge after one or two
       ``clk_core`` cycles, before any ``clk_reg`` edge samples it. The access
       is performed again after the core leaves reset, although the interface
       said it is not repeated.
     - Minor
     - Interface corrected (Resets): such a request is performed again and
       then acknowledged. No design change.
     - ``reset_core``
   * - DR-23
     - ``reg_req`` stays high through ``rst_reg_n``. The port accepts it again
       when the reset ends, so the access runs twice, and a repeated
       ``CAPTURE`` arm is left pending.
     - Minor
     - Interface states it (Resets). No design change.
     - ``reset_reg``
   * - DR-24
     - The requester drops ``reg_req`` before ``reg_ack`` without a reset. The
       accepted access is still performed, and its ``reg_ack`` answers the
       requester's next request, which is never performed.
     - Moderate
     - Interface corrected (Register handshake): ``reg_req`` must not fall
       before ``reg_ack``, except by ``rst_reg_n``. No design change.
     - Not tested, since the bench never withdraws a request
   * - DR-25
     - A reset pin that changes in a capture cycle races that cycle's clock
       edge. A clear that lands near the edge makes a crossing's first stage
       or a flop without reset capture 0 or 1 at random, and no check times
       the clear-to-output path.
     - Major
     - Protocol corrected: the reset pins change only in dead cycles, a reset
       stays asserted for a whole cycle, and no output is strobed in a cycle
       in which a reset changes. The constraints still time recovery and
       removal as if a clock edge opened that cycle.
     - Capture mode of the release 1.3 configuration; run 22 hold and removal
       at the reset pins
   * - DR-26
     - Port budgets count from the mean clock arrival at the registers, so an
       input that the tester changes at the clock pin's edge is timed 2.4 ns
       too late for hold, in capture and in shift (``scan_in``).
     - Major
     - Protocol corrected: the input window opens at the mean clock arrival
       that the constraint files of the views give, not at the clock pin.
     - Text only; the views carry the arrival
   * - DR-27
     - A pattern with a capture on each clock gives a crossing's start
       register a new value one cycle before the other clock captures it,
       and the crossings' bound ignores the trees' latencies.
     - Moderate
     - Protocol corrected: every capture cycle of a pattern pulses the same
       clock. The list of crossings now names the read data and the register
       port reset's clear of two ``clk_core`` flops.
     - Text only
   * - DR-28
     - The hold false paths between the clocks also cover input ports.
     - Minor
     - Constraint comment: only the reset pins reach the other clock's
       registers, and they keep a same-clock check through their second
       input delay. No change.
     - Capture mode: reset pins to registers, hold at both corners
   * - DR-29
     - ``scan_en`` has 30 ns to settle in a dead cycle, not 40, and no mode
       times it.
     - Moderate
     - Text corrected. The ECO's report times ``scan_en`` as an input against
       the next edge at the slow corner and fails on a negative slack.
     - ``make dft-final`` (``dft_report_capture``)
   * - DR-30
     - Clearing ``scan_mode`` hands the internal resets back to the reset
       synchronizers, which hold whatever the last unload left in them, so
       the block can leave test without a reset.
     - Moderate
     - Protocol corrected: ``scan_mode`` changes only with both clocks
       stopped and both resets asserted, and the resets stay asserted for
       three edges of each clock after it is cleared.
     - Text only
   * - DR-31
     - The protocol allowed a short pulse on an input inside one cycle, with
       no pulse width checked.
     - Minor
     - Protocol corrected: each input changes at most once in a cycle.
     - Text only
   * - DR-32
     - The SRAMs are clocked in shift and capture with inputs from shifting
       flops, so their contents and outputs are unknown in test.
     - Note
     - Specification states that the pattern generator must mask them.
     - Text only
   * - DR-33
     - The rule for the chain ends did not say which reset counts for the two
       ``clk_core`` flops that the register port reset clears.
     - Note
     - Specification names the reset of each chain's own domain. The ECO
       refuses a last flop whose clear comes from another reset.
     - ``make dft-final`` (``dft_edit``)
   * - DR-34
     - The text relied on latching clock gates without saying so, claimed
       that capture tests the reset network, and that the other domain always
       keeps its loaded state.
     - Note
     - Text corrected: the gates latch while the clock is low, only the paths
       from the reset pins are tested, and a reset of the other domain can
       change a start register to its reset value in a dead cycle.
     - Text only
