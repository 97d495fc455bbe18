Tie nets
========

The first placement of the design's RTL met setup at the slow corner, but the
slew report after placement held 379 violations, every one on a reset pin::

   u_predistorter/output_i[0]$_DFFE_PP_/RESET_B    2.51    4.85   -2.34 (VIOLATED)
   u_predistorter/output_i[3]$_DFFE_PP_/RESET_B    2.51    4.85   -2.34 (VIOLATED)

Every flop in the kit has a reset pin, so synthesis ties it high on a flop
that the RTL gives no reset. It maps the constants to one tie cell for each
module, which here drove hundreds of reset pins. repair_design leaves tie
nets alone, so nothing split them.

The scan stage now runs repair_tie_fanout for both tie cells before the ABC
buffers are removed. It gives each tied pin its own tie cell, 3,180 high and
626 low on the same netlist. Its ``-max_fanout 8`` changed nothing, before or
after placement.

One capacitance violation remained, on an SRAM output::

   u_predistorter/u_lut2/u_macro/A_DOUT[12]    0.06    0.07   -0.01 (VIOLATED)

The SRAM outputs may drive 64 fF. repair_design now runs with a capacitance
margin of 20%, which did not clear it: the next run, on slightly changed RTL,
again had one LUT2 output at 0.07 pF. repair_design does not buffer these
outputs, so the read-data flop must sit closer to the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - One tie cell a module
     - One tie cell a pin
   * - Slew violations after placement
     - 379
     - 0
   * - Capacitance violations after placement
     - 0
     - 1
   * - Cells after placement
     - 45,806
     - 49,882
   * - Setup WNS at slow after placement (ns)
     - 0.072
     - 0.099

The tie cells add about 3,800 cells to the count. Flops that keep data only,
without a reset, cost one tie cell each.
