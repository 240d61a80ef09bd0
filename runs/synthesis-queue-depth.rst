Synthesis and the queue depth
=============================

The first synthesis of the full RTL was run at the slow corner with the
technology and cell LEFs for wire figures, at the real clocks, with the
func constraints. The cell count was then used to choose ``QUEUE_DEPTH``
within the accepted 12 to 24, nearest the planned 30,000 cells.

First count, before the scheduler's starvation holds and the fixes that the
testbench asked for:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - registers
     - area (um2, macros included)
     - estimated worst slack (ns)
   * - 14
     - 29,108
     - 6,264
     - 1,490,613
     - -0.89
   * - 15
     - 30,163
     - 6,336
     - 1,500,323
     - -1.10
   * - 16
     - 30,812
     - 6,411
     - 1,508,508
     - -0.19

Depth 15 was nearest and was set. The holds added to the pick (about 500
cells) and the later fixes moved the count, so it was taken again on the
RTL of the layout run:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - registers
     - estimated worst slack (ns)
   * - 13
     - 29,028
     - 6,235
     - -0.49
   * - 14
     - 29,965
     - 6,305
     - -0.33
   * - 15
     - 30,158
     - 6,378
     - -0.64

Depth 14 is nearest (35 cells from 30,000) and is the RTL default now. All
twelve testbench runs pass at 14, and the workload run gives 8.52 mem_clk
cycles a burst against the limit of 10, so the shorter queue costs no
requirement.

The slack figures are the synthesis estimate with ideal clocks and wires by
fanout, before any repair, and are not sign-off figures. At depth 15 the
estimate's worst path ran from ``u_rw_port.data_input_ready`` through the
write buffer's pointer logic to ``u_wb_ctrl.busy_count``; at 14 it is the
scheduler pick into ``u_scheduler.activate_count``. Both met after
placement (see the placement record).

Note that the synthesis tool trades spare time for area between runs, so
the cell count moves by a few hundred cells with effort and with small RTL
changes; the step from 14 to 15 was 1,055 cells in the first count and 193
in the second.
