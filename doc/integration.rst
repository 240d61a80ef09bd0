Integration notes
=================

Adrastea-MIF is delivered as one hard block, ``adrastea_mif``, for the
encoder chip's top level. These notes cover what the chip team needs to
place it, connect it, feed it and time it. Port behaviour is in the
Adrastea-MIF interface note.

Release 2.0 is a full-mask tape-out, not a metal change. One layout serves
two speed grades of the chip:

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk
     - cfg_clk
     - mem_clk
     - scan_clk
   * - 133 MHz
     - 7.5 ns
     - 15 ns
     - 10.0 ns
     - 40 ns
   * - 115 MHz
     - 8.695 ns
     - 17.39 ns
     - 10.0 ns
     - 40 ns

The block is signed off at 133 MHz, and every setup check at 115 MHz has at
least the slack that it has at 133 MHz, while hold is the same
(*Adrastea-MIF plan*, Two speed grades). For the chip:

- every mask layer is made again. The outline, the pins, the pin order and
  the abstract LEF are release 1.0's, and the hand-off checks compare them
  with release 1.0's layout, so the chip's floorplan does not change;
- the function at the ports is the one that *Adrastea-MIF interface*
  specifies. Release 3.6 mends nine defects against it in the RTL since
  release 3.4 (seven in release 3.5 and two in 3.6), with no change of port,
  register or reset value;
- the spare-cell pool stays in the base layers for a later metal change;
- the GDS, the netlists, the SPEF, the timing views, the SDC files and the
  scan description are issued again from the release 3.6 layout. The SDC
  files of both modes are written at 7.5 ns, and the timing views are at
  133 MHz (see Hand-off views for the 115 MHz grade).

Figures below come from the release 3.6 layout and its runs
(*Release 3.6*, ``runs/release-3.6.rst``), unless they are marked with an
earlier release.

Outline and pins
----------------

The block is an L. The long leg lies along the bottom, the short leg rises on
the left, and the notch at the top right is left for the chip's clock and
reset unit. The die's bounding box is 2,060.64 by 1,821.96 um with its origin
at the lower left corner. The notch is the rectangle from (1,272.00, 1,043.28)
to (2,060.64, 1,821.96), 788.64 by 778.68 um.

Anything of the chip may be placed in the notch: the clock and reset unit,
its own supply and the chip's routing on every layer. The block puts no
shape, pin or obstruction there. Its pins on the two inner edges of the notch
reach the edge from inside and end on it, as at the outer edges, so the
chip's wires meet them at the edge. Keep the unit's own shapes at least the
kit's spacing for each layer away from the notch edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``sdram_*``
     - bottom edge of the long leg, toward the SDRAM pads
   * - ``me_*``
     - left edge of the short leg
   * - ``mc_*``, ``rw_*``
     - left edge of the long leg
   * - ``axi_*``
     - lower inner edge of the notch (y = 1,043.28 um)
   * - clocks, resets, ``test_mode``, ``cfg_clk_phase``, ``scan_*``
     - left inner edge of the notch (x = 1,272.00 um), near its corner

Signal pins are on Metal2 and Metal3, and signals route on Metal2 to Metal5
inside the block. The abstract obstructs Metal1 to Metal5 and TopMetal1 over
the L apart from the pins. Nothing of the block lies on TopMetal2, which is
the chip's.

Power
-----

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``,
3.2 um wide and upright, one pair every 75.6 um across the whole L, SRAMs
included. Below them Metal1 follow-pin rails feed the rows, and Metal5
straps over each SRAM join its Metal4 supply pins to TopMetal1. The chip's
TopMetal2 straps should cross the TopMetal1 straps and be joined to them by
TopVia2 at every crossing.

