Release 3.3
===========

Release 3.3 sets transition limits in the constraints and lays both layouts
out again to meet them at the slow corner. The RTL, the outline, the ports
and the pin plan are release 3.2's. The plan derives the limits (Budgets,
Transition limits): 0.75 ns on every data pin and 0.2 ns on the clock paths,
in both modes. They are the SDC's own and stay out of the locked limits.

Release 3.3 is commit ``6ce2890``. On a clean clone of it with an empty
build folder, these ran in turn, the L's hand-off beside R's to save time:

=================================================  ===========================================  =======
command                                            result                                       time
=================================================  ===========================================  =======
``make VARIANT=R signoff``                         ``SIGNOFF PASS adrastea_mif_r: 30 passed``   885 s
``make signoff``                                   ``SIGNOFF PASS adrastea_mif: 31 passed``     1,094 s
``make VARIANT=R handoff handoff-check``           ``handoff-check: all passed``                about 2,210 s
``make handoff handoff-check``                     ``handoff-check: all passed``                2,786 s
=================================================  ===========================================  =======

Every project check and bad case of both ``signoff`` targets passed, the new
``clock-slew`` and ``clock-slew-bad`` among them, and the record check passed
against the figures that ``runs/signoff.csv`` holds from the working build's
runs of the same layouts. The final DEFs are the L
bd566a2fde41c1c431814aaa0fed2506 and R e3c759e257c66ec1eeca6ffb2f54e147,
both power sources were written again from them and equalled the committed
files, and ``git status`` was clean at the end. R's hand-off time is read
from its log, because the run's step list was restarted to start the L's
hand-off beside it.

On the release's layouts (final DEFs equal to the release run's), in the
working build:

- ``make timing-115mhz``: R +0.897 ns func (the scheduler pick, at mem_clk)
  and +7.233 ns shift; the L +1.224 ns func and +7.825 ns shift; the bench
  8.49 mem_clk cycles a burst and 6 core_clk cycles of hit latency on both.
- ``make power-traffic``: R 21.46 mW, the L 21.49 mW.
- ``make drc-extra`` on the unfilled GDS: 862 rules and 0 markers on both
  (2,378 s on R, 3,117 s on the L, at 4 jobs beside other runs).
- ``make drc-extra-filled``: 862 rules and 0 markers on both (2,634 s on R,
  3,278 s on the L).

A first release run on ``416b4c1`` was stopped after its R sign-off had
passed, because the working build's hand-off check then failed on R at
shift hold: the shift SDC counted from an ungated register whose arrival
strayed from the clock's mean by 21 ps over the corners, 7.5 ps over the
check's 5 ps at the fast corner. ``6ce2890`` lets a register behind a gate
that the mode holds open be the reference (below).

CI on a clean clone with an empty HOME printed ``ci: 16 passed, 0 failed``
in 539 s on ``3ba198a``, whose code equals ``6ce2890``'s (it adds only the
tools' notes), and in 517 s on ``8038993``, which adds the README's
release 3.3 rows and this record. The final commit adds only this line.

Before: release 3.2 at the limits
---------------------------------

Release 3.2's layouts were built again from ``ebad385`` (final DEFs equal to
the release's, the L f59090128b13ac0dc5d344c1796e80a9 and R
9a09ef453321d1cef72380ca35ab53b0) and timed with the new constraints on
sign-off's own parasitics (``signoff run --only slack,electrical``, then
``scripts/clock_slew.py``, which reads every pin at every corner and mode).
Data outputs over each slew, at the slow corner in func:

.. list-table::
   :header-rows: 1

   * - layout
     - > 0.5 ns
     - > 0.75 ns
     - > 1.0 ns
     - > 1.5 ns
     - worst data pin
   * - the L, 3.2
     - 1,652
     - 655
     - 205
     - 7
     - 1.700 ns ``_26837_/Y`` (a22oi_1, 5 loads)
   * - R, 3.2
     - 1,706
     - 590
     - 198
     - 5
     - 1.923 ns ``_27746_/Y`` (a22oi_1, 1 load)

