Mljet-DPD interface
===================

This document gives what you see at the ports and registers of ``mljet_dpd``.
It is complete enough to verify the block from. The function behind it is
given in the Mljet-DPD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 7.29 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 20 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_core`` logic, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_reg`` logic, active low
   * - ``rx_i``, ``rx_q``
     - in
     - 16 each
     - ``clk_core``
     - Received sample
   * - ``rx_valid``
     - in
     - 1
     - ``clk_core``
     - Received sample strobe, at most once in 15 cycles
   * - ``itp_out_i``, ``itp_out_q``
     - out
     - 16 each
     - ``clk_core``
     - Cancelled sample to the interpolator
   * - ``itp_out_valid``
     - out
     - 1
     - ``clk_core``
     - Cancelled sample strobe
   * - ``itp_in_i``, ``itp_in_q``
     - in
     - 16 each
     - ``clk_core``
     - Interpolated sample
   * - ``itp_in_valid``
     - in
     - 1
     - ``clk_core``
     - Interpolated sample strobe, at most once in 3 cycles
   * - ``dac_i``, ``dac_q``
     - out
     - 16 each
     - ``clk_core``
     - Predistorted sample to the converter interface
   * - ``dac_valid``
     - out
     - 1
     - ``clk_core``
     - DAC sample strobe
   * - ``obs_i``, ``obs_q``
     - in
     - 16 each
     - ``clk_core``
     - Observation receiver sample
   * - ``obs_valid``
     - in
     - 1
     - ``clk_core``
     - Observation sample strobe, at most once in 3 cycles
   * - ``reg_req``
     - in
     - 1
     - asynchronous
     - Register request, four-phase, synchronized on ``clk_reg``
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 in the RTL before the chains are stitched

In functional operation each ``scan_out`` follows the last flip-flop of its
chain. From release 1.3 that flip-flop is one that its domain's reset clears,
so every ``scan_out`` is known after reset. Scan shift
and capture follow the test protocol of the specification (Scan, Test
protocol).

Every sample is a pair of 16-bit two's complement words. An input is sampled on
the rising edge of ``clk_core`` at which its valid strobe is high. An output
strobe is high for exactly one cycle for each sample, and the output words hold
their value until the next strobe. A core reset clears them to 0. While the
``clk_core`` logic is in reset no input is accepted, and ``dac_valid`` and
``itp_out_valid`` are low.

Latency is counted in rising edges of ``clk_core``. A sample sampled at edge
``t`` appears after edge ``t + L``.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency ``L``
     - Limit
   * - ``itp_in`` to ``dac``
     - exactly 11
     - 15
   * - ``rx`` to ``itp_out``
     - exactly 1
     - 22

Register handshake
------------------

The register port uses a four-phase handshake on ``clk_reg``.

1. You drive ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raise ``reg_req``.
   They must stay stable while ``reg_req`` is high. Do not drop ``reg_req``
   before ``reg_ack`` rises, because a request that the port has accepted is
   performed, and its ``reg_ack`` would answer your next request. If you drop
   it because of ``rst_reg_n``, keep the words stable for two more ``clk_reg``
   cycles, because the port may accept the request before its internal reset
   asserts.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You drop ``reg_req``. ``reg_ack`` stays high until it sees ``reg_req`` low.
4. ``reg_ack`` falls. You may raise ``reg_req`` again once you have seen
   ``reg_ack`` low.

Counting the first ``clk_reg`` edge that samples ``reg_req`` high as edge 1,
``reg_ack`` rises at edge 7 for an address below ``0x100``, and at edge 8 to 16
for any other address. It falls at the third edge after ``reg_req`` falls.
These counts hold at the functional periods (7.29 ns for ``clk_core`` and
20 ns for ``clk_reg``). The handshake needs ``clk_core`` to run at least as
fast as ``clk_reg``, which the functional mode ensures. The two clocks may
have any phase, also edges together. Scan shift does not use it. An access to
a memory window waits in addition for a free cycle of the memory, which is at
most 12 ``clk_core`` cycles.

Register map
------------

