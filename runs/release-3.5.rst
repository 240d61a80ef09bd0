Release 3.5
===========

Release 3.5 mends seven defects at the ports in one RTL change and lays out
both layouts again from the mended netlist. Six were seen in simulation
(requests mapped with an apply's new base rows, reads held by a write
stream, an ACTIVATE one cycle late after tRC, MC bursts read normally after
a mem reset, a mode load that skipped its refresh, and an apply completed
with reset values after a cfg reset). The seventh, a core reset that could
corrupt DROPPED, was found in the RTL, and a new check of reset-domain
crossings (``make rdc-check``) now covers its kind.

Release 3.5 is commit ``746bc03``; the commits after it add only the
README's rows, this record, the new layouts' figures in the reasons of the
pending density rows, and an exact wording of how long a read waits for
writes in the interface note, the plan and the units note.

The mends
---------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test (run), and what it printed on ``46a7b30``
   * - requests accepted before an apply mapped with its new set
     - the mapper read the core copy when a request entered its walker and
       at every fill burst, so queued requests and later fills took the
       newest copy
     - a new core copy waits until the requests that the MC and RW queues
       held when it came have entered their walkers; the cfg side ends the
       apply only when the core acknowledge has followed; a window keeps
       the base row and frame size of its START, and a fill request held at
       a START or a loss is withdrawn
     - ``apply_binding`` (apply): "MC request accepted before the apply read
       burst 0x285418 0 times and 0x3fc618 of the new set 1 times", "window
       started before the apply read 192 bursts that the set of its START
       does not map", "RW request accepted before the apply not written at
       its rows"
   * - a write stream at the data channel's rate held every read
     - any complete write burst in the buffer blocked reads
     - the fill pointer is marked when reads wait; a covered read goes once
       the writes before the mark are commanded, ahead of later writes
     - ``write_stream`` (backpressure): "MC request without a beat 59.6 us
       after acceptance with the write stream running"
   * - an ACTIVATE waiting for tRC alone one cycle late (and a PRECHARGE
       waiting for tRAS alone)
     - the larger-of that reloads the timer at a PRECHARGE (READ, WRITE)
       took the running count without that cycle's decrement
     - the running count enters the comparison as one less
     - ``activate_trc`` (starvation): "ACTIVATE waiting for tRC 14 came 15
       cycles after the first"; the tRAS case came within the note's
       allowance on ``46a7b30`` too
   * - MC bursts behind a full ring read with data after a mem reset
     - a burst became an error only if it reached the arbiter while the
       crossing was down
     - queue entries and the MC walker mark every request that waits while
       the ports are closed, and its bursts take error slots also after
       the ports reopen
     - ``mc_ring_reset`` (mem_reset): "67 bursts returned with data that were
       read only after mem_rst_n fell"
   * - a mode load right after another skipped its refresh; applies in a row
       held refresh off
     - in CLOSING a stale configuration went ahead of the due refresh
     - a due refresh goes first
     - ``apply_stream`` (core_reset), with an SDRAM-model rule that AUTO
       REFRESH follows every apply's mode load: "LOAD MODE REGISTER after an
       apply's LOAD MODE REGISTER, AUTO REFRESH expected first", "no AUTO
       REFRESH for 358 cycles, tREFI is 300"
   * - a cfg reset right after the APPLY response completed the apply with
       reset values
     - the registers cleared asynchronously before (or inside the setup
       window of) the holding set's copy
     - the cfg reset is taken on core_clk and acts at clock edges; the
       configuration registers' clear waits while an apply's copy is due,
       and the AXI channels stay in reset until it has been made
     - ``cfg_reset_apply`` (cfg_reset): "cfg reset 0.40 ns after the APPLY
       response: mode register loaded CAS latency 3, 2 written"
   * - a core reset could corrupt DROPPED
     - ``drop_increment`` was cleared asynchronously by the core reset and
       drove DROPPED's gate and counter on cfg_clk
     - ``drop_increment`` is on DROPPED's cfg reset and the ungated clock
     - ``make rdc-check`` (below): 210 unlisted crossings on ``46a7b30``'s
       netlist, ``drop_increment`` into DROPPED and its gate among them