The check sorts each output over 0.5 ns by its driver and loads. On the L
(R in brackets): 740 (682) outputs of ordinary logic, 409 (463) ``rebuffer``
buffers from timing repair, 238 (305) scan hops into an SCD pin, 187 (210)
SRAM read data and capture flops, 67 (39) output buffers and 11 (7) reset,
scan-enable and gate-enable fans. The worst of each class::

    the L  other logic       1.700 ns  _26837_/Y (sg13g2_a22oi_1, 5 loads)
    the L  rebuffer chains   1.525 ns  rebuffer5113/X (sg13g2_buf_1, 1 load)
    the L  scan hops         1.275 ns  u_rrb_ctrl.mc_beat[0]/Q (sg13g2_sdfrbpq_1, 4 loads)
    R      capture flops     1.454 ns  u_sw_aligner.capture_data[116]/Q (sg13g2_sdfrbpq_1, 3 loads)
    R      scan hops         1.454 ns  at u_sw_fill.left_column[7]/SCD
    the L  reset and enables 1.060 ns  _29928_/Y (sg13g2_nor3_1, 2 loads)

The worst clock-network pin was 178.7 ps (the L, ``u_wb1`` A_CLK) and
189.5 ps (R, ``u_rrb1`` A_CLK) at the slow corner, under 0.2 ns.

Causes and fixes
----------------

Every class had one cause. With no limit in the SDC, the flow's design
repair held only Liberty's table edge of 2.507 ns, so any driver that met
timing kept its size and its load, however far. Synthesis's single-strength
gates drove several loads each (the a22oi_1 and nor2_1 outputs), the scan
flops' weakest size drove the chain's next SCD pin wherever stitching by
location had put it, R's aligner capture flops, which stand in front of the
SRAM data pins, drove the aligner's muxes and a chain hop besides, and
timing repair's buf_1 rebuffers took one far load each.

The fix is in the stage that owns each of those drivers, by sizing and
buffering against the SDC's limit with a 15% slew margin (sign-off extracts
the slow corner at about 11% more capacitance than the flow estimates). The
design repair's own count of nets over its limit, release 3.2 against 3.3,
the L (R):

.. list-table::
   :header-rows: 1

   * - stage
     - what it owns
     - 3.2
     - 3.3
   * - placement
     - the netlist's drivers and the placed loads
     - 29 (96)
     - 166 (124)
   * - after the tree (a repair that the flow had not run there)
     - loads that the tree and the moved SRAM clock pins change
     - not run
     - 26 (38)
   * - after global routing
     - detours
     - 0 (0)
     - 4 (4)
   * - ECO on the extracted wires
     - what is left
     - 0 (0)
     - 0 (3)

No repair effort was raised. Synthesis now reads the limits too: the netlist
has 30,187 cells against 30,129 (sign-off's logic cells 28,149 against
28,150), so ``QUEUE_DEPTH`` 14 stays the nearest to 30,000, equivalence
passes in sign-off, and the L's starting utilization is 52.95% with the
spare pool (52.77% without it), in the band.

R's recorded fixes were not taken on the L. No capture flop output is over
0.5 ns on either layout now, and the spare pool's reach is not a slew cause.
The L's two far SRAM clock drivers (618 and 987 um from ``u_wb0`` and
``u_wb1``) stay beside their leaves' buffers, since the macro pins read 105
and 132 ps at the slow corner.

Clock tree
----------

The tree builder reads the clock-path limit from the SDC and took it as its
aim at the registers, 154 ps in place of the libraries' 84 ps (the tools'
notes quote its log). The first layouts with the limits showed what that
costs: R's core skew went from 0.204 to 0.368 ns at the slow corner, and on
the L one buf_16 drove three leaf buffers up to 850 um apart, whose inputs
read 240 ps. A 500 um buffer spacing brought the L's worst clock pin to
177.8 ps, but took R's core tree to 17 levels and 2.68 ns of latency on the
tree's estimate, so it was not kept. The limit is a ceiling, so the tree is
given the libraries' aim of 84 ps again, with the buffer sizes named,
because with a named aim and the 500 um spacing the builder built the L's
leaves of inverters, which the RRB read offset cannot climb.