Addresses are word addresses. An address that no row names reads as 0 and
ignores writes. Bits outside a register's fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x4D4A4450``
     - Block identifier
   * - ``0x001``
     - ``CONTROL``
     - read, write
     - ``0x00000001``
     - Enables, see below
   * - ``0x002``
     - ``BULK_DELAY``
     - read, write
     - 2
     - Bulk delay ``D``, bits 8:0
   * - ``0x003``
     - ``ALIGN``
     - read, write
     - 0
     - Capture alignment ``A``, bits 7:0
   * - ``0x004``
     - ``STEP``
     - read, write
     - ``0x00001C0C``
     - ``mu_c`` in bits 4:0 (reset 12), ``mu_p`` in bits 12:8 (reset 28)
   * - ``0x005``
     - ``LOOP_GAIN``
     - read, write
     - ``0x40000000``
     - ``g``, real part in bits 31:16, imaginary part in bits 15:0, Q2.14
   * - ``0x006``
     - ``CAPTURE``
     - write
     -
     - Capture commands, see below; reads as 0
   * - ``0x007``
     - ``STATUS``
     - read
     - 0
     - Capture and engine status, see below
   * - ``0x008``
     - ``PASS_COUNT``
     - read
     - 0
     - Predistorter passes that ran to pair 511, bits 15:0, wraps
   * - ``0x009``
     - ``FEATURES``
     - read
     - ``CANCELLER_LANES``
     - Number of canceller lanes in bits 1:0
   * - ``0x100 + 2k``
     - tap ``k``, real
     - read, write
     - 0
     - ``w_k`` real part, 24 bits, sign-extended on read
   * - ``0x101 + 2k``
     - tap ``k``, imaginary
     - read, write
     - 0
     - ``w_k`` imaginary part, 24 bits, sign-extended on read
   * - ``0x400 + i``
     - LUT0 word ``i``
     - read, write
     - kept
     - ``G0[i]``, real part in bits 31:16, imaginary in 15:0
   * - ``0x500 + i``
     - LUT1 word ``i``
     - read, write
     - kept
     - ``G1[i]``
   * - ``0x600 + i``
     - LUT2 word ``i``
     - read, write
     - kept
     - ``G2[i]``
   * - ``0x800 + i``
     - observation capture word ``i``
     - read, write
     - kept
     - ``z[i]``, ``i`` from 0 to 511, real part in bits 31:16, imaginary in 15:0
   * - ``0xA00 + i``
     - predistorter input capture word ``i``
     - read, write
     - kept
     - ``u[i]``, ``i`` from 0 to 511, real part in bits 31:16, imaginary in 15:0
   * - ``0xC00 + j``
     - bulk-delay word ``j``
     - read, write
     - kept
     - ``e[n]`` for the latest ``n`` with ``n mod 256 = j``, real part in bits 31:16, imaginary in 15:0

Taps exist for ``k`` from 0 to ``15·CANCELLER_LANES − 1``. Tap addresses above
those read as 0. The reset column says "kept" where the contents are in SRAM,
which no reset changes. SRAM contents are undefined at power-up.