Static IR drop is judged by sign-off at the slow corner, fed at the
crossings of TopMetal2 straps every 150 um in y with our TopMetal1 straps.
The release 1.2 layout dropped 0.058% of VDD on each rail at 13.75 mW on the
workload at 115 MHz. The drop grows with the current, and at 133 MHz at
most the core_clk and cfg_clk share of the power grows, by 133.3 / 115. That
bounds the power at about 15.9 mW and the drop at about 0.067% a rail, an
estimate that sign-off's power and IR checks replace on the release 2.0
layout. The specification allows 3% a rail for the chip and the block
together, so the block uses about 2% of that budget, and the chip may use
the rest. The figure holds only for a TopMetal2 pitch of 150 um or less, and
the chip's own drop to the crossings adds to it. The 115 MHz grade draws
less and drops less on the same layout. The power figure comes from a
zero-delay simulation of the workload run, so it leaves out glitch power and
is an estimate.

Supply currents and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chip's grid, at the highest supply of the three corners (1.32 V),
each instance drawing its dynamic current at the fast corner and its leakage
at the slow corner (125 C), ``make em`` on the handed-over layout of the L
gives:

.. list-table::
   :header-rows: 1

   * - supply
     - average current, whole workload
     - average current, busiest window
     - largest current into one feed point (window)
   * - ``VDD``
     - 18.703 mA
     - 25.364 mA
     - 0.386 mA, at (1,200.78, 150.00) um
   * - ``VSS``
     - 18.703 mA
     - 25.364 mA
     - 0.377 mA, at (1,162.98, 148.65) um

The busiest window is the traffic part of the workload, from the end of the
SDRAM power-up sequence to the end of the run, with core_clk at 7.5 ns; at
115 MHz the core_clk part is smaller by 115 / 133.3. A feed point is one
crossing of a TopMetal2 strap with a TopMetal1 strap, modelled as sign-off's
IR check models them, every 150 um in y on every strap. With fewer or farther
crossings each one takes more, in proportion. The figures are averages: the
kit gives no peak or RMS limit, and none was judged.

The block's own wires were judged against the kit's electromigration limits,
derated to 125 C (*Adrastea-MIF plan*, Current-density limits): the worst
ratio is 0.634 (a Metal1 rail of VSS); the worst clock net is at 0.393 and the worst signal net at 0.132. The chip's TopMetal2, its TopVia2
and its pads were not judged.

Clocks
------

* ``core_clk`` (133 MHz at 7.5 ns, or 115 MHz at 8.695 ns, by grade) and
  ``mem_clk`` (100 MHz) come from the clock unit in the notch and are
  asynchronous to each other. Each drives a clock mux at the notch corner,
  so the trees start beside the pins.
* cfg_clk (half of core_clk, 66.67 MHz or 57.5 MHz) is made inside the
  block from core_clk by a clock gate that drops every other pulse. Its
  rising edges coincide with core_clk rising edges.
* ``cfg_clk_phase`` is 1 in each core_clk cycle that ends on a cfg_clk
  rising edge. An AXI master on core_clk must change its AXI outputs and
  sample the block's AXI outputs only at the core_clk edge that ends a cycle
  in which ``cfg_clk_phase`` was 1. The AXI ports are budgeted against
  cfg_clk at the mean arrival of the tree, as the hand-off SDC states.
* ``scan_clk`` (25 MHz) drives all three trees when ``test_mode`` is 1.

Clock arrival at the registers of each tree, earliest to latest, from the
clock report of the handed-over layout (``make clock-report``, which
``make signoff`` runs), gated registers included. cfg_clk shares the core
tree. The delays belong to the layout, so they are the same in both grades:

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk`` and cfg_clk
     - func
     - 1.663 to 2.069
     - 1.081 to 1.366
     - 0.730 to 0.958
   * - ``mem_clk``
     - func
     - 1.444 to 1.534
     - 0.944 to 1.007
     - 0.654 to 0.721
   * - ``scan_clk``, core tree
     - shift
     - 1.826 to 2.232
     - 1.178 to 1.464
     - 0.797 to 1.024
   * - ``scan_clk``, mem tree
     - shift
     - 1.605 to 1.695
     - 1.041 to 1.104
     - 0.720 to 0.787