Two kinds of net are left that the builder's aim does not hold: nets higher
in the tree, and the nets that the SRAM clock pins join after it. The RRB
read clocks move up their branch to gain setup margin (plan, Clocking). In
the first layouts with the limits they moved onto ``clknet_0__00729_`` on
the L, which then reached both macros 745 um apart at 210 ps.
A clock-slew step (``flow/clock_slew.tcl``) now sizes up every clock buffer
whose slowest sink is over 0.17 ns, or hands its farther half of sinks to a
new buf_16 beside them: after the tree on the estimate, and in the ECO on the
extracted wires. On the L it moved the net's two farther tree buffers behind
a new buf_16, and the RRB read clocks stayed on the net at 77 and 78 ps, now
0.408 and 0.416 ns ahead of their capture flops at the slow corner, a
little over the plan's 0.4 ns (R 0.290 and 0.287 ns). Single-sink nets (the SRAMs'
own drivers) are left to the ECO's extracted figures, because the estimate
after the tree reads their long wires (up to 1 mm) at 320 to 390 ps, where
sign-off reads at most 132 ps on the L and 143 ps on R.

``make clock-slew`` holds the limit. Sign-off's electrical check does not
hold a limit set on the clocks, so the script reads every clock-network pin
(ports, buffers, gates, muxes, register, latch and macro clock pins) in both
modes at all three corners, on sign-off's own SPEF, and fails where one is
over the mode's SDC limit. It refuses a sign-off run whose inputs do not
hold the layout's DEF. Its bad case raises one leaf's wire resistance in a
copy of the slow SPEF, and the check must fail on that leaf's sinks alone.

R's outline
-----------

R's floorplan solved its width from the netlist, so the new netlist widened
the die by 1.44 um. The second chip's floorplan is built on release 3.0's
2,430.72 um, so ``flow/layout_r.toml`` now holds that width. R's starting
utilization is 52.02%, and its pins and die equal release 3.2's.

After
-----

