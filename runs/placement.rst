Placement on the designed floorplan
===================================

The flow was run through detailed placement on the L-shaped floorplan at
the real clocks, on the RTL at ``QUEUE_DEPTH`` 14 (29,965 cells from
synthesis, 6,305 flops).

Floorplan, from ``build/layout/floorplan.rpt``::

    cells_um2 522023.3
    scan_estimate_um2 91714.3
    macros_um2 975322.7
    strip_scale 0.9461
    die_bbox_um 2060.640 1821.960
    notch_um 788.640 778.680
    core_area_um2 3057296.7
    utilization_pct 51.98

The bounding box is 2,060.6 by 1,822.0 um (3.754 mm2), the notch 788.6 by
778.7 um, and the L-shaped core 3.057 mm2. Starting utilization after the
scan swap is 51.98% against the target of 52%.

Timing after placement at the slow corner with ideal clocks, 5% OCV and the
specification's uncertainty (``build/layout/place_report.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
     - worst endpoint
   * - core_clk
     - +1.07
     - ``u_rrb_ctrl.read_capture[63]`` (RRB read data into the capture flop)
   * - mem_clk
     - +2.23
     - ``u_scheduler.precharge_count[16]`` (the one-cycle pick)
   * - cfg_clk
     - +3.47
     - ``u_cfg_cdc.hold_core_cfg[107]``

TNS is 0 on every clock, so placed timing is within 5% of every period with
room to spare. The RRB capture path is the tightest, as the plan's budget
foretold: 6.6 ns of access leave about 1.5 ns for wire, setup and skew.

Global routing on the placed design reported 60 gcell edges over the
adjusted capacity by 68 tracks, all with free tracks, around the command
queue's age matrix at the bottom right (1,951 to 1,958 um, 439 to 446 um).
The queue and scheduler were placed together there, to the right of the
bottom strip's middle, because flat synthesis leaves most cells without a
module name to fence by; no fence was needed for timing.

An earlier placement of a partly finished netlist (30,766 cells at depth 16)
gave +1.07 ns on core_clk and +1.89 ns on mem_clk, with 17 gcell edges over
capacity.