Reset-domain crossings
----------------------

``make rdc-check`` (``scripts/rdc_check.py``) follows every flop that
core_rst_n or cfg_rst_n clears asynchronously, through logic, to the flops,
latches, clock gates and SRAM inputs of the synthesized netlist that the
same reset does not clear. A crossing into the first stage of a synchronizer
is exempt; every other one must be listed in ``constraints/rdc.toml`` with
its reason, and a listed crossing that no longer exists fails too. On
``46a7b30``'s netlist, with the list below, it printed::

    rdc_check: 5188 crossings, 8 exempt, 4970 listed, 210 unlisted, 3 stale entries: FAIL (2 s)

The unlisted ones were the configuration registers into the holding set
(183), APPLY into ``apply_pending``, ``drop_increment`` into DROPPED and its
gate (17), and ``ports_open`` into the STATUS read data and the merged write
value (9). Besides the two known crossings, the check showed that a core
reset could reach state that it keeps in two more places, which were mended
too:

- the command FIFO's write pointer decoded the entry to write while it
  cleared between clock edges, so a push cut by a core reset could write an
  entry that the mem side had been told about and could still read; the
  pointer now clears at the next clock edge;
- the write buffer's beat pointer (``fill_slot``, ``fill_beat``) addressed the
  SRAMs the same way; it clears at the next clock edge, so a cut beat can
  reach only the slot being filled.

STATUS takes ``ports_open`` through a synchronizer, and a register write no
longer merges the STATUS and DROPPED views. On the mended netlist::

    rdc_check: 3467 crossings, 6 exempt, 3461 listed, 0 unlisted, 0 stale entries: PASS (2 s)

The listed groups are the command FIFO's entries and write pointer, the write
buffer's beat pointer and SRAMs, the read-return SRAMs' read port and its
gate, the search-window SRAMs (emptied by a core reset and rewritten before
``me_req_ready`` rises), and ``drop_increment``, which takes the core count
like the first flop of a synchronizer. ``make rdc-check-bad`` (a planted
crossing and a stale entry) fails as it must, and ``tests/test_rdc_check.py``
holds the tracing's own cases.

The testbench
-------------

The six new tests join existing runs, so the bench keeps its twelve runs.
Each was built and run on ``46a7b30`` and failed there with the message in
the table above, apart from the tRAS case of ``activate_trc``. All twelve
runs pass on the mended RTL in sign-off's simulator and in the four-state
one of ``make gate-bench``, with every register gate held open. Two changes
to existing checks came with them, neither of a rule:

- ``apply_stream`` asks its traffic part for two mode loads instead of four,
  because applies whose copies reach the mem domain before one mode load
  share that load (5 loads in one simulator, 3 in the other). Its mode-load
  and refresh checks are unchanged, and ``46a7b30`` still fails them.
- ``refresh_apply`` sweeps 104 cases instead of 88. With the refresh now
  ahead of a mode load, the apply takes effect before the refresh only in
  the sweep's last cases, and at the gate bench's 8.695 ns period the test
  reached that side at 3 offsets, under its own bar of 4; now 7 (9 at
  7.5 ns). Every bar and rule check is unchanged.

Coverage is 99.23% of lines and 94.85% of branches, and sign-off's mutants
are caught 30 of 30 and 20 of 20. The twelve runs took 55 and 66 s in the
two sign-off runs, on a machine with three other jobs; sign-off asks for
under 40 s, and no unloaded time was taken.

The layouts
-----------

Both layouts were laid out again from the mended netlist by the unchanged
flow, apart from four changes, each in its own commit:

- The spare pool's cap rose from 52.95% to 52.98% of the core. At 52.95% the
  L's pool (2,133 um2) could not hold the 14 control units' groups (2,947
  um2), and placement stopped with an error.
