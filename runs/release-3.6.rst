Release 3.6
===========

Release 3.6 mends two defects at the ports that release 3.5's mends of the
apply binding and of the cfg reset left, in one RTL change, and lays both
layouts out again from the mended netlist:

- a write request kept in the RW queue through a mem reset during an apply
  was mapped after the release with the apply's new base rows;
- a cfg reset that acted between an APPLY write's handshake and its B
  response cleared the registers under the apply, which then loaded the
  reset values although the write was answered OKAY.

Release 3.6 is commit ``670303e``; the commits after it add only the
README's rows and this record.

The mends
---------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test (run), and what it printed on ``f11863f``
   * - a write request kept through a mem reset during an apply mapped with
       the new set
     - ``cfg_cdc`` loaded the core copy whenever the ports were closed,
       whatever still waited in the MC and RW queues
     - while the ports are closed the copy also waits until no request is
       ahead in those queues, as it does while they are open; a core reset
       empties the queues, so the copy still follows the holding set then
     - ``apply_mem_reset`` (apply): "RW request 2, accepted before an APPLY
       write and held through a mem reset: 1 bursts not written at the rows
       of its set and 1 written at the new set's rows (first burst bank 2
       row 6751, the new set gives row 560)", and four random races of an
       apply and a mem reset failed alike
   * - a cfg reset between the APPLY handshake and its response loaded the
       reset values, answered OKAY
     - the registers' clear waited only while ``apply_pending`` was 1 and
       the copy not taken, but ``apply_pending`` rises one cfg_clk edge
       after the edge that takes the write, so a clear landing on that edge
       went through
     - the copy is due from the edge that sets ``apply_write`` (a write
       while an apply is pending is ignored and owes none)
     - ``cfg_reset_apply_edge`` (cfg_reset at 7.5 ns, order at 8.695 ns):
       "cfg reset 1.05 core_clk cycles after the APPLY handshake: APPLY
       answered OKAY, but the mode register was loaded with CAS latency 3,
       2 written", at offsets 1.05 to 1.95 at both periods

Every other way in which the copies can change was read for the same
hazard. The core copy changes only at its gate, whose enable is now
``(~ports_open | core_cfg_waiting) & ~requests_ahead``, and at a core reset,
which also empties the ports' queues and walkers; a search window binds its
set at its START, which the ports take only while they are open. On the cfg
side the registers can clear only at a core_clk edge, and from the edge that
sets ``apply_write`` (the cfg_clk edge after the handshake) to the edge at
which the holding set copies them the clear is held off. A clear that lands on the write's own edge clears
``apply_write`` and the B response with it, so the write is cancelled, not
answered OKAY.

The cfg reset sweep (offsets 0.05 to 2.95 core_clk cycles after the
handshake edge, in steps of 0.1, at both periods) now sorts as follows:

.. list-table::
   :header-rows: 1

   * - RTL
     - answered OKAY, written set
     - answered OKAY, reset values
     - no response, written set
     - no response, no apply
   * - ``f11863f``
     - 10 (2.05 to 2.95)
     - 10 (1.05 to 1.95), failing
     - 0
     - 10 (0.05 to 0.95)
   * - release 3.6
     - 20 (1.05 to 2.95)
     - 0
     - 10 (0.05 to 0.95)
     - 0

A fall up to a cycle after the handshake edge acts after the edge that sets
``apply_write``, so the apply goes on whole while the reset cuts the B
response; the interface note states both outcomes.

The testbench
-------------

Both tests join existing runs, so the bench keeps its twelve runs:
``apply_mem_reset`` the apply run, and ``cfg_reset_apply_edge`` the cfg_reset
run (7.5 ns) and the order run (8.695 ns). Each failed on ``f11863f`` with
the message above in sign-off's simulator (``apply_mem_reset`` in the
four-state one too), and passes on the mended RTL in both (``make gate-bench``: 12 of 12, every
register gate held open). Two changes to the bench came with them:

- The check that every AXI output is 0 during a cfg reset applied from the
  second cfg_clk edge after the fall, which can come 2.05 core_clk cycles
  after it. The interface note lets the channels go idle two to three
  core_clk cycles after the fall, and the new sweep takes a B response at
  such an edge on both RTLs, so the check now applies from three core_clk
  cycles after the fall. It still fails on a copy of the RTL that holds
  ``awready`` high through a cfg reset (289 errors).
- The SDRAM model can accept either set at an apply's mode load, told apart
  by its CAS latency, for the sweep's cases without a response.

``apply_mem_reset`` checks the rows that the model sees, not when
APPLY_PENDING falls: a first version that asked APPLY_PENDING to read 1
after the power-up failed on the mended RTL when a race drew a one-burst
first request, which the design rightly maps before the copy. The MC case
of the first defect has no test of its own, because an MC request held
through a mem reset ends in error beats, so its mapping cannot be seen at
the ports.

