Adrastea-MIF design review
==========================

The plan was reviewed twice by reviewers who worked only from the
requirements and the plan. They found twenty faults, each shown by a
concrete failing case, and every one is fixed in the plan and in
*Adrastea-MIF interface*. None is left open. The protocol models then found
two more faults in the scheduler, and a review of the frozen RTL one
in the resets, listed at the end. The register clock gating of release 1.1,
the spare pool of release 1.2 and the 133 MHz grade of release 2.0 had
reviews of their own, also listed at the end.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - cfg_rst_n also reset the cfg_clk enable, so cfg_clk stopped, the cfg
       reset synchronizer never released and AXI hung
     - high
     - the enable register is reset by the core reset only
     - test=cfg_reset
   * - R2
     - a core_clk AXI master could not tell which core edges were cfg_clk
       edges, so a handshake retired between them lost a write and the input
       budget fell from 9.87 to 1.43 ns
     - high
     - ``cfg_clk_phase`` output, and the master transfers only in phase
       cycles
     - test=axi, sign-off run
   * - R3
     - a registered ``mc_rsp_ready`` that fell for one cycle lost a beat, and
       one that rose repeated it
     - high
     - the ready of a sending channel drives its output register's load
       enable within the port budget
     - test=backpressure
   * - R4
     - a READ at x=136 after ADVANCE returned stale prefetch pixels, and a
       READ in the cycle after START read the old window
     - high
     - x limited to 128, ready low after START and ADVANCE until the window
       is complete, and low for a cycle when a fill queue is nearly full
     - test=me_edges
   * - R5
     - a mem reset after 10 of 34 bursts left the MC request waiting for
       ``mc_rsp_last``, and the next request's beats were taken as its own
     - high
     - undelivered bursts end with error beats, lost writes are counted,
       sw_fill refetches its missing bursts
     - test=mem_reset, test=reset_sweep
   * - R6
     - a cfg reset toggled the apply request to 0, which the mem side took as
       an apply of default CAS latency in mid-traffic
     - high
     - applied copies loaded only by an apply, toggles ignored while the
       synchronized cfg reset is asserted
     - test=cfg_reset
   * - R7
     - a mem reset cleared the completion write pointer before the core side
       saw the reset, so the core popped a phantom completion
     - high
     - one crossing reset for both sides (refined by S2)
     - the crossing model, test=reset_sweep
   * - R8
     - sw_aligner, me_port and sw_store needed about 138,000 um2 in a strip
       of 124,000 to 140,000 um2
     - high
     - short leg widened to 1,300 um with a logic strip of about 400 um, fill
       queues and capture flops in the SRAM channels
     - placement run
   * - R9
     - utilization taken before the scan swap rose from 52% to 55-58% in the
       placed design, and the hold budget used the smaller area
     - medium
     - utilization and hold budget both measured after the scan swap
     - placement run
   * - R10
     - the pick budget of 10 - 0.3 ns left out OCV and flop overhead, and
       about 25 levels needed 6.8 to 8.8 ns against 8.4
     - medium
     - 8.4 ns budget, queue and scheduler as one block, registered hit flags
       as the fallback
     - placement run, sign-off run
   * - R11
     - clock roots 600 um right of the notch corner put the SDRAM pin flops
       at about 2.8 ns of insertion against 2.7
     - medium
     - clock muxes and the cfg_clk gate at the notch corner
     - clock tree run
   * - R12
     - an apply of CL=2 after power-up never reached the mode register, so
       reads were captured one beat early
     - medium
     - every apply closes all banks and reloads the mode register
     - test=apply
   * - R13
     - the throughput margin was given as 25% while the worst MC read is 43
       bursts, which leaves 12.5%
     - low
     - derivation corrected, the 10-cycle figure stays
     - test=workload
   * - R14
     - IR drop was judged at the typical corner
     - medium
     - judged at the slow corner
     - sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a core reset cleared the cfg_clk enable asynchronously and could cut
       a cfg_clk pulse short
     - high
     - enable and ``cfg_clk_phase`` cleared synchronously from core_rst_n
       through two plain synchronizer flops, counted in the minimum reset
       length
     - test=core_reset, test=reset_sweep
   * - S2
     - the crossing reset cleared flops asynchronously under logic still
       running in the other domain, which could act on a cleared pointer
     - high
     - synchronous assertion after one block cycle in the domain not in
       reset, pointer synchronizers one stage longer than the reset
       synchronizer
     - the crossing model, test=reset_sweep
   * - S3
     - a mem reset applied register values that software had never applied,
       and a core reset left the mapper's copy unreloaded
     - high
     - a holding set of the last applied values, cleared only by all three
       resets together, from which each domain reloads at release
     - test=axi (a mem reset after registers were written but not
       applied), test=mem_reset, test=core_reset, test=hold_overlap (whose first part is the reset_all sequence)
   * - S4
     - the scheduler could precharge a row that an older command waited
       for, and repeat it, starving that command
     - high
     - a PRECHARGE only when no older queued command hits that bank's open
       row
     - the pick model, test=starvation
   * - S5
     - a cfg reset during an apply could load a mixture of new and default
       settings
     - high
     - the apply is sent from the holding set, with toggles that cfg_rst_n
       alone does not clear
     - test=cfg_reset, test=apply
   * - S6
     - the SDRAM was named 256 Mbit while 4 x 8192 x 512 x 32 bits is 512
       Mbit, so frames placed by the larger map could alias
     - medium
     - a 512 Mbit device, and the bench's SDRAM model has the same geometry
     - the reference model's address-map tests, test=order, test=workload

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - an older read needs bank 0 row 1 while bank 0 has row 0 open, and a
       younger read to row 0 arrives every burst, each one restarts the
       read-to-precharge time and the precharge never gets a slot
     - high
     - a row hit is held while an older entry waits to precharge its bank
     - the pick model, test=starvation
   * - M2
     - an older write is a row hit but waits for the read-to-write
       turnaround, and a younger read on the other bank every burst restarts
       the turnaround and the write never issues
     - high
     - a read is held while an older write waits only for the turnaround
     - the pick model, test=starvation