Figures at the slow corner unless noted, release 3.2 against 3.3, from the
sign-off of each release's layout and the project's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - the L, 3.2
     - the L, 3.3
     - R, 3.2
     - R, 3.3
   * - worst data pin, inputs included (func, slow)
     - 1.701 ns ``_26866_/A2``
     - 0.662 ns ``hold17300/A``
     - 1.924 ns ``rebuffer5238/A``
     - 0.674 ns ``rebuffer6134/A``
   * - data outputs over 0.5 / 0.75 ns
     - 1,652 / 655
     - 52 / 0
     - 1,706 / 590
     - 30 / 0
   * - worst clock-network pin, slow (func and shift alike)
     - 178.7 ps ``u_wb1`` A_CLK
     - 174.8 ps ``clkbuf_2_0__f__00713_/A``
     - 189.5 ps ``u_rrb1`` A_CLK
     - 185.0 ps ``clkbuf_2_1__f__00712_/A``
   * - worst clock-network pin, typical
     - 138.8 ps ``u_wb1`` A_CLK
     - 125.1 ps ``clkbuf_leaf_3__00704_/A``
     - 146.9 ps ``u_rrb1`` A_CLK
     - 128.7 ps ``clkbuf_2_1__f__00712_/A``
   * - worst clock-network pin, fast
     - 112.7 ps ``u_wb1`` A_CLK
     - 106.5 ps ``clkbuf_leaf_3__00704_/A``
     - 119.0 ps ``u_rrb1`` A_CLK
     - 92.7 ps ``clkbuf_2_1__f__00712_/A``
   * - placed cells, cell area
     - 39,783, 711,183 um2
     - 41,877, 731,330 um2
     - 41,100, 723,575 um2
     - 42,790, 744,653 um2
   * - of which hold buffers
     - 990, 11,331 um2 (1.59%)
     - 1,390, 15,738 um2 (2.15%)
     - 1,040, 1.56%
     - 1,084, 12,122 um2 (1.63%)
   * - setup, func
     - +0.274 ns
     - +0.279 ns
     - +0.287 ns
     - +0.241 ns
   * - hold, worst
     - +0.061 ns
     - +0.051 ns
     - +0.049 ns
     - +0.059 ns
   * - workload power
     - 15.10 mW
     - 15.96 mW
     - 15.70 mW
     - 15.77 mW
   * - clock tree power
     - 5.00 mW
     - 5.77 mW
     - 5.49 mW
     - 5.53 mW
   * - starting utilization with the pool (without)
     - 52.95% (52.74%)
     - 52.95% (52.77%)
     - 52.95% (52.51%)
     - 52.95% (52.54%)
   * - spare pool, reach of a free spare flop
     - 28 groups, 276.4 um
     - 26 groups, 310.8 um
     - 63 groups, 187.7 um
     - 57 groups, 175.6 um
   * - skew core / mem, insertion (shift slow, core)
     - 0.242 / 0.128, 2.014 ns
     - 0.241 / 0.129, 2.094 ns
     - 0.204 / 0.121, 2.06 ns
     - 0.187 / 0.113, 2.112 ns
   * - IR drop VDD / VSS
     - 0.063% / 0.076%
     - 0.057% / 0.069%
     - 0.062% / 0.046%
     - 0.077% / 0.049%
   * - global-route overflow (router log)
     - 1 track
     - 2 tracks on 2 edges
     - 1 track (3 in release 3.0's run)
     - 1 track on 1 edge

The repair added 2,094 cells and 20,147 um2 on the L (2.8%) and 1,690 cells
and 21,078 um2 on R (2.9%), the hold buffers among them. Hold buffers grew
most on the SRAM inputs (L 595 to 782), likely because sharper edges made
those paths faster; this was not traced. The L's clock tree power rose by 0.77 mW. With the netlist 58 cells
larger, the L's spare pool gave way to the band as the plan asks: it has 26
groups and no delay cells, and its reach grew from 276 to 311 um.

Fill and density
----------------

Both filled views were built again from the new layouts (``make fill``, about
10 minutes each for the kit's Activ and GatPoly step). Each layer's global
density and its lowest and highest 800 um window over the outline, before and
after fill, from ``make fill-density`` (``scripts/density_windows.py``,
whose global figures agreed with the kit's deck within 0.02 points in
release 3.2) on the working build, whose final DEFs equal the release run's:

The L (3,140,305 um2, 20 windows):

=========  ========  ========  ==================  ==================
layer      global    global    windows before      windows after
           before %  after %   lowest / highest %  lowest / highest %
=========  ========  ========  ==================  ==================
Activ      29.03     32.29     9.78 / 31.41        9.78 / 34.71
GatPoly    17.29     19.26     7.50 / 18.13        7.50 / 19.49
Metal1     25.34     37.51     7.38 / 27.92        28.84 / 43.86
Metal2     16.84     35.71     2.12 / 23.79        31.68 / 40.42
Metal3     20.00     37.16     3.84 / 27.42        32.44 / 41.68
Metal4     19.02     44.26     0.67 / 28.78        37.41 / 48.96
Metal5      9.04     49.74     1.20 / 13.83        38.26 / 53.76
TopMetal1   8.26     48.07     5.11 / 8.66         25.83 / 48.76
TopMetal2   0.00      0.00     0.00 / 0.00         0.00 / 0.00
=========  ========  ========  ==================  ==================

R (3,159,936 um2, 18 windows):

=========  ========  ========  ==================  ==================
layer      global    global    windows before      windows after
           before %  after %   lowest / highest %  lowest / highest %
=========  ========  ========  ==================  ==================
Activ      28.46     32.87     25.83 / 32.11       30.28 / 37.11
GatPoly    16.62     19.29     13.61 / 18.51       18.90 / 19.53
Metal1     25.37     37.56     24.16 / 28.04       34.84 / 43.73
Metal2     16.88     35.87     9.84 / 28.46        29.97 / 43.42
Metal3     19.96     36.90     13.49 / 31.37       29.88 / 47.26
Metal4     19.37     43.90     9.59 / 33.53        39.14 / 48.62
Metal5      9.30     49.59     7.84 / 14.31        40.58 / 58.18
TopMetal1   8.26     48.04     8.27 / 8.70         47.38 / 49.08
TopMetal2   0.00      0.00     0.00 / 0.00         0.00 / 0.00
=========  ========  ========  ==================  ==================

The pending rows keep their keys. Their figures moved: the L's notch-corner
Activ windows read 20.14% and 9.78% (19.83% and 9.34% in release 3.2), and
global Activ reads 32.31% on the L and 32.89% on R in the deck's report (32.12%
and 32.67% in release 3.2). ``make fill-windows`` passes on both, with the
L's two windows pending as before::

    PENDING AFil.g2: Activ 20.14% in the window at 1200,1021.96 um, under 25%
    PENDING AFil.g2: Activ 9.78% in the window at 1260.64,1021.96 um, under 25%
    PASS 20 windows of Activ, Metal1, Metal2, Metal3, Metal4, Metal5 meet the kit's window rules over the outline, but for 2 pending

Timing with the fill (``make fill-timing``, the router's extraction of the
final and filled databases, timed with the hand-off SDC files) keeps every
slack positive. The largest changes, L (R): func fast setup -30.1 (-17.9)
ps, func slow hold +16.7 (+30.9) ps, shift slow setup -38.4 (-49.7) ps,
against -29.9 and -106.9 ps on the L in release 3.2.

Hand-off
--------

In shift every clock gate is held open by its test enable, so a register
behind one is as steady a reference as an ungated one, and the shift SDC now
counts from the register nearest the clock's mean at every corner. R's
shift hold then read 2.6 ps from sign-off's (it had missed by 7.5 ps). The
func SDCs still count from ungated registers.

The hand-off SDCs carry the three limits, and ``make handoff-sdc-check``
compares the limits that the timer holds from each with the constraints
file's. The hand-off Liberty views give each input the tighter limit of the
two modes' SDCs, 0.75 ns on data inputs and 0.2 ns on the three clocks
(``scripts/view_limits.py``, checked by ``make view-limits-check`` with a
bad case). The router's own view writer had turned the limits into
per-pin figures between 0.646 and 0.75 ns, clocks included. Both
integration notes give the transitions that the chip must deliver and the
output load (``make port-report``, new): on the L the data inputs read 0.028
to 0.309 ns, the clocks 0.028 to 0.032 ns and the outputs 0.040 to 0.620 ns
at 0.020 pF; on R 0.028 to 0.247, 0.026 to 0.029 and 0.076 to 0.607 ns.

In the release run's hand-off checks the hand-off SDCs matched sign-off's
worst slacks within 2.6 ps on R and 2.5 ps on the L (28 of 28 each, the
transition limits included), and the views matched the flat block within
tolerance at every mode and corner: up to 163 ps pessimistic on R (func
slow, ``me_rsp_valid``) and up to 210 ps optimistic on the L (func slow,
``scan_out[0]``). The LEFs equal the GDS, R's pin plan and the L's release
1.0 abstract. The filled views' sign-off runs (``--only drc,lvs``) read::

    SIGNOFF PARTIAL adrastea_mif_r_filled (not signed off): 1 passed; open: drc; ...
    SIGNOFF PARTIAL adrastea_mif_filled (not signed off): 1 passed; open: drc; ...

LVS passed on both, and DRC failed only on rules in ``signoff/pending``:
global Activ (32.31% on the L and 32.89% on R in the deck's report) and
TopMetal2 on both, and on the L the 800 um windows over the notch (AFil.g2
in six windows, M1Fil.h to M5Fil.h in four to six), which the deck, as
sign-off runs it, still takes with the notch as empty. Those 'tool:' rows
were tried again and stay.

Not run, and open
-----------------

- The target of no global-route overflow stays open: the router's last
  figure is 2 tracks on 2 gcell edges on the L and 1 track on 1 edge on R
  (``layouts:global_route_overflow``). The detailed router and sign-off's
  routing check find no violation.
- The clock-path limit is held by the project's script, not by sign-off.
  The tree's aim of 84 ps is the figure that the tree builder took from the
  libraries before the limit; it is named in the flow, not derived anew.
- R's worst clock pin reads 185.0 ps at the slow corner, 15 ps under the
  limit: the ECO's aim of 0.17 ns on its own extraction read that net under
  the aim.
- 52 outputs on the L and 30 on R stay over 0.5 ns (all under 0.75 ns),
  nearly all of them timing and hold repair's own buffers and delay cells.
- The L's RRB read clocks are 0.408 and 0.416 ns ahead of their capture
  flops, a little over the plan's 0.2 to 0.4 ns, and its spare flops reach
  310.8 um, against about 200 um in the plan.
- The SDRAM outputs reach 0.75 ns at about 0.04 pF of load outside the
  block (the integration notes give the figures). The block is timed with
  0.020 pF.
- The hand-off views' setup and hold tables end under 0.7 ns at 15 inputs
  of the L and 4 of R, so the timer extrapolates there up to the 0.75 ns
  limit. The views' limits and their check read the SDC with the same code.
- The shift SDC may now count its budgets from a register behind a clock
  gate, since shift holds every gate open; func keeps ungated references.
- The L's func view is 210 ps optimistic at ``scan_out[0]`` at the slow
  corner, inside the check's tolerance (20 ps plus a tenth of the latency)
  but larger than release 3.2's worst difference (177 ps, pessimistic).