``CONTROL`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - ``pd_bypass``
     - 1
     - The DAC bus carries the predistorter input unchanged
   * - 1
     - ``ec_enable``
     - 0
     - The canceller subtracts its estimate
   * - 2
     - ``ec_adapt``
     - 0
     - The canceller taps adapt (needs ``ec_enable``)
   * - 3
     - ``pd_adapt``
     - 0
     - The sequencer captures and adapts the tables (held while ``pd_bypass`` is set)
   * - 4
     - ``pd_single``
     - 0
     - The sequencer stops after one pass and clears ``pd_adapt``

``BULK_DELAY`` takes the whole written word as an unsigned number. It stores
values below 2 as 2 and values above 256 as 256, and reads back the stored
value.

``CAPTURE`` commands, each a write of 1 to its bit:

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - Effect
   * - 0
     - arm
     - Starts a software capture if no capture runs and no pass reads the buffers, else makes it pending
   * - 1
     - release
     - Frees buffers that software owns. Ignored otherwise
   * - 2
     - abort
     - Ends a running capture, clears a pending arm and frees the buffers

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - ``owner``
     - 0 free, 1 sequencer, 2 software
   * - 2
     - ``capturing``
     - A capture is running
   * - 3
     - ``captured``
     - The buffers hold a finished capture for their owner
   * - 4
     - ``arm_pending``
     - A software arm waits for the buffers
   * - 5
     - ``pass_active``
     - The engine runs a predistorter pass
   * - 6
     - ``pd_held``
     - ``pd_adapt`` is set but ``pd_bypass`` holds the predistorter loop
   * - 7
     - ``capture_dropped``
     - A capture was dropped, and no capture has finished since. The count difference of the two streams (interpolator samples less observation samples) changed: a stream lost or gained a sample, or the streams have gaps and ``obs_valid`` lags by at least their smallest spacing

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write to a tap or table word whose engine read-modify-write is in flight
     - The write-back of that word is cancelled and the register value stays. A tap's real and imaginary words are separate words
   * - Register write to a tap or table word with no engine update in flight
     - Order is free. A later engine update starts from the written value
   * - Register read of a table word while the predistorter runs
     - The read uses a free cycle of that table. Every DAC sample is unaffected. The value is the word before or after a concurrent engine write
   * - Register read of a tap while the canceller adapts
     - The value is the tap before or after a concurrent update
   * - Register access to a capture word during a capture or a pass
     - Order is free. Reads return the word as it stands, writes land, and a pass may use a written word
   * - Register access to a bulk-delay word
     - Order is free against the canceller's own write of that word. The reference line reads the SRAM, so a written word is the reference of every line shift that reads it after the write
   * - Arm while a capture runs or a pass reads the buffers
     - The arm is pending, ``STATUS.arm_pending`` is set, and the capture starts when the buffers are released
   * - Arm while the sequencer owns the buffers, with or without a finished capture
     - The arm is pending until the sequencer releases them
   * - Arm while a software capture runs
     - The arm is pending until software releases the buffers
   * - Register write to a tap while the canceller runs
     - The next estimate that the lanes form after the write, or the one after it, uses the written value, so the first sample to use it is one of the three that follow the write
   * - ``BULK_DELAY`` write or ``ec_enable`` change while the canceller runs
     - Takes effect within two samples, as the specification states
   * - ``STEP``, ``LOOP_GAIN`` or ``ALIGN`` write while the loops run
     - ``mu_c`` and ``mu_p`` act from the next tap or table update that the engine scales, and ``g`` from the next error that a pass forms, so the taps of one canceller update, or the updates of one pair, can mix the old and the new value. ``A`` acts from the next capture start
   * - Arm while software owns a finished capture
     - A new software capture starts at once over the old one
   * - Abort during a pass
     - The capture is freed and the engine ends the pass after the current pair
   * - Arm and release in one write without abort
     - Release acts first, then the arm. An arm already pending starts the same capture, so no arm stays pending
   * - Arm, release and abort in one write
     - Abort acts, the others are ignored
   * - Clearing ``pd_adapt`` or ``ec_adapt`` in the middle of an update
     - Updates already issued complete. No write-back is lost
   * - Setting ``pd_bypass`` with ``pd_adapt`` set
     - The sequencer ends its capture or pass as above and sets ``STATUS.pd_held``. Setting ``pd_bypass`` drops the write-backs of the current pair that are not yet offered to a table. A write-back already offered to the table lands within 12 cycles, and no table word changes after that while bypass is set

Resets
------

Each reset may assert alone at any time, also in the middle of traffic and of a
register transfer. SRAM contents survive either reset.

``rst_core_n`` alone:

* Two to three ``clk_core`` edges after the pin falls, all ``clk_core`` logic
  is held in its reset state, and it leaves reset two to three edges after the
  pin rises. The register port's acknowledge enable (release 1.2) is the
  exception: only the ``clk_reg`` reset clears it, and it stays open through a
  core reset.
* The control registers return to their reset values. Taps, the reference line,
  the predistorter history and the sample count return to zero, the capture is
  abandoned and the buffers are free.
* No input is accepted and both output strobes are low while the logic is in
  reset. A sample in flight is lost.
* A register request that the core had not finished is held without
  ``reg_ack`` until the core leaves reset, and is then performed.
* A request that the core had finished, but whose acknowledge had not yet
  reached ``clk_reg``, completes with ``reg_ack`` and is not repeated if a
  ``clk_reg`` edge sampled the acknowledge. A control write in that window is
  then undone by the reset, although it was acknowledged. If the reset cut the
  acknowledge before any ``clk_reg`` edge sampled it, the request is performed
  again after the core leaves reset and is then acknowledged.
* The core starts no access for 15 cycles after it leaves reset.
* An access that was acknowledged before the reset is not repeated.
* The first input sample after reset ends may arrive in the first cycle after
  the internal reset releases.

``rst_reg_n`` alone:

* ``reg_ack`` is low while the ``clk_reg`` logic is in reset.
* An access in flight is either performed exactly as requested or not at all,
  and it is never acknowledged. No other word changes. The table below gives
  the outcome by the phase of the transfer at which the internal reset
  asserts.
* The core raises no acknowledge that reaches ``clk_reg`` for an access
  withdrawn by the reset. The internal reset clears the core's acknowledge
  enable, which sets again only one ``clk_core`` cycle after the core has seen
  the request low. This holds at any phase of the two clocks and whichever way
  a synchronizer resolves a change.
* A request that is high when the reset ends is accepted once both
  synchronizers have refilled, and is performed after any access that the core
  had started, so its ``reg_ack`` can come later than the figures above by the
  rest of that access. A request in the first ``clk_reg`` cycle after reset
  ends is performed normally. If ``reg_req`` stays high through the reset, the
  interrupted access is therefore performed again.
* Core data paths, control registers and adaptation are unaffected.

.. list-table::
   :header-rows: 1

   * - ``rst_reg_n`` asserts
     - Outcome of the access
   * - before the request is accepted
     - Not performed
   * - after the request flag rises, before the core takes the words
     - Performed or not, as the core's request synchronizer resolves the fall
   * - after the core takes the words of an access to an address below ``0x100``
     - Performed (a write lands, a read changes nothing)
   * - while the core serves an access to any other address, before its acknowledge
     - Performed when its slot comes
   * - after the core's acknowledge, before ``reg_ack`` rises
     - Performed
   * - while ``reg_ack`` is high
     - Performed; ``reg_ack`` falls with the reset

Releases 1.0 and 1.1 differ in one case. They lack the acknowledge enable,
and with ``clk_core`` at the ``clk_reg`` period and the edges together, the
acknowledge of a withdrawn access can reach the next transfer, which then
returns a stale word.