The twelve runs pass in sign-off's simulator at both layouts' sign-off
runs, with coverage at 99.23% of lines and 94.87% of branches and sign-off's
mutants caught 30 of 30 and 20 of 20. They took 52 and 48 s in the two
sign-off runs, on a machine with other jobs; sign-off asks for under 40 s.
The simulated time of the bench grew by 211 us (1.9%) with the two tests.
The workload gives 8.39 mem_clk cycles a burst at 7.5 ns and 8.48 at
8.695 ns, and a hit latency of 6 at both, as in release 3.5 (at most 10 and
7); the scheduler's pick is unchanged.

The layouts
-----------

Both layouts were laid out again from the mended netlist by the unchanged
flow. Synthesis gives 30,404 cells (sign-off counts 30,396; release 3.5 had
30,354 by sign-off's count), and the L's core is 52.86% full at the
floorplan before the spare pool (52.92% before), so its pool now holds 17
groups at a reach of 485 um where release 3.5's held 5 at 835 um. Global
routing ends with no overflow on either layout.

The first distance maps of the spare pools failed (``make spare-map``): a
hold buffer at the L's left edge stood 486.4 um from a free spare flop with
the pool placed for 485 um, and a slew buffer at R's top edge 234.5 um with
it placed for 205 um. Both are cells that the tree, repair and the ECO add
after the pool is placed, which is what R's 15 um reach margin was for. The
L now takes a margin of 15 um too (the floorplan script had written the
margin for rectangular layouts only) and R's rises to 30 um. Both pools are
bound by the area cap, so their reach still ends at 485 and 205 um, the
groups stand where they stood and the final DEFs are byte for byte those of
the first run; only the maps' limits moved, to 500 and 235 um. The margins
were set from the failing cells, and the README lists them so.

On the L the RRB read clocks now lead their capture flops by 0.562 and
0.571 ns at the slow corner (0.307 and 0.308 in release 3.5), over the
plan's 0.2 to 0.4 ns. The read-offset step moved both ``B_CLK`` pins two
nets up the gated RRB branch, 0.36 and 0.38 ns ahead by its estimate, as in
release 3.5; the clock-slew repair that follows then split that net
(clknet_0__00729_, 283 ps) and put the three subtree buffers of the capture
flops behind one or two new buffers (clkbuf_slew_2, clkbuf_slew_0), which
the pins do not pass. At the fast corner, where the plan judges the capture
hold, the offset is 0.257 and 0.262 ns. The same late flops make the core
skew 0.406 ns (limit 0.6) and the insertion 2.232 ns (limit 2.7). Every
slack passes, and the RRB read stays the L's worst setup path, at
+0.444 ns (+0.251 ns in release 3.5). R's offsets stay at 0.317 and
0.315 ns.

Sign-off and figures
--------------------

The runs were made in the working tree on main, on the layouts of
``c8e1434`` with the tests of ``834ecf0``; the later commits change
documents (the plan among them, which ``design.json`` names as the
specification), records and the pending rows' reasons only.

==================================  ===========================================  =======
command                             result                                       time
==================================  ===========================================  =======
``make signoff``                    ``SIGNOFF PASS adrastea_mif: 30 passed``     2,141 s
``make VARIANT=R signoff``          ``SIGNOFF PASS adrastea_mif_r: 29 passed``   1,655 s
``make timing-115mhz``              ``SIGNOFF PARTIAL``, 6 passed (as asked)     278 s
``make VARIANT=R timing-115mhz``    ``SIGNOFF PARTIAL``, 6 passed (as asked)     257 s
==================================  ===========================================  =======

Both ran with ``SIGNOFF_FLAGS=--record``, and every project check and bad
case of both targets passed. The final DEFs are the L
6d60f02c424fd4523b88cc92360a332d and R 2381884bca0b6793e86cac5e74b3066b.

.. list-table::
   :header-rows: 1

   * - figure
     - the L, 3.5
     - the L, 3.6
     - R, 3.5
     - R, 3.6
   * - setup, func slow (worst path)
     - +0.251 ns (RRB read)
     - +0.444 ns (RRB read)
     - +0.225 ns (RRB read)
     - +0.248 ns (command FIFO pointer to fill state)
   * - hold, worst (fast)
     - +0.065 ns
     - +0.065 ns
     - +0.061 ns
     - +0.068 ns
   * - setup at 8.695 ns, func slow
     - +0.734 ns
     - +1.364 ns (scheduler pick, mem_clk)
     - +1.380 ns
     - +1.131 ns (scheduler pick, mem_clk)
   * - workload power
     - 16.02 mW
     - 15.91 mW
     - 15.90 mW
     - 15.99 mW
   * - cells (sign-off)
     - 30,354
     - 30,396
     - 30,354
     - 30,396
   * - starting utilization with the pool (without)
     - 52.96% (52.92%)
     - 52.98% (52.86%)
     - 52.98% (52.69%)
     - 52.98% (52.63%)
   * - spare pool, reach of a free spare flop
     - 5 groups, 747.3 um
     - 17 groups, 486.4 um
     - 40 groups, 246.6 um
     - 50 groups, 234.5 um
   * - skew core / mem, insertion (shift slow, core)
     - 0.165 / 0.102, 1.935 ns
     - 0.406 / 0.090, 2.232 ns
     - 0.166 / 0.111, 1.958 ns
     - 0.205 / 0.098, 2.072 ns
   * - RRB read clocks ahead of their capture flops (slow)
     - 0.307 ns
     - 0.571 ns
     - 0.316 ns
     - 0.317 ns
   * - hold buffers, share of cell area
     - 1.61%
     - 1.79%
     - 1.48%
     - 1.67%
   * - worst current-density ratio (rails)
     - 0.555
     - 0.634
     - 0.683
     - 0.794
   * - global-route overflow (router log)
     - 0
     - 0
     - 0
     - 0

Hand-off views and the filled views
-----------------------------------

On the same layouts, ``make handoff handoff-check`` (views 1,176 s, checks
2,937 s) and ``make VARIANT=R handoff handoff-check`` (1,157 s and 2,379 s)
printed ``handoff-check: all passed``. The hand-off SDCs gave sign-off's
worst slacks within 1.5 ps on the L and 2.0 ps on R (28 of 28 each), the
timing views matched the flat block at every port within the tolerance, all
on the pessimistic side (up to 193.0 ps on the L at ``mc_rsp_data[27]`` and
198.6 ps on R at ``mc_req_ready``, both shift slow), every view input
carries the SDC's limit, and the LEF's 575 pins equal the GDS and the pin
plans. Each view was written in a session with one corner loaded, as
before. The first R hand-off run was stopped by the kernel's memory limit in
the fill step (the kit's fill script took 16.6 GB beside the L's); it was
run again alone and passed.

The filled views' own sign-off (``--only drc,lvs``) read LVS pass and DRC
open only on the pending density rows. The 'tool:' rows were tried again
there and read as before: the kit's deck takes the notch as empty inside six
Activ windows and four to six metal windows of the L. The deck gives global
Activ 32.44% on the L and 32.82% on R (32.35% and 32.85% before), and the
L's two notch-corner windows hold 19.90% and 10.15% Activ over the outline
(20.82% and 9.68% before). With the fill the worst slacks moved by at most
29.5 ps in func and 55.8 ps in shift setup on the L (``make fill-timing``),
and by at most 26.8 ps in func and 31.9 ps in shift setup on R, and every
slack stays positive.

The kit's extra DRC rules ran on each layout and each filled view
(``make drc-extra``, ``make drc-extra-filled``, four decks at a time):

=====================================  ==============================  =======
command                                result                          time
=====================================  ==============================  =======
``make drc-extra``                     PASS, 862 rules, 0 markers      5,359 s
``make drc-extra-filled``              PASS, 862 rules, 0 markers      5,489 s
``make VARIANT=R drc-extra``           PASS, 862 rules, 0 markers      4,443 s
``make VARIANT=R drc-extra-filled``    PASS, 862 rules, 0 markers      4,150 s
=====================================  ==============================  =======

CI
--

CI on a clean clone of ``020533e`` (the README's rows on top of the
release) with an empty HOME printed ``ci: 17 passed, 0 failed`` in 992 s.
``make model`` (the protocol models, the mutant proofs and the busy-clear
check, outside CI) passed every proof and case in 1,275 s: the crossing
and pick models, both mutant miters, and the busy-clear design proof, its
planted change and the slot-72 mutant's traces.

Not run, and open
-----------------

- The release's runs were made in the working tree, one after the other or
  side by side on a shared machine, not on a clean clone; CI ran on a clean
  clone as above.
- The twelve bench runs took 52 and 48 s in the two sign-off runs, over
  the 40 s that sign-off asks for; no unloaded time was taken.
- ``apply_mem_reset`` checks where the kept write request is written, not
  when APPLY_PENDING falls, and the MC case of the first defect has no test
  at the ports. A cfg reset acting after the APPLY write's edge but before
  its response is taken completes the apply and cuts the response, as the
  interface note now states.
- The bench's idle check of the AXI channels during a cfg reset now starts
  three core_clk cycles after the fall, the note's bound, instead of at the
  second cfg_clk edge.
- The L's RRB read clocks lead their capture flops by 0.57 ns at the slow
  corner, over the plan's 0.2 to 0.4 ns, and the L's core skew is 0.406 ns;
  the flow's clock-slew repair after the read-offset step causes both, and
  it was not changed in this release.
- The spare pools' reach margins (15 um on the L, 30 um on R) were set from
  the first maps' failing cells; R's map passes by 0.5 um.
- ``make gate-bench`` passes no period, so its four-state runs use the
  bench's default core_clk period of 8.695 ns only.
- The L's far SRAM clock drivers, listed open for release 3.3's layout, were
  not measured again.
- The locked limits were used unchanged.