- At 52.98% it still could not once the crossing mends had added their
  flops, so control units within the reach of an earlier unit's group now
  share it when their own groups are over the cap (``flow/spares.tcl``). The
  L's pool fell from 26 groups at 310.8 um to 5 groups at 747.3 um; R's
  fits as before.
- The timing ECO lifts the case of ``test_mode`` for its design repair. On the
  first R layout an inverter left by placement's repair drove the SRAM
  disable of ``u_rrb0`` and two more loads over about 1,000 um at 1.50 ns
  (limit 0.75 ns); the flow's repair never saw it, because functional case
  analysis makes those nets constant. With the case lifted the ECO found
  three slew violations and mended them with 36 buffers in 19 nets.
- The scan stitch keeps every bit of a synchronizer's first stage off a
  chain's end (``stage[0]`` to ``stage[3]``, not ``stage[0]`` alone). R's
  chain 7 had ended on bit 1 of the command FIFO's read-pointer
  synchronizer, and sign-off's crossing check failed on it.

Global routing now ends with no overflow on either layout, so the pending
row ``layouts:global_route_overflow`` is closed.

Sign-off and figures
--------------------

In the working tree at ``c7c3773``, each layout's sign-off recorded its
figures (``make signoff SIGNOFF_FLAGS=--record``). The commits from there
to ``746bc03`` change documents, records and the project's own overflow row
of ``signoff/pending``, none of them an input of these runs:

==================================  ===========================================  =======
command                             result                                       time
==================================  ===========================================  =======
``make signoff``                    ``SIGNOFF PASS adrastea_mif: 30 passed``     2,093 s
``make VARIANT=R signoff``          ``SIGNOFF PASS adrastea_mif_r: 29 passed``   1,793 s
``make timing-115mhz``              ``SIGNOFF PARTIAL``, 6 passed (as asked)     239 s
``make VARIANT=R timing-115mhz``    ``SIGNOFF PARTIAL``, 6 passed (as asked)     209 s
==================================  ===========================================  =======

Every project check and bad case of both ``signoff`` targets passed,
``rdc-check`` and ``rdc-check-bad`` among them. The final DEFs are the L
ea9626d5346031a07db26382f3871fde and R 97c2f07bb835480484125ef83e979348.

.. list-table::
   :header-rows: 1

   * - figure
     - the L, 3.4
     - the L, 3.5
     - R, 3.4
     - R, 3.5
   * - setup, func slow (worst path)
     - +0.279 ns
     - +0.251 ns (RRB read)
     - +0.241 ns
     - +0.225 ns (RRB read)
   * - hold, worst (fast)
     - +0.051 ns
     - +0.065 ns
     - +0.059 ns
     - +0.061 ns
   * - setup at 8.695 ns, func slow
     - +1.224 ns
     - +0.734 ns (scheduler pick, mem_clk)
     - +0.897 ns
     - +1.380 ns (scheduler pick, mem_clk)
   * - workload power
     - 15.96 mW
     - 16.02 mW
     - 15.77 mW
     - 15.90 mW
   * - cells (synthesis)
     - 30,187
     - 30,354
     - 30,187
     - 30,354
   * - starting utilization with the pool (without)
     - 52.95% (52.77%)
     - 52.96% (52.92%)
     - 52.95% (52.54%)
     - 52.98% (52.69%)
   * - spare pool, reach of a free spare flop
     - 26 groups, 310.8 um
     - 5 groups, 747.3 um
     - 57 groups, 175.6 um
     - 40 groups, 246.6 um
   * - skew core / mem, insertion (shift slow, core)
     - 0.241 / 0.129, 2.094 ns
     - 0.165 / 0.102, 1.935 ns
     - 0.187 / 0.113, 2.112 ns
     - 0.166 / 0.111, 1.958 ns
   * - RRB read clocks ahead of their capture flops (slow)
     - 0.408 ns
     - 0.307 ns
     - 0.290 ns
     - 0.316 ns
   * - hold buffers, share of cell area
     - 2.15%
     - 1.61%
     - 1.63%
     - 1.48%
   * - worst current-density ratio (rails)
     - 0.605
     - 0.555
     - 0.676
     - 0.683
   * - global-route overflow (router log)
     - 2 tracks on 2 edges
     - 0
     - 1 track on 1 edge
     - 0

