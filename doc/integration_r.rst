Integration notes for the second chip: derivative R
=====================================================

Derivative R is Adrastea-MIF for the second encoder chip of the family: the
same hard block, ``adrastea_mif``, with the same function, ports, clocks,
modes and speed grades as the first chip's L, on a rectangle that fits
the second chip's slot in its lower right corner. The block's RTL and
netlist are the L's bit for bit; its outline, pin plan, floorplan, grid,
clock trees and closure are its own. Port behaviour is in the Adrastea-MIF
interface note, and what these notes do not say about the clocks, resets
and test is as in the first chip's integration notes.

The views of R are written by ``make VARIANT=R handoff`` into
``build/r/handoff``. Their file names are those of the L's views
(``adrastea_mif.lef``, ``adrastea_mif.gds`` and so on), because the macro is
``adrastea_mif`` on both chips; keep the two chips' view sets in folders of
their own. Figures below come from R's release 3.6 layout and its runs
(*Release 3.6*, ``runs/release-3.6.rst``), unless marked with an earlier
release.

Outline and pins
----------------

The die is a rectangle 2,430.72 um wide and 1,300.00 um high, 3,159,936 um2,
with its origin at the lower left corner. Its right edge faces the chip's
SDRAM pads, its left edge the encoder, and the chip's clock and reset unit
stands above the middle of its top edge. The bottom edge has no pins. The
core inside it is 10.08 um from the left and right edges and 13.07 um from
the top and bottom edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and stretch (um along the edge)
     - order
   * - ``me_*`` (163)
     - left edge, y 660 to 1,270
     - from the top down, by name and bit
   * - ``mc_*``, then ``rw_*`` (190)
     - left edge, y 30 to 640
     - from the top down, by name and bit
   * - ``scan_out``, ``scan_in``, ``scan_en``, ``cfg_clk_phase``,
       ``test_mode``, ``cfg_rst_n``, ``mem_rst_n``, ``core_rst_n``,
       ``scan_clk``, ``mem_clk``, ``core_clk`` (25)
     - top edge, packed 5.04 um apart about its middle (centres at x
       1,154.88 to 1,275.84)
     - from left to right as listed, so that ``core_clk`` is at the right
       end, nearest the clock muxes
   * - ``axi_*`` (106)
     - top edge, x 2,000.72 to 2,400.72
     - from left to right, by name and bit
   * - ``sdram_*`` (89)
     - right edge, y 30 to 1,270, one pin every 13.93 um
     - from the bottom up, in the order of the chip's SDRAM pads below

SDRAM pin order, from the bottom of the right edge up (the plan
``flow/layout_r.toml`` holds the same list, and the floorplan check and the
hand-off LEF check hold the layout to it):

1. byte lane 0: ``sdram_dq_i[0]``, ``sdram_dq_o[0]``, ``sdram_dq_i[1]``,
   ``sdram_dq_o[1]``, and so on to ``sdram_dq_i[7]``, ``sdram_dq_o[7]``,
   then ``sdram_dqm[0]``: each data pad's input and output side by side,
   then the lane's mask;
2. byte lanes 1, 2 and 3 alike (bits 8 to 15 and ``sdram_dqm[1]``, bits 16
   to 23 and ``sdram_dqm[2]``, bits 24 to 31 and ``sdram_dqm[3]``);
3. ``sdram_dq_oe``, the output enable of every data pad;
4. ``sdram_addr[0]`` to ``sdram_addr[12]``;
5. ``sdram_ba[0]``, ``sdram_ba[1]``;
6. ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
   ``sdram_we_n`` (the top pin).

Signal pins are 0.2 um wide on Metal3 on the left and right edges and on
Metal2 on the top edge, 1 um deep from the edge, as on the L; the hand-off
LEF gives every pin's exact shape. Signals route on Metal2 to Metal5 inside
the block. The abstract obstructs Metal1 to Metal5 and TopMetal1 over the
whole rectangle apart from the pins. Nothing of the block lies on TopMetal2,
which is the chip's.

Power grid and feeds
--------------------

