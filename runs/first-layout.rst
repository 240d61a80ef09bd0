First routed layouts and the first whole sign-off run
=====================================================

The layout flow was taken from the placed design through the clock tree,
hold repair, routing, antennas, fill, GDS and an ECO stage, and the whole
sign-off command was run on the result (layout of commit ``c5d8f3b``, RTL
at ``QUEUE_DEPTH`` 14).

Clock tree
----------

With a fixed buffer distance the tree builder deepened the core tree: at
150 um (its floor) 30 levels and 2.57 to 2.63 ns of latency, at 200 um 23
levels and 2.23 to 2.29 ns, against the limit of 2.7 ns. Without a fixed
distance it built 10 levels with 1.60 to 1.69 ns, so ``CTS_BUF_DISTANCE`` is
left unset. The SRAM clock pins are taken off before the tree and hung on
the leaf nets of their interface flops after it. That first left 13 flop
clock pins at 184 ps of slew at the typical corner (sign-off's limit is
150 ps); the drivers of those leaves are now ``sg13g2_buf_8`` and the
clocks check passes.

Routing
-------

Global routing had no overflow once its reserve was lowered to 0.2 on
Metal2 and Metal3 and 0.05 on Metal4 and Metal5; an earlier pass with the
placer's reserve left 48 gcell edges over capacity by 54 tracks. Antenna
repair put in 70 diodes, and the final check found no violation.

The router's own checker reports 131 markers, all of this form::

    violation type: Short
        srcs: net:core_clk obstruction:
        bbox = (1275.8390, 1059.5600) - (1275.8410, 1059.7600) on Layer Metal3

Each is 0.002 um wide and lies exactly on an inner edge of the notch: 106
on Metal2 along the lower edge (the AXI pins) and 25 on Metal3 along the
left edge (clock, reset, test and scan pins, and 8 wires). The router takes
the region outside the polygon die as an obstruction that touches every pin
on those edges. Sign-off's routing check reruns the checker and reports 0
violations, 0 shorts and 0 opens, so the layout is not held back by these
markers, and the pins stay where the floorplan puts them.

Notch markers against the outline
---------------------------------

The notch markers are a misreading of the polygon die, not an overlap. The
first marker of the route of commit ``312d827`` is set below against the
outline, the pin and the obstruction that the floorplan puts over the notch
(all in um, on Metal3).

.. list-table::
   :header-rows: 1

   * - shape
     - x
     - y
   * - marker (net ``core_clk``)
     - 1271.999 to 1272.001
     - 1055.780 to 1055.980
   * - ``core_clk`` pin
     - 1271.000 to 1272.000
     - 1055.780 to 1055.980
   * - left inner edge of the outline
     - 1272.000
     - 1043.280 to 1821.960
   * - notch obstruction
     - 1272.000 to 2060.640
     - 1043.280 to 1821.960

The pin ends on the edge and the obstruction begins there,
so the two share the line x = 1272.000 and no area. The checker counts that
contact as a short and draws it 1 nm either side. The floorplan now leaves
a landing in the obstruction in front of every notch pin, and the route and
the ECO report no marker (run record "Pins on the notch edges").

Sign-off
--------

The first whole run (``signoff run signoff/adrastea_mif.toml``) gave::

    FAIL  crossings    8 of 10 items passed
        fail synchroniser/u_cmd_cdc.write_gray: ... stage 1 of 2
        (u_cmd_cdc.u_read_sync.stage[0]) must feed one flip-flop of its own
        clock and nothing else, and feeds scan_out[7], ...
    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught

Every other check that finished passed: bench, gatesim, coverage, size,
structure, equiv, rtl, placement, macros, grid, routing, antenna, power,
ir, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions.

Causes and fixes:

* Two chains ended on a synchronizer's first stage. The stitch script
  matched its first-stage pattern against instance names that hold escaped
  brackets, so the pattern never matched; the escapes are now removed
  before the match.
* The stitch script had added a buffer on each scan port, but the resizer
  removed the one on ``scan_in[0]``; the port buffers are now dont-touch.
* The mutation score led to stronger testbench checks (24 of 30 after the
  first round, see ``testbench-first.rst``).

With both layout fixes, ``--only crossings,electrical`` on the new layout
(commit ``5040231``) gave ``PASS crossings 10 of 10`` and ``PASS electrical
19 of 19``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c5d8f3b``
     - ``5040231``
   * - crossings
     - 8 of 10
     - 10 of 10
   * - electrical
     - 18 of 19
     - 19 of 19
   * - worst setup slack, func slow (ns)
     - +1.03 (sign-off)
     - +1.06 (own script)
   * - core skew, func slow (ns)
     - 0.11
     - 0.13
   * - hold buffers, share of cell area
     - 1.70%
     - 1.65%

The kit's extra DRC rules ran single-threaded on this die in the first
run: five of their six decks finished with no marker (the longest after 51
minutes), and the sixth had not finished after 50 minutes. The
configuration now leaves them out, as a release does over 10,000 cells; the
main, front-end and well decks found no marker.