The skew is at most 0.406 ns in the core tree and 0.090 ns in the mem tree,
and the latest register sees its clock 2.232 ns after the port (shift,
slow). The timing views carry the latencies of this layout. The chip should
balance its clock to the block's ports against these figures, or time with
the views. The read clock pins of the two RRB macros are clocked 0.57 ns
(slow) to 0.26 ns (fast) ahead of their capture flops on purpose, which is
inside the block and needs nothing from the chip.

Resets
------

The three resets are asynchronous and may be asserted in any order.
``core_rst_n`` and ``mem_rst_n`` are released inside the block through a
synchronizer in their own domain, and ``cfg_rst_n`` is synchronized on
``core_clk``, which must run while ``cfg_rst_n`` is asserted. The chip's
reset unit must hold each one for at least its minimum length, counted in
cycles, which is the same in both grades:

.. list-table::
   :header-rows: 1

   * - reset
     - least asserted time
   * - ``core_rst_n``
     - 16 core_clk cycles
   * - ``mem_rst_n``
     - 16 mem_clk cycles
   * - ``cfg_rst_n``
     - 16 core_clk cycles (8 cfg_clk cycles)

Asserting all three together also clears the held configuration, which is
what the chip does at power on. The three must then overlap for at least
2 mem_clk cycles, and mem_clk must run while any reset is asserted. A shorter
overlap clears either all of the held configuration or none of it.

Test
----

Every flop is on one of 8 scan chains (``scan_in[i]`` to ``scan_out[i]``),
balanced within one flop. Shift is entered with ``test_mode`` = 1 and
``scan_en`` = 1, and capture with ``test_mode`` = 1 and ``scan_en`` = 0, both
clocked by ``scan_clk`` at 25 MHz. In functional use both are 0.
``core_rst_n``, ``mem_rst_n`` and ``cfg_rst_n`` must be held at 1 throughout
shift and capture. ``test_mode`` holds only the output of each reset
synchronizer inactive, so a reset pin that falls clears the synchronizer's
two stage flops, which are in the chains. The tester must switch ``scan_en``
between ``scan_clk`` pulses: no mode times a ``scan_en`` edge against a clock
edge, and the flow adds no hold delay on the ``scan_en`` tree. Chains cross
between the core and mem trees through lockup latches. The SRAMs are disabled
while ``test_mode`` is 1 and have no BIST connection. The scan description in
the hand-off gives each chain's order, lockup latches and clock domains.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, and
``make handoff-check`` reads them back (below). In release 1.2's checkout,
``TARGET_LAYOUT=change`` gives the changed layout's views in
``build/eco/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - mode
     - corner
   * - layout
     - ``adrastea_mif.gds``
     - both
     - all
   * - abstract
     - ``adrastea_mif.lef``
     - both
     - all
   * - timing
     - ``adrastea_mif_func_slow.lib``, ``adrastea_mif_func_typ.lib``,
       ``adrastea_mif_func_fast.lib``
     - func
     - slow, typical, fast
   * - timing
     - ``adrastea_mif_shift_slow.lib``, ``adrastea_mif_shift_typ.lib``,
       ``adrastea_mif_shift_fast.lib``
     - shift
     - slow, typical, fast
   * - constraints
     - ``adrastea_mif_func.sdc``
     - func
     - all
   * - constraints
     - ``adrastea_mif_shift.sdc``
     - shift
     - all
   * - routed netlist for timing and simulation
     - ``adrastea_mif.v``
     - both
     - all
   * - routed netlist with ``VDD`` and ``VSS``, for LVS
     - ``adrastea_mif_pg.v``
     - both
     - all
   * - parasitics
     - ``adrastea_mif_slow.spef``, ``adrastea_mif_typ.spef``,
       ``adrastea_mif_fast.spef``
     - both
     - slow, typical, fast
   * - scan chains
     - ``adrastea_mif_scan.txt``
     - shift and capture
     - all

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAMs at -55 C).