As on the L: the supply pins are the block's TopMetal1 straps, ``VDD`` and
``VSS``, 3.2 um wide and upright, one pair every 75.6 um across the whole
rectangle, SRAMs included. Metal1 follow-pin rails feed the rows, and Metal5
straps over each SRAM join its Metal4 supply pins to TopMetal1. The chip's
TopMetal2 straps should cross the TopMetal1 straps and be joined to them by
TopVia2 at every crossing. Sign-off judged the block's static IR drop at
the slow corner fed at the crossings of TopMetal2 straps every 150 um in y
with the TopMetal1 straps (``signoff/adrastea_mif_r.power.toml``, written
from R's final layout): 0.054% of VDD and 0.052% of VSS at 15.99 mW on the
workload at 133 MHz, of the 3% a rail that the specification allows for the
chip and the block together. The figure holds only for a TopMetal2 pitch of
150 um or less, and the chip's own drop to the crossings adds to it.

Supply currents and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chip's grid, at the highest supply of the three corners (1.32 V),
each instance drawing its dynamic current at the fast corner and its leakage
at the slow corner (125 C), ``make em`` on R's handed-over layout gives:

.. list-table::
   :header-rows: 1

   * - supply
     - average current, whole workload
     - average current, busiest window
     - largest current into one feed point (window)
   * - ``VDD``
     - 18.794 mA
     - 25.616 mA
     - 0.289 mA, at (595.98, 449.68) um
   * - ``VSS``
     - 18.794 mA
     - 25.616 mA
     - 0.298 mA, at (558.18, 450.00) um

The busiest window is the traffic part of the workload, from the end of the
SDRAM power-up sequence to the end of the run, with core_clk at 7.5 ns; at
115 MHz the core_clk part is smaller by 115 / 133.3. A feed point is one
crossing of a TopMetal2 strap with a TopMetal1 strap, modelled as sign-off's
IR check models them, every 150 um in y on every strap. With fewer or farther
crossings each one takes more, in proportion. The figures are averages: the
kit gives no peak or RMS limit, and none was judged.

The block's own wires were judged against the kit's electromigration limits,
derated to 125 C (*Adrastea-MIF plan*, Current-density limits): the worst
ratio is 0.794 (a Metal1 rail of VSS); the worst clock net is at 0.430 and the worst signal net at 0.103. The chip's TopMetal2, its TopVia2
and its pads were not judged.

Clock entry and insertion
-------------------------

``core_clk``, ``mem_clk`` and ``scan_clk`` enter at the top middle, and the
clock muxes and the cfg_clk gate stand in the top rows just below them, so
the trees start beside the pins. The clocking (cfg_clk as half of core_clk,
``cfg_clk_phase``, scan_clk on all trees in test mode) is the first chip's.
Clock arrival at the registers of each tree, earliest to latest, from the
clock report of R's handed-over layout (``make VARIANT=R clock-report``,
which ``make VARIANT=R signoff`` runs), gated registers included. cfg_clk
shares the core tree:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk`` and cfg_clk
     - func
     - 1.736 to 1.942
     - 1.133 to 1.264
     - 0.781 to 0.897
   * - ``mem_clk``
     - func
     - 1.573 to 1.671
     - 1.032 to 1.108
     - 0.719 to 0.783
   * - ``scan_clk``, core tree
     - shift
     - 1.866 to 2.072
     - 1.211 to 1.342
     - 0.836 to 0.952
   * - ``scan_clk``, mem tree
     - shift
     - 1.703 to 1.800
     - 1.109 to 1.185
     - 0.774 to 0.838

The skew is at most 0.205 ns in the core tree and 0.098 ns in the mem tree,
and the latest register sees its clock 2.072 ns after the port (shift,
slow). The timing views carry the latencies of this layout. Balance the
chip's clocks to the block's ports against these figures, or time with the
views. As on the L, the read clock pins of the two RRB macros are clocked
0.32 ns (slow) to 0.14 ns (fast) ahead of their capture flops on purpose,
inside the block.

Timing at both grades
---------------------

R is signed off at 133 MHz (core_clk 7.5 ns, cfg_clk 15 ns, mem_clk 10 ns,
scan_clk 40 ns), and the timing views and the SDC files of both modes are
written at 7.5 ns. The 115 MHz grade (core_clk 8.695 ns) is timed on the
same layout by ``make VARIANT=R timing-115mhz``, in a run of its own; every
setup check then has at least the slack that it has at 133 MHz, and hold is
the same (*Adrastea-MIF plan*, Two speed grades). To time the chip at
115 MHz, read the hand-off SDC files with the Tcl variable ``core_period``
set to 8.695 before they are read, as on the first chip.

Constraints
-----------