The bench's figures on the mended RTL: 8.39 mem_clk cycles a burst at
7.5 ns and 8.48 at 8.695 ns (8.41 and 8.49 before), and a hit latency of 6
at both (at most 10 and 7). The scheduler's pick is unchanged and still
takes one mem_clk cycle; at 8.695 ns it is the worst path, because mem_clk
keeps its 10 ns.

Hand-off views and the filled views
-----------------------------------

On the same layouts, ``make handoff handoff-check`` (3,822 s) and
``make VARIANT=R handoff handoff-check`` (2,899 s) printed
``handoff-check: all passed``: the hand-off SDCs gave sign-off's worst
slacks within 0.7 ps on the L and 1.9 ps on R (28 of 28 each), the timing
views matched the flat block at every port within the tolerance (up to
177 ps pessimistic on the L at ``axi_bvalid``, func slow, and 188 ps on R at
``axi_wready``, shift slow), every view input carries the SDC's limit, and
the LEF's 575 pins equal the GDS and the pin plans. The filled views' own
sign-off (``--only drc,lvs``) read LVS pass and DRC open only on the pending
density rows, whose figures moved a little: the kit's deck gives global
Activ 32.35% on the L and 32.85% on R, and the L's two notch-corner windows
hold 20.82% and 9.68% Activ over the outline (20.14% and 9.78% before).

The kit's extra DRC rules ran on each layout and each filled view
(``make drc-extra``, ``make drc-extra-filled``, four decks at a time):

=====================================  ==============================  =======
command                                result                          time
=====================================  ==============================  =======
``make drc-extra``                     PASS, 862 rules, 0 markers      4,804 s
``make drc-extra-filled``              PASS, 862 rules, 0 markers      4,571 s
``make VARIANT=R drc-extra``           PASS, 862 rules, 0 markers      3,966 s
``make VARIANT=R drc-extra-filled``    PASS, 862 rules, 0 markers      3,600 s
=====================================  ==============================  =======

CI
--

CI on a clean clone of ``746bc03`` with an empty HOME printed
``ci: 17 passed, 0 failed`` in 934 s, with the kit's extra-rule DRC runs
beside it, and the same in 991 s on ``3282177``, which adds the README's
rows and this record. Its new step runs ``make rdc-check rdc-check-bad``. ``make model`` (the protocol
models, the mutant proofs and the busy-clear check, outside CI) passed every
proof and case in 1,127 s: the crossing and pick models, both mutant
miters, and the busy-clear design proof, its planted change and the
slot-72 mutant's traces.

Not run, and open
-----------------

- The release's runs were made in the working tree, one after the other on
  a shared machine, not on a clean clone. A clean clone of ``0970cbb``
  rebuilt both final DEFs byte for byte (``make final``,
  ``make VARIANT=R final``: the MD5 sums above), and CI ran on a clean clone
  as below.
- The twelve bench runs took 55 and 66 s in the two sign-off runs, over
  the 40 s that sign-off asks for; no unloaded time was taken.
- An apply stays pending while an MC request accepted before it waits
  behind ``mc_rsp_ready`` at 0, and the interface note says so.
- Under a full-rate write stream the bench bounds an MC request's first
  beat and the gaps between window READs, not a whole window's fill.
- The tRAS half of the timer mend is tested, but the design before the
  mend passed that case too, inside the note's 2-cycle allowance.
- ``make rdc-check`` accepts its eight groups by written reasons, which no
  proof or simulation confirms.
- The L's spare pool holds 5 groups, shared by the control units, at a
  reach of 747.3 um: the mended RTL leaves the frozen outline little room
  under the band's top.
- The L's far SRAM clock drivers, listed open for release 3.3's layout, were
  not measured again on this one.
- The locked limits were used unchanged.