Review of the frozen RTL
------------------------

A later review read the frozen RTL against the plan and found one fault in
the resets. It changed the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - the hold reset was a combinational OR of the three raw resets into
       two reset synchronizers (cfg_clk and mem_clk); with cfg_rst_n low,
       mem_rst_n falling as core_rst_n rises gives a runt that one
       synchronizer takes and the other does not, so the two halves of the
       apply handshake disagree about the applied configuration
     - high
     - the three levels are sampled on mem_clk and one flop decides the hold
       reset for both halves; an overlap of 2 mem_clk cycles always clears
       the holding set, a shorter one clears all of it or none
     - test=hold_overlap, the crossing check (``u_resets.hold_q``)

Release 1.1: register clock gating
----------------------------------

The plan's review of the clock gating change found four faults (C1 to C4),
and the plan was changed for them before the RTL was written. A second
review, which worked only from the requirements and the plan, then went
through concrete cases of the changed plan and found fourteen more (G1 to
G14). Rows G1 to G14 give the case as that review worked it, and the
disposition that the design took. The runs named in the last column are
recorded in *Release 1.1* (``runs/release-1.1.rst``) and *Power of release
1.0* (``runs/power-1.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - with only existing load enables, about 1,400 flops that load on
       every cycle (aligner pipeline, port and transport registers, RRB
       capture) stayed clocked, and no tally reached the 10.1 mW cut
     - high
     - groups chosen from each register group's measured load share on the
       workload; a register that loads on every cycle is gated by its
       stage's valid, and the interface leaves its port values free while
       valid is 0
     - group table in the power record (expected cut 21.9 mW), sign-off
       power goal
   * - C2
     - an SRAM's interface flops behind a gate while its clock pin stayed
       on the ungated tree, so its input hold paths crossed two subtrees
     - low
     - an SRAM port and its interface flops are all ungated (search window,
       write buffer) or all behind one gate (both RRB ports); the pre-tree
       step stops the flow on an interface flop behind another gate
     - layout runs, SRAM-input hold class in the run record
   * - C3
     - the hand-off SDC counted port budgets from a flop that the change
       gated
     - medium
     - the reference register is an ungated flop, and the hand-off check
       fails on a gated one; SDC, views and LEF are issued together, the
       LEF's pins and outline equal to release 1.0's
     - ``make handoff-check`` (``handoff-sdc-gated``,
       ``handoff-lef-release``), sign-off frozen, ``make outline-pins``
   * - C4
     - a queue entry gated by its entry enable but loaded without it on the
       D side: a gate forced open let the next word overwrite a waiting one
     - low
     - a register with a load enable keeps it on the D side; the bench is
       run with every register gate held open and passes
     - ``make gate-bench`` (12 of 12 held open, 0 of 12 held shut), sign-off
       mutants, equivalence of the placed netlist
   * - G1
     - a gated branch adds the gate and a buffer level, 0.4 to 0.75 ns at
       slow, unless the tree builder balances it against free branches
     - high
     - the tree builder balances through the gates; skew and insertion are
       reported with the gated sinks counted
     - ``make clock-report`` (gated column), sign-off clocks
   * - G2
     - a bare ``sg13g2_slgcp_1`` driving eight flops breaks the clock-pin
       slew limit at typical, and IHP's fanout limit of 8 binds its output
     - high
     - the tree builder buffers below every gate, leaves driving at most 8
       pins
     - sign-off clocks (clock-pin slew) and electrical (fanout, slew)
   * - G3
     - the SDRAM command pins, cke, dqm and dq_oe carry NOP or idle values,
       so gating them repeats the last command or drives the bus
     - medium
     - those registers stay ungated; only ``sdram_ba``, ``sdram_addr``
       (loaded with each command) and ``sdram_dq_o`` (while dq_oe is 0) are
       gated, and the interface note leaves their idle values free
     - bench with its SDRAM model, ``make gate-bench``
   * - G4
     - a mutant that sticks a valid-only gate's enable at 1 changes only
       values that the bench does not read, so it survives
     - medium
     - such survivors are listed, not removed; port-facing response
       registers keep their D-side enable
     - sign-off mutants (run record)
   * - G5
     - one gate for an SRAM and all its interface flops needs the union of
       every cycle in which any member loads
     - medium
     - the search-window and write-buffer SRAMs stay ungated with their
       interface flops; the RRB ports' gates take the union written out
     - SRAM-input hold class, bench
   * - G6
     - an enable equal to a late D-side enable, such as the scheduler's
       pick, misses the gate's earlier clock by 0.5 to 0.8 ns
     - medium
     - where the load condition is late, the gate's enable is a wider
       signal that contains it, and the D side keeps the register's own
       condition; forced open the register behaves as in release 1.0
     - sign-off slack (gating checks), ``make gate-bench``
   * - G7
     - a gated one-bit output or an enable cone reading an unreset register
       leaves control outputs unknown after reset
     - medium
     - one-bit control outputs stay outside the gated groups, and the gates
       of registers with non-zero reset values open during reset
     - ``make reset-x-check``, sign-off gatesim
   * - G8
     - the MC response register gated by an upstream unit's valid stays
       shut for the error beats of a mem reset
     - low
     - every valid-gated register takes the valid of its own stage
     - test=mem_reset
   * - G9
     - a port register group spread along an edge gives one gate a subtree
       400 um each way
     - low
     - each gate is placed at the centre of its sinks before the tree, and
       skew is judged with the gated flops counted
     - ``make clock-report``, sign-off clocks
   * - G10
     - the crossing rule excludes FIFO words and the cfg holding set, the
       best candidates in their units
     - low
     - kept as the plan says; the saving is not needed for the goal
     - sign-off crossings
   * - G11
     - gates and enables add area inside the released outline
     - low
     - starting utilization measured again
     - ``make check`` (52.64%)
   * - G12
     - hold buffers on gate enables and gated branches fit none of the
       three classes
     - low
     - a gate-enable class beside the three
     - ``make hold-buffers``
   * - G13
     - a power window in the sign-off configuration would also change the
       figure that the goal judges
     - low
     - the traffic window has a configuration of its own
     - ``make power-traffic``
   * - G14
     - a reference register picked by hand at one corner moves away from
       the mean at the others
     - low
     - the reference is still picked from the arrivals at every corner,
       now among ungated flops only
     - ``make handoff-check``

Release 1.2: spare cells and a metal-only change
------------------------------------------------

The plan's section on the spare pool and the first metal-only change was
reviewed once more, working from the requirements, the plan and the released
RTL, scripts and sign-off configuration. Five findings held (D1 to D5), and
the plan was changed for each before the pool was placed. The runs named in
the last column are recorded in *Release 1.2 base* (``runs/release-1.2-base.rst``)
and *Release 1.2* (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - 45 unchained spare flops failed the floorplan check's chain total,
       a tied-low spare clock pin read as an untimed sink in the clock
       report, and a pool delay cell used as a hold fix escaped the
       hold-buffer report
     - high
     - one name pattern (``spare_*``) marks the pool; the scan checks count
       unused spares apart and check their ties, the clock report leaves
       them out and times used ones, the hold-buffer report counts used
       pool delay cells; an early sign-off on the first placed pool
     - ``make check``, ``scan-check-final``, ``clock-report``,
       ``hold-buffers``, each with a bad case in ``report-cases``,
       ``check-cases`` and ``scan-check-cases``; ``make signoff-early``
   * - D2
     - 13,000 um2 of pool on the release 1.1 netlist left no room in the
       52 +/- 1% band, and a 150 um reach needed an estimated 15,500 to
       20,000 um2
     - medium
     - the pool is capped at 10,500 um2 and the reach is 200 um, sized by
       a distance map
     - ``make check`` (52.97%), ``make spare-map`` (largest distance
       196.6 um)
   * - D3
     - a count bit on a gated leaf, such as the timing registers' leaf,
       never advances in the power-up sequence, so the refreshes repeat
       and no port opens
     - high
     - the new flops take the sequence registers' leaf, found by query and
       checked to pass no gate on its way to the mem clock mux
     - ECO bench and gate-level runs, ``make clock-report`` on the ECO
       layout (both flops ungated mem sinks)
   * - D4
     - the nearest chain was a 789-flop chain, giving 790 or 791 against
       788, and a hop to a core_clk flop needed a lockup latch that the
       pool lacks
     - medium
     - the two shorter chains hold the mem tree's flops in the base, and one
       new flop joins each of them at a hop between two mem_clk flops
     - ``make scan-check-final`` on the ECO layout (eight chains of 789)
   * - D5
     - changing rtl/ in place made make and CI place the eight-refresh RTL
       from scratch, and the shipped metal-only database had no check
     - medium
     - rtl/, the flow and tb/ stay the base's; the change is patches in
       eco/ applied to a copy, with its own sign-off configuration
     - in release 1.2's commit df65d59: ``make signoff`` (both
       configurations), CI step ``make eco-bench eco-bench-base``

Release 2.0: a 133 MHz speed grade
----------------------------------

The plan's section on the 133 MHz grade was reviewed once, working from the
requirements, the whole plan, the locked limits and the kit's Liberty files.
Two findings held (E1, E2) and one point needed a statement (E3), and the
plan carries each fix. The review recomputed the RRB read margin (0.35 ns),
the RRB macro's B-side setup and hold under the read clock offset, the
capture hold at the fast corner, the AXI budgets, the power at 133 MHz and
the argument that 133 MHz covers 115 MHz, and found them sound. The runs
named in the last column are recorded in *Release 2.0*
(``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``me_rsp_ready`` drives the load enable of 129 flops
       (``me_rsp_data``, ``me_rsp_valid``) through the OR with not
       ``me_rsp_valid``, estimated at +0.03 ns at 7.5 ns; registers at the
       pins were already the rule, and taking the 13 pointer and credit
       loads off the ready leaves the same three buffer levels at a fanout
       limit of 8
     - medium
     - the ready acts last, as the select of one final 2:1 mux a bit, with
       the data choice and the valid term ahead of it, through the
       shallowest tree of strong buffers beside the pins; timed at the
       first 7.5 ns placement, and failing that the ready moves to the
       response register's clock-gate enable with a written exception
     - ME ready class in ``runs/release-2.0.rst``: +0.977 ns placed,
       +0.702 ns at sign-off (func slow); sign-off slack in func at both
       corners; test=backpressure, test=response_queue. The ready's
       buffer tree is the router's, not the strong-buffer tree named here
   * - E2
     - release 1.2's base sat at 52.974% with the pool, about 800 um2
       below 53.0%; the refresh count adds about 210 um2, and synthesis at
       7.5 ns adds more, so the floorplan check would fail at about 53.03
       to 53.04%
     - medium
     - the pool gives way: ``scripts/spare_cap.py`` caps it at 52.95% of
       the core less the floorplan's cells, delay cells leave first, then
       the reach grows in 5 um steps; the 8.695 ns synthesis gave 44 groups, 30
       with delay cells, 9,751 um2, a reach of 210 um and 52.95%; the first
       7.5 ns synthesis (52.745% of the core) gives 28 groups, 23 with delay
       cells, 6,269 um2 and a reach of 280 um with the pins covered
     - ``make check`` in CI (starting utilization 52.95% with the pool);
       ``make spare-map`` (largest distance 276.4 um, in the run record)
   * - E3
     - had the faster core raised the macroblock rate, a macroblock would
       have about 799 mem_clk cycles against the 79 x 10 + 20 = 810 that
       the fetch pattern needs
     - low
     - the grade keeps 720p30 with one reference frame, so the SDRAM
       traffic and the 10-cycle burst target are unchanged; extra motion
       search reads only the search window
     - test=workload at 7.5 ns (8.41 mem_clk cycles a burst, hit latency
       6, from ``signoff run --only lock,design,bench`` on commit
       ``174a224``) and at 8.695 ns (8.49, hit latency 6) in the run
       record

Release 3.0: derivative R, the block on a rectangle
---------------------------------------------------

The plan's section on derivative R was reviewed once, working from the
requirements, the whole plan, the locked limits of R and the two-port
macro's LEF. Three findings held (F1 to F3), and the plan carries each fix.
The runs named in the last column are recorded in *Release 3.0*
(``runs/release-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - the two-port macros have no core half and mem half to face left
       and right: the A and B data pins alternate bit by bit along the
       whole 685.49 um pin edge (``B_DOUT`` bit 0 at 2.3 um, bit 31 at
       683.2 um), so capture flops pulled toward a channel mouth load
       ``B_DOUT`` with a long wire, whose load and slew cost tenths of a
       nanosecond against the RRB read's +0.27 ns; a 2 x 2 arrangement
       needs 1,451 um of width and overruns the locked die area
     - high
     - the two-port macros stand in one column of two facing pairs
       (1,159 um); each capture flop is fixed at the nearest site in front
       of its pin by the floorplan (``flow/capture_place.tcl``), and the
       other interface flops stay in their pair's channel; only the routes
       split left and right
     - the RRB read class at R's first placement and at each later one;
       ``make VARIANT=R capture-distance`` (every capture flop within
       40 um of its pin, in CI on the placed layout and in sign-off on the
       final one) with a bad case; sign-off's electrical check on the
       ``B_DOUT`` nets and func slow setup, with the offset from the clock
       report
   * - F2
     - one make variable with its own build folder does not keep the
       layouts apart: the power sources that the L's IR-drop check reads
       are rewritten from the final DEF before each sign-off, so an R
       build would leave R's feed points in the L's committed file; the
       configuration and files table name the L's layout, and the picture
       target overwrites the README's picture
     - medium
     - ``VARIANT`` (L or R) names the layout, and the build folder
       (``build``, ``build/r``), configuration, files table, power sources
       (``signoff/adrastea_mif.power.toml``,
       ``signoff/adrastea_mif_r.power.toml``), hand-off folder and pictures
       (``doc/layout.png``, ``doc/layout_r.png``) follow from it; the module
       name stays ``adrastea_mif``
     - from a clean checkout, sign-off of R and then of the L: a clean git
       status, the L's final DEF and power sources equal to release 2.0's,
       and SIGNOFF PASS for both (run record)
   * - F3
     - the project's checks were written for the L, so R fails them while
       nothing checks R's own outline: the notch check fails on a die
       without a notch, the outline, frozen and LEF checks compare with
       release 1.0, and the floorplan check sorts pins into the L's edges
     - medium
     - the notch, release 1.0 outline, frozen and release 1.0 LEF checks
       stay with the L; R's floorplan check reads its outline and pin plan
       (``flow/layout_r.toml``) and holds height, rows and margins, area,
       utilization band, macro orientations, pin sides and every
       segment's order, the SDRAM pins' above all; R's LEF is checked
       against the GDS and the same plan
     - ``make VARIANT=R check-floorplan`` in CI and in sign-off, with bad
       cases: a pin mirrored onto the wrong edge, a die 1,296.54 um high
       and two SDRAM pins swapped, each failing exactly the checks named;
       ``make VARIANT=R handoff-lef-cases-r``