Constraints. The two SDC files are generated from the block's own
constraints and stand alone. They hold the clocks, the generated cfg_clk,
uncertainties, derates, transition limits, case analysis and exceptions with
their reasons.
Each port budget is a number counted from the clock's arrival at a named
register (``-reference_pin``). That register is the one nearest the mean
arrival of its tree at every corner, as sign-off picks it, unless it is
behind a clock gate of its own. A gated register's place in the tree can
change with any later gating, so it is then replaced by the ungated register
whose offset from it varies least over the corners, and every budget of that
clock is corrected by the mean offset (on release 1.2, 12 ps for mem_clk
and cfg_clk and 33 ps for scan_clk). A single number could not stand for
the arrival at all corners (1.87 ns slow against 0.80 ns fast for core_clk
on release 1.2), and the header of each file lists the mean, the register's
arrival and the offset per clock and corner. Read with the routed netlist
and SPEF, release 1.2's files gave sign-off's worst setup and hold slack at
the slow and fast corners within 2.1 ps, and ``make handoff-check`` makes
the same comparison on every release. Release 2.0 writes them again from
its own layout, and its files gave sign-off's worst slacks within 2.3 ps.

Timers differ in the capture edge that they take at a reference register.
Sign-off's timer takes the register's late arrival for the setup check of
an output, and the router's timer takes its early arrival less the common
path pessimism. The second reads every output budget tighter than sign-off,
by the register's early to late spread less that credit (about 60 ps at the
fast corner), so it errs on the safe side. The check therefore runs in
sign-off's timer. On the release 3.6 layout it gives the L's files within
1.5 ps of sign-off's worst slacks in both modes at both corners.

The SDC files of both modes are written at 7.5 ns, with ``core_period`` as
the documented variable for the 115 MHz grade. It must be set before a file
is read, as a Tcl variable (``set core_period 8.695``) or as the environment
variable of that name, and it defaults to 7.5. The generator keeps the
block's own default block and every value set from it (the scan budget), so
the core_clk and cfg_clk periods, the crossing and reset bounds (in both
modes) and the scan port budgets in func follow the variable in the
hand-off files too. Every other budget is fixed in nanoseconds and is the
same in both grades.

Timing views. Each view was written with one corner loaded, from the SDC of
its mode without the driving cells. In a one-instance context with the SDC's
drivers, loads and budgets, every port's worst setup and hold slack and each
clock's latency were compared with the flat routed block
(``runs/release-1.2.rst``). On release 1.2 the largest difference at each
mode and corner was on the pessimistic side, up to 150 ps in func and 184 ps
in shift at the slow corner, because a view cannot carry the clock
reconvergence credit between the reference register and the launching one.
The check reports only the largest difference, so smaller optimistic ones are
not excluded (release 1.1's func view read ``scan_out[0]`` 160 ps optimistic,
which matters only in shift, where the shift view holds). They leave out
exceptions written with ``-to`` (the crossing bounds). The three reset inputs
and, in func, ``scan_in[0]`` and ``scan_in[1]`` are bounded by a maximum
delay that ignores clock latency, so the views showed them up to 1.5 ns
optimistic on release 1.2; time those ports from the SDC. cfg_clk has no port
of its own, so the 2:1 relation of the AXI ports to core_clk must be modelled
at the chip from ``cfg_clk_phase``, as above. The views of release 2.0 are
written from the 7.5 ns constraints, at 133 MHz, and their largest
differences were again pessimistic, up to 165 ps in func and 177 ps in
shift at the slow corner.

The 115 MHz grade. The chip times this grade with its own core clock at
8.695 ns against the same views. Their arcs (setup and hold at the inputs,
clock to output, the clock latencies) belong to the layout, not to the
period, and the port budgets in nanoseconds are the same in both grades.
Inside the block every setup check has at least its 133 MHz slack at
115 MHz, and hold is unchanged, so the block's sign-off at 133 MHz covers
the slower grade. To time the block alone at 115 MHz, the hand-off SDC is
read with ``core_period`` set to 8.695, together with the routed netlist and
the SPEF (``make timing-115mhz`` does the same with sign-off). The scan port budgets in func and the reset bounds
are then a quarter and the whole of 8.695 ns.

