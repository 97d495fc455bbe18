Scan chains and shared tie cells
================================

The stitch stage runs after placement on the placed database. It sorts the
5,203 scan flops by the clock port that reaches their clock pin, through the
clock gates, and orders each clock's flops along a serpentine over
horizontal bands 36 um tall. The clk_core order is cut into seven chains of
equal length, and the clk_reg flops form chain 7, so no chain changes clock
and no lockup latch is needed::

   Scan flops on clk_core: 5118
   Scan flops on clk_reg: 85
   Chain 0: clk_core, 732 flops
   Chain 6: clk_core, 731 flops
   Chain 7: clk_reg, 85 flops
   Scan chain length from flop to flop: 115464 um

Each scan input passes a buffer at its pin, and each scan output is driven by
a buffer from the chain's last flop, in place of the RTL's tie cell. The five
synchronizer first stages sit inside chains 0 and 7, none at an end. The
chain report lists each chain's flops from scan_in to scan_out, and the
stitched netlist shifts every chain through in the scan shift simulation.

Scan enable
-----------

scan_en reaches all 5,203 SCE pins. repair_design builds that tree from
sg13g2_buf_1 for fanout, and the flow's 2.0 ns budget on scan_en in func
then left 5.4 ns through nine levels::

   scan_en (in)                                    2.011
   fanout20656/X (sg13g2_buf_1)                    7.408
   u_regport/hold_wdata[23]$_DFFE_PP_/SCE          -0.560 slack

Setup after stitching read -1.788 ns at the slow corner. Timing repair after
the clock tree sized the tree up and cleared it. In sign-off's func mode
scan_en is held at 0, and in shift the period is 40 ns.

Tie cells
---------

The scan stage gives every tied pin its own tie cell. The stitch stage now
lets one tie cell drive up to eight pins within 30 um, which the fanout limit
allows, and keeps ties on output ports alone. Doing this in the placement
session, after timing-driven global placement, crashed repair_design::

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    5# rsz::RepairDesign::repairDriver(...)

In the fresh session of the stitch stage the same edit is clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - One tie a pin
     - Shared ties
   * - sg13g2_tiehi cells
     - 3,180
     - 805
   * - sg13g2_tielo cells
     - 626
     - 114

SRAM read registers
-------------------

One LUT2 data output drove 0.07 pF against its 0.06 pF limit, because
timing-driven placement drew the read register 360 um from the pin. The
placement stage now moves each SRAM output's single register to its pin
before legalization, 224 registers in all. The capacitance report after
placement is empty, and setup at the slow corner after placement read
0.121 ns.
