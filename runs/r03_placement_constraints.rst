Placement constraints and runtime
=================================

The first placements ran on a development netlist of 27,000 cells with the
block's ports, the eight SRAMs and the same wrappers. Two faults in the flow
showed there before the design's RTL was ready.

Unconstrained endpoints
-----------------------

The placement stage stops when the timer finds an unconstrained endpoint. It
found 2,928, and apart from the unstitched scan inputs they were the first
stage of every synchronizer::

   Warning: There are 2928 unconstrained endpoints.
     u_core_reset/stage1$_DFF_P_/D
     u_reg_reset/stage1$_DFF_P_/D
     u_regport/u_req_sync/stage1$_DFF_PN0_/D

reg_req, rst_core_n and rst_reg_n had a ``set_max_delay -from`` and no input
delay. OpenSTA starts no path at an input without a clock, so the bound
covered nothing. Each of the three now has an input delay of 0 on its own
clock, and the bound and the hold exception then apply. With scan_en left
free in the flow, the test enable of the clock gates was unconstrained as
well, so the functional constraints give scan_en an input delay while the
flow leaves it free.

The scan inputs of the replaced flops float until the chains are stitched.
The check leaves out only SCD and SCE pins with no net, and fails on any
other endpoint.

.. list-table::
   :header-rows: 1

   * - Constraint set
     - Unconstrained endpoints besides floating scan pins
   * - Bound by set_max_delay alone
     - 4
   * - Input delay on each asynchronous input and on the free scan_en
     - 0

Routability-driven global placement
-----------------------------------

With routability driving, global placement took about 9 of the stage's
14 minutes. It inflated cells, missed its overflow target and returned to a
snapshot several times::

   [INFO GPL-0063] New Target Density:             0.6776
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

Congestion is judged at global route, where the reserved Metal5 tracks count,
so global placement is now timing-driven only. The placement stage then took
9 minutes on the same netlist, and 5.5 minutes on the design's 40,000 cells.
The global route that followed had no overflow (record on global route).