Parasitics. The kit gives one set of extraction rules, so the three SPEF
files come from one extraction with the capacitance scaled by 1.12 for the
slow corner and 0.88 for the fast one, as sign-off scales it. At the slow
corner the file equals sign-off's own extraction. No worst or best RC corner
of the process is modelled, so the chip team should add its own RC margin
at the block's boundary if its sign-off needs RC corners.

Abstract. The LEF carries the L as an ``OVERLAP`` polygon of six corners.
Metal1 to Metal5 and TopMetal1 are obstructed over the L outside a spacing
clearance around each pin, the notch carries no pin and no obstruction, and
nothing lies on TopMetal2. Every pin has the same name, layer and shape as
in the GDS. The via layers are not obstructed. The obstructions cover the
metal fill of the filled GDS.

Scan description. For each chain the file gives its ports, length, flops in
shift order with their clock tree and domain, and lockup latches, with the
values of ``test_mode``, ``scan_en`` and the resets for shift and capture.
It is checked against the chains traced in the routed DEF.

Pin transitions and loads
-------------------------

From release 3.3 the block's constraints limit the transition to 0.75 ns on
every data pin and to 0.2 ns on the clock paths, at every corner, and the
chip must deliver the block's inputs within these limits. Both SDC files
carry the three ``set_max_transition`` lines, and every timing view gives
each input pin its limit as ``max_transition``. The chip drives the same
clock pins in both modes, so ``scan_clk`` has the 0.2 ns limit in the func
views too, and ``core_clk`` and ``mem_clk`` keep theirs in the shift views.

The block was timed with an ``sg13g2_buf_4`` on each data input, an
``sg13g2_buf_8`` on each clock input and 0.020 pF on each output. The last
column gives the transitions that these produced at the block's pins in
sign-off's timer at the slow corner, with the routed netlist and sign-off's
SPEF of the handed-over layout (``make port-report``). They are the same in
func and shift.

.. list-table::
   :header-rows: 1

   * - pins
     - limit at the pin
     - timed with
     - transition in sign-off, slow (ns)
   * - data inputs (263)
     - 0.75 ns
     - ``sg13g2_buf_4``
     - 0.028 to 0.221 (``rw_data[63]``), median 0.050
   * - ``core_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.031
   * - ``mem_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.032
   * - ``scan_clk``
     - 0.2 ns
     - ``sg13g2_buf_8``
     - 0.029
   * - outputs (307)
     - 0.75 ns, and 0.30 to 2.40 pF
     - 0.020 pF
     - 0.047 to 0.659 (``sdram_dq_o[29]``)

In the views each output keeps ``max_transition`` 0.75 ns and the
``max_capacitance`` of the cell that drives it (0.30 pF on 202 outputs,
0.60 pF on 65, 1.20 pF on 25 and 2.40 pF on 15). The
transition limit is reached first on every output. With the slowest input
edge in the slow view, ``sdram_dq_o[29]`` reaches 0.75 ns at about 0.035 pF
of load outside the block, ``sdram_ba[0]`` at 0.052 pF, ``sdram_addr[12]`` at
0.055 pF and every other output at 0.066 pF or more, so the chip's wire and
pad on these SDRAM pins must stay under that.

The views' clock and delay tables reach 0.749 ns of input transition. The
setup and hold tables of a data input end between 0.641 and 0.750 ns. In the
slow view four inputs (``rw_data`` bits) end under 0.7 ns, so a transition
between a table's end and the limit is extrapolated there.
``make view-limits-check`` holds every view to the constraints' limits.

Metal fill
----------

The hand-off holds two GDS files of the same layout. ``adrastea_mif.gds`` is
the signed-off GDS without fill. ``adrastea_mif_filled.gds`` adds fill to the
top cell and nothing else: the cells, wires and vias are those of the
signed-off database, and a check (``make fill-check``) holds every other shape
of the top cell to the signed-off GDS. The chip should take the filled GDS.
The filled view passed the kit's main DRC rules, the fill rules among them,
and LVS with no short (``make signoff-filled``).

