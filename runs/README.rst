Runs
====

One row a run that decided something. Setup and hold are the worst slack
at the slow and fast corners of the stage's own timing (ideal clocks before
the tree); overflow is global routing's; DRC is the router's checker; area
is standard-cell area without fill. The hold buffers are counted on the
routed layout by the project's own script (make hold-buffers), by the
path class that each buffer serves.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - hold buffers, share of cell area
     - hold-buffer area on 2:1 / SRAM inputs / shift hops / other (um2)
     - record
   * - first synthesis, depth 14 to 16
     - synthesis
     - -0.19 to -1.10 / -1.5 to -35.7 (estimate)
     - 
     - 
     - 
     - 515,290 to 533,185
     -
     -
     - synthesis-queue-depth.rst
   * - synthesis, depth 14 (``50f865b``)
     - synthesis
     - -0.33 / -5.18 (estimate)
     - 
     - 
     - 
     - 522,023
     -
     -
     - synthesis-queue-depth.rst
   * - placement (``50f865b``)
     - detailed placement
     - +1.07 / 0
     - 
     - 60 gcell edges over the adjusted capacity, all with free tracks
     - 
     - 613,738 with the scan estimate
     -
     -
     - placement.rst
   * - first routed pass (``523fdd0``)
     - GDS
     - +0.91 / 0
     - +0.03
     - 48 gcell edges by 54 tracks
     - 131 notch markers
     - 705,509
     - not measured
     - not measured
     - first-layout.rst
   * - first whole sign-off (``c5d8f3b``)
     - sign-off
     - +1.03 / 0
     - +0.06
     - 0
     - 131 notch markers (router); 0 (sign-off)
     - 693,611
     - 1.70%
     - 21.8 / 9,264.3 / 0.0 / 2,516.6
     - first-layout.rst
   * - layout with the stitch fixes (``5040231``)
     - GDS
     - +1.06 / 0
     - +0.034
     - 0
     - 131 notch markers (router); 0 (sign-off)
     - 694,389
     - 1.65%
     - 65.3 / 8,542.2 / 7.3 / 2,854.1
     - first-layout.rst

   * - final whole sign-off (``274ba3b``)
     - sign-off, SIGNOFF PASS
     - +1.04 / 0
     - +0.020
     - 0
     - 131 notch markers (router); 0 (sign-off)
     - 694,759
     - 1.65%
     - 65.3 / 8,542.2 / 7.3 / 2,854.1
     - signoff-final.rst

   * - hold reset from one mem_clk flop, shift hold in the ECO (``2b0e315``)
     - GDS, slack and electrical checks
     - +1.005 / 0
     - +0.054
     - 0
     - 131 notch markers (router)
     - 697,816
     - 1.87%
     - 21.8 / 9,021.2 / 177.8 / 3,846.5
     - hold-reset.rst

   * - notch landings (``8d6fd3b``)
     - GDS, slack, electrical, routing, crossings and antenna checks
     - +0.993 / 0
     - +0.053
     - 0
     - 0 (router and sign-off)
     - 700,221
     - 1.97% (the release layout)
     - 145.2 / 9,589.1 / 219.5 / 3,855.6
     - notch-pins.rst

   * - release 1.0, whole sign-off (``51956df``)
     - sign-off, SIGNOFF PASS; extra DRC rules clean
     - +0.993 / 0
     - +0.053
     - 0
     - 0 (router and sign-off)
     - 700,221
     - 1.97%
     - 145.2 / 9,589.1 / 219.5 / 3,855.6
     - release-1.0.rst, drc-extra.rst

   * - first gated layout, 93 clock gates (``c4fceb5``)
     - GDS, slack, clocks, electrical, power, equivalence and crossing checks
     - +1.009 / 0
     - +0.068
     - 0
     - 0 (router)
     - 704,584 (hold-buffer report)
     - 1.81%
     - 50.8 / 8,177.5 / 123.4 / 4,389.0 (no gate-enable buffer)
     - clock-gating.rst

   * - release 1.1, whole sign-off (``57d414c``)
     - sign-off, SIGNOFF PASS with the power goal and the frozen check
     - +1.105 / 0
     - +0.053
     - 0
     - 0 (router and sign-off)
     - 704,229
     - 1.87%
     - 2,048.5 / 6,276.0 / 381.0 / 4,488.9 (7.3 of it on a gate enable)
     - release-1.1.rst
   * - release 1.2 base, first placed pool, early sign-off
     - placement; FAIL constrained, 45 spare clock pins left open by the
       pool script
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.2-base.rst
   * - release 1.2 base, whole sign-off (``cc7cc6f``, again on ``df65d59``)
     - sign-off, SIGNOFF PASS with the power goal and the frozen check
       against release 1.0
     - +1.125 / 0
     - +0.048
     - 1 track on 1 gcell edge
     - 0 (router and sign-off)
     - 722,222 (10,206 of it spare cells)
     - 2.26%
     - 2,494.8 / 7,381.0 / 390.1 / 6,067.4 (7.3 of it on a gate enable)
     - release-1.2-base.rst
   * - release 1.2, metal change on the base (``cc7cc6f``, again on ``df65d59``)
     - sign-off, SIGNOFF PASS with the frozen check against the base
     - +1.125 / 0
     - +0.048
     - (29 nets rerouted)
     - 0 (router and sign-off)
     - 722,222 (unchanged)
     - 2.26%
     - 2,534.7 / 7,381.0 / 350.2 / 6,067.4 (7.3 of it on a gate enable)
     - release-1.2.rst
   * - release 2.0, first placement at 7.5 ns (release 1.2 RTL, 8.695 ns
       netlist)
     - placement; RRB read 10 of 64 endpoints below zero
     - -0.121 / -0.74 (ideal clocks)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-2.0.rst
   * - release 2.0, whole sign-off (layout of ``218e2a8``, with ``--record``)
     - sign-off, SIGNOFF PASS at 7.5 ns with the power and period goals and
       the frozen check against release 1.0
     - +0.274 / 0
     - +0.061
     - 1 track on 1 gcell edge
     - 0 (router and sign-off)
     - 711,183 (6,269 of it spare cells)
     - 1.59%
     - 58.1 / 6,981.8 / 161.5 / 4,129.6 (0 on a gate enable)
     - release-2.0.rst
   * - R, plan floorplan (two-port column from the bottom), first placement
     - placement
     - -0.550 / (ideal clocks; RRB read -0.088)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.0.rst
   * - R, capture flops held, global route
     - route
     - 
     - 
     - 6 tracks on 6 gcell edges
     - 0 (router)
     - 
     - 
     - 
     - release-3.0.rst
   * - R, release 3.0 layout (c95f4a3)
     - sign-off
     - +0.287 / 0
     - +0.049
     - 3 tracks on 3 gcell edges
     - 0 (router and sign-off)
     - 723,580 (13,374 of it spare cells)
     - 1.56%
     - 152.4 / 6,836.7 / 188.7 / 4,077.0 (7.3 on a gate enable)
     - release-3.0.rst
   * - the L, first layout with the transition limits (tree aim 154 ps, ``b16cf54``)
     - sign-off slack and electrical
     - +0.311 / 0
     - +0.059
     - 
     - 
     - 
     - 
     - 
     - release-3.3.rst
   * - the L, release 3.3 layout (6ce2890)
     - sign-off
     - +0.279 / 0
     - +0.051
     - 2 tracks on 2 gcell edges
     - 0 (router and sign-off)
     - 731,330
     - 2.15%
     - 117.9 / 9,400.4 / 290.3 / 5,922.2 (7.3 on a gate enable)
     - release-3.3.rst
   * - R, release 3.3 layout (6ce2890)
     - sign-off
     - +0.241 / 0
     - +0.059
     - 1 track on 1 gcell edge
     - 0 (router and sign-off)
     - 744,653
     - 1.63%
     - 119.8 / 8,074.1 / 212.3 / 3,715.9 (0 on a gate enable)
     - release-3.3.rst
   * - the L, release 3.5 layout (mended RTL)
     - sign-off
     - +0.251 / 0
     - +0.065
     - 0
     - 0 (router and sign-off)
     - 732,335
     - 1.61%
     - 50.8 / 8,083.2 / 50.8 / 3,581.6 (0 on a gate enable)
     - release-3.5.rst
   * - R, release 3.5 layout (mended RTL)
     - sign-off
     - +0.225 / 0
     - +0.061
     - 0
     - 0 (router and sign-off)
     - 748,425
     - 1.48%
     - 58.1 / 7,083.4 / 215.9 / 3,741.3 (0 on a gate enable)
     - release-3.5.rst
   * - the L, release 3.6 layout (``c8e1434``)
     - sign-off
     - +0.444 / 0
     - +0.065
     - 0
     - 0 (router and sign-off)
     - 746,430
     - 1.79%
     - 814.7 / 7,849.1 / 270.3 / 4,418.1 (0 on a gate enable)
     - release-3.6.rst
   * - R, release 3.6 layout (``c8e1434``)
     - sign-off
     - +0.248 / 0
     - +0.068
     - 0
     - 0 (router and sign-off)
     - 743,997
     - 1.67%
     - 246.8 / 7,538.8 / 203.2 / 4,396.3 (7.3 on a gate enable)
     - release-3.6.rst

The testbench's first integration is recorded in testbench-first.rst, the
surviving mutants of 274ba3b in mutants.rst, the hand-off views in
handoff-views.rst, release 1.0's power by split, unit, phase and register
group in power-1.0.rst, the untimed hold buffers in
untimed-hold-buffer.rst, and the mutant tests of release 1.2 in
mutants.rst. Release 3.1 changed no layout; its runs (sign-off of both
layouts, the hand-off SDC replay, the traffic window and the mutant checks)
are in release-3.1.rst and mutants.rst.
Release 3.4 changed no layout either; its sign-off runs of both layouts and
the current-density check (``make em``) are in release-3.4.rst. Release 3.5's
RTL mends, the reset-domain crossing check and both new layouts are in
release-3.5.rst, and release 3.6's two mends and layouts in release-3.6.rst.
