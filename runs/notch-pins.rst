Pins on the notch edges
=======================

The AXI4-Lite pins lie on the lower inner edge of the notch (106 pins on
Metal2) and the clock, reset, test and scan pins on its left inner edge
(25 pins on Metal3). Each pin ends on the edge from inside, as a boundary
pin of a hard block does, so that the clock and reset unit in the notch can
meet it there. Until now the router's checker reported one short for every
one of these pins, in the route and again in the ECO.

Markers
-------

The route of commit ``312d827`` ended with::

    [INFO DRT-0199]   Number of violations = 131.
    Viol/Layer      Metal2 Metal3
    Short              106     25

and its marker report held entries such as::

    violation type: Short
        srcs: net:core_clk obstruction:
        bbox = (1271.9990, 1055.7800) - (1272.0010, 1055.9800) on Layer Metal3

Every marker is 0.002 um wide and centred on an inner edge of the notch
(x = 1272.000 on Metal3, y = 1043.280 on Metal2), and its length is the
0.2 um face of one pin.

Cause
-----

When the floorplan is made on a polygon die, the notch is covered by one
obstruction on every layer, from (1272.000, 1043.280) to (2060.640,
1821.960), flush with both inner edges. A notch pin ends on the same line,
so it shares its outer face with the obstruction and no area. The checker
counts that contact as a short and draws it 1 nm either side of the edge.

Nothing crosses the outline. On the layout of ``312d827`` the new notch
check found all 131 pins ending on an edge and none of 1,253,528 wire shapes
touching the notch, and a KLayout query of the GDS found no area of any
layer inside the notch. The flow deletes routing obstructions before it
writes the final DEF, which is why sign-off's routing check, reading that
DEF, never saw the markers.

Fix
---

The floorplan script now rebuilds the notch obstruction on Metal2 and
Metal3 with a landing in front of each notch pin. A landing is 0.21 um deep
and reaches 0.21 um past each side of the pin, because the checker holds
the obstruction to the layer's spacing, which is 0.21 um at a parallel run
under 1 um. The other layers keep the whole notch obstruction, and no pin
has moved.

We chose the depth with the checker alone on the routed database of
``312d827``:

.. list-table::
   :header-rows: 1

   * - landing depth x side clearance (um)
     - markers
   * - none (flush obstruction)
     - 131 shorts
   * - 0.001 x 0
     - 262 shorts, 131 spacing
   * - 0.005 x 0.005
     - 393 spacing
   * - 0.005 x 0.21
     - 131 spacing
   * - 0.21 x 0.21
     - 0

The landings lie outside the die, so a wire in one would leave the outline.
``make check-notch`` fails on that, on a pin or wire that crosses or runs
along a notch edge, on a pin that stops short of its edge, and on any marker
in the reports of the route and the ECO.

Results
-------

The flow gives the same final DEF for the same commit (``312d827`` was built
twice), so the differences below come from the change. The two layouts are
the same through the floorplan and first differ at global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - ``312d827``
     - with landings
   * - router markers, route and ECO
     - 131 and 131
     - 0 and 0
   * - notch pins ending on an edge
     - 131
     - 131
   * - wire shapes meeting the notch
     - 0 of 1,253,528
     - 0 of 1,259,650
   * - routed, worst setup and hold (ns)
     - +1.000, +0.015
     - +0.993, -0.063
   * - after the ECO, worst setup and hold (ns)
     - +1.000, +0.080
     - +0.993, +0.087
   * - sign-off slack, worst setup and hold (ns)
     - +1.005, -0.014 (FAIL)
     - +0.993, +0.0003 (PASS)
   * - hold buffers (area, share of cells)
     - 1,062 (12,421 um2, 1.78%)
     - 1,063 (13,015 um2, 1.86%)
   * - hold buffers on 2:1 paths, SRAM inputs, shift hops, other (um2)
     - 22, 9,021, 0, 3,378
     - 145, 9,589, 0, 3,280
   * - core skew and insertion, func slow (ns)
     - 0.132, 1.651
     - 0.119, 1.722

The routed and post-ECO figures are the finish reports of the two flow
variants (``6_finish.rpt``, fast and slow corners together). The routed
hold miss after the change is one removal check, from
``u_resets.u_hold_sync.stage[1]`` to the reset of
``u_cfg_cdc.hold_core_cfg[83]`` at the fast corner, which the ECO mends.

The worst hold in sign-off is in shift at the fast corner in both layouts,
on scan hops into synchronizer stages. Before the change it missed by 14 ps
at ``u_cpl_cdc.u_write_sync.stage[2]`` (3 endpoints). After it the worst is
``u_cfg_cdc.acknowledge`` into ``u_cfg_cdc.u_mem_to_cfg.stage[1]`` with
+0.3 ps, which passes but leaves no margin. The hold-buffer script, with its
own extraction, puts that corner at -0.021 ns before and -0.008 ns after.

On the new layout ``make check-notch``, ``make check-floorplan`` (21
passed), ``make ci-place``, ``make signoff-early``, ``make clock-report``
and ``make hold-buffers`` passed, and ``signoff run --only`` passed slack,
routing, electrical, clocks, antenna, placement, macros and grid. The whole
sign-off (DRC, LVS, equivalence, crossings, power and IR among its checks),
the scan shift and reset simulations and the hand-off views were not run.

Note for integration: the unit in the notch must keep its own Metal2 and
Metal3 0.21 um off each notch pin, except where it lands on the pin.