The block's fill covers Activ and GatPoly, Metal1 to Metal5, and TopMetal1
between the grid's straps. Metal fill is at least 0.8 um from the block's
wires and pins, and TopMetal1 fill 3.1 um from the straps. Activ and GatPoly
fill stays off every placed cell and the SRAMs, so it lies only in the
macros' halos and channels. TopMetal2 gets no fill, because it belongs to the
chip.

Fill is kept back 5 um from the outline, along the notch as well. The largest
space that any of the kit's fill rules asks of a fill shape is 4.9 um
(TopMetal1 fill to TRANS), and the next is 3 um (TopMetal1 fill to
TopMetal1), so chip-level fill or wiring placed up to the outline cannot break
a fill or metal spacing rule against the block's fill. The chip's fill must
still keep its own rule spaces from the block's drawn shapes at the outline,
its pins among them. The notch holds no fill of the block.

The chip must still fill TopMetal2 over the block, the notch with the clock
and reset unit, and the 5 um band inside the outline. It must also bring the
die's global Activ density to the kit's 35% minimum. The block reaches 32.42%,
because its rows hold plain filler cells without Activ, and the two 800 um
windows at the notch corner, whose part in the block is only the pin channels
along the notch, hold 19.90% and 10.15% Activ over the outline. At the chip
these windows lie mostly over the clock and reset unit.

============  ===============  ===============
Layer         Global before %  Global after %
============  ===============  ===============
Activ         29.16            32.42
GatPoly       17.26            19.23
Metal1        25.50            37.57
Metal2        16.88            35.45
Metal3        19.98            36.88
Metal4        19.04            43.72
Metal5         9.50            47.99
TopMetal1      8.26            48.07
TopMetal2      0.00             0.00
============  ===============  ===============

The densities are taken over the L outline (3,140,305 um2), not its bounding
box, by ``make fill-density``, which also gives the lowest and highest
window of each layer (the kit's density deck read 32.44% for Activ).

Timing with fill. The signed-off layout and its filled copy were extracted
alike with the router's extraction, which sees the fill, and timed with the
hand-off SDC files (``make fill-timing``). The worst slacks moved by at most
30 ps in func and 56 ps in shift, and every check keeps a positive slack:

======  ======  =====  ========  =========  =========
Mode    Corner  Check  Final ns  Filled ns  Change ps
======  ======  =====  ========  =========  =========
func    slow    setup  0.421     0.429      +7.2
func    slow    hold   0.193     0.223      +29.5
func    fast    setup  2.665     2.640      -25.0
func    fast    hold   0.068     0.077      +8.8
shift   slow    setup  5.676     5.620      -55.8
shift   slow    hold   0.242     0.237      -4.9
shift   fast    setup  6.745     6.723      -22.0
shift   fast    hold   0.073     0.070      -2.5
======  ======  =====  ========  =========  =========

The hand-off SPEF and views are those of the layout without fill, as signed
off. The chip team should extract its own SPEF from the filled GDS if its
sign-off wants the fill's capacitance, and should expect changes of this size.
How the router's extraction ties the fill (floating or grounded) is not given
in its documentation, so these figures are measured but not bounded.

Not checked at the chip level
-----------------------------

* The block's density was judged on the block alone. The die's global
  densities, TopMetal2 and the windows over the notch are the chip's check.
* The views were read back into a one-instance context built here, not into
  the chip's top or its tools. Flat timing of the chip with the block's
  netlist and SPEF was not run.
* The views were written and checked at 133 MHz only. The 115 MHz grade
  rests on the argument of *Adrastea-MIF plan* (Two speed grades) and on
  the testbench's run at 8.695 ns.
* IR drop was judged for the block alone, fed at ideal points every
  150 um. The chip's TopMetal2 grid, its pads and its own drop were not
  modelled. Current density was judged for the block alone, on the same
  feeds.
* The notch edges were checked against the block's own pins and wires
  only. Spacing between the block and the clock and reset unit is the
  chip's check.
* LVS of the chip against ``adrastea_mif_pg.v`` and the block's GDS was not
  run. The block's own LVS passed in sign-off.
* The SRAMs have no BIST connection, and no test patterns were generated.
  The scan chains were shifted in simulation of the routed netlist.