R's SDC files are written and checked as the L's (*Integration notes*,
Hand-off views). Read in sign-off's own
timer with R's routed netlist and SPEF, they give sign-off's worst setup
and hold slacks within 2.0 ps in both modes at the slow and fast corners. The tightest output budget at the fast corner is that of the
ME port's outputs (3.9 ns after the core_clk arrival at the reference
register, worst at ``me_rsp_valid``). A timer that takes the reference
register's early arrival as the capture edge, less the common path
pessimism, reads that budget 61 ps tighter than sign-off (2.586 against
2.647 ns of slack on R's release 3.0 layout). The release 3.0 check ran in
such a timer, which is why it reported this item as 63.5 ps pessimistic.

Pin transitions and loads
-------------------------

R's SDC files and timing views carry the L's transition limits (*Integration
notes*, Pin transitions and loads): 0.75 ns at every data input and 0.2 ns
at ``core_clk``, ``mem_clk`` and ``scan_clk``, in both modes and at every
corner. The chip must deliver R's inputs within them. R was timed with the
same drivers and load as the L, and sign-off's timer read the transitions
below at the slow corner, with the routed netlist and sign-off's SPEF of
R's handed-over layout (``make VARIANT=R port-report``). They are the same
in func and shift.

.. list-table::
   :header-rows: 1

   * - pins
     - limit at the pin
     - timed with
     - transition in sign-off, slow (ns)
   * - data inputs (263)
     - 0.75 ns
     - ``sg13g2_buf_4``
     - 0.028 to 0.235 (``sdram_dq_i[4]``), median 0.072
   * - ``core_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.029
   * - ``mem_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.029
   * - ``scan_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.026
   * - outputs (307)
     - 0.75 ns, and 0.30 to 2.40 pF
     - 0.020 pF
     - 0.042 to 0.640 (``sdram_dq_o[13]``)

In the views each output keeps ``max_transition`` 0.75 ns and the
``max_capacitance`` of the cell that drives it (0.30 pF on 211 outputs,
0.60 pF on 56, 1.20 pF on 13 and 2.40 pF on 27), and the transition limit is
reached first on every output. The SDRAM data outputs leave the least room.
With the slowest input edge in the slow view, ``sdram_dq_o[13]`` reaches
0.75 ns at about 0.038 pF of load outside the block and ``sdram_dq_o[15]``
at 0.045 pF, the two outputs under 0.05 pF, so the chip's wire and pad on
these bits must stay under that.

The views' clock and delay tables reach 0.749 ns of input transition. In the
slow view the setup and hold tables of 4 inputs (one ``mc_req_pair``, one
``me_req_mby`` and two ``sdram_dq_i`` bits) end under 0.7 ns, and every
other one nearer the limit, so a transition between a table's end and the
limit is extrapolated at those pins.

Metal fill
----------

R's hand-off holds the signed-off GDS without fill and
``adrastea_mif_filled.gds`` with fill in the top cell, built as on the L
(*Integration notes*, Metal fill). The chip should take the filled GDS. It
passed the kit's main DRC rules, the fill rules among them, and LVS with no
short (``make VARIANT=R signoff-filled`` on the handed-over layout). The
fill covers Activ and GatPoly off the cells, Metal1 to Metal5, and TopMetal1
between the straps, kept back 5 um from the outline for the reasons given
for the L. The LEF's obstructions cover the metal fill.

The chip must still fill TopMetal2 over the block and the 5 um band inside
the outline, and bring the die's global Activ density to the kit's 35%
minimum, since R reaches 32.80%. Every 800 um window of R meets the kit's
window rules.

============  ===============  ===============
Layer         Global before %  Global after %
============  ===============  ===============
Activ         28.45            32.80
GatPoly       16.62            19.25
Metal1        25.36            37.56
Metal2        16.92            35.77
Metal3        20.11            37.07
Metal4        19.38            43.60
Metal5         9.64            48.82
TopMetal1      8.26            48.04
TopMetal2      0.00             0.00
============  ===============  ===============

With the fill, extracted by the router's extraction and timed with the
hand-off SDC files (``make VARIANT=R fill-timing``), every check keeps a
positive slack:

======  ======  =====  ========  =========  =========
Mode    Corner  Check  Final ns  Filled ns  Change ps
======  ======  =====  ========  =========  =========
func    slow    setup  0.243     0.242      -0.3
func    slow    hold   0.192     0.218      +26.8
func    fast    setup  2.451     2.436      -14.7
func    fast    hold   0.069     0.082      +13.2
shift   slow    setup  6.312     6.280      -31.9
shift   slow    hold   0.323     0.317      -6.1
shift   fast    setup  7.002     6.989      -13.0
shift   fast    hold   0.086     0.097      +11.3
======  ======  =====  ========  =========  =========

The hand-off SPEF and views are those of the layout without fill.

Not checked at the chip level
-----------------------------

As for the first chip: the views were read back into a one-instance context
built here, not into the chip's top; flat timing of the chip was not run;
IR drop was judged for the block alone at ideal feed points; LVS of the
chip against ``adrastea_mif_pg.v`` and the block's GDS was not run (the
block's own LVS passed in sign-off); the SRAMs have no BIST connection; the
die's global densities and TopMetal2 are the chip's check.
