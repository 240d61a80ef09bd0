Release 1.2: eight power-up refreshes made in metal only
========================================================

The board's SDRAM part asks for eight AUTO REFRESH commands in its power-up
sequence, where the specification issued two. This is a change of function
after the freeze, made on the signed-off base of release 1.2
(``runs/release-1.2-base.rst``) in the metal and via masks only. The RTL
change is ``eco/sdram_ctrl.patch``: the second-refresh flag of sdram_ctrl
becomes a three-bit count, ``power_refreshes``, in the sequence register
block on the ungated mem_clk, and the sequencer leaves the refresh state
when the count reaches seven. The bench and SDRAM model patches
(``eco/adrastea_mif_tb.patch``, ``eco/sdram_model.patch``) check the new
sequence. ``rtl/`` and ``tb/`` keep the base's two refreshes.

Test first
----------

The patched SDRAM model requires exactly eight AUTO REFRESH commands after
PRECHARGE all, each at least tRFC after the one before, then LOAD MODE
REGISTER with only NOP between them. The patched bench adds the power_up
test (joined to the axi run, since sign-off takes twelve runs), which logs
the pins itself and also checks the first periodic refresh, an apply after
power-up and a mem reset in the middle of the refreshes.

On the base RTL the patched bench fails, as ``make eco-bench-base``
requires::

    SDRAM ERROR power-up sequence: LOAD MODE REGISTER after 2 AUTO REFRESH commands, 8 required
    BENCH FAIL power_up: ...
    eco-bench-base: the patched bench failed on the base RTL's power-up sequence

On the patched RTL every run passes (``make eco-bench``, sign-off's bench
with ``signoff/adrastea_mif_eco.toml``): 17 of 17 items, with
bench_mem_cycles_per_burst 8.49 and bench_me_hit_latency_cycles 6.
Synthesis of the patched copy (``make eco-synth``) gives 29,796 cells, 93
more than the base's 29,703, because the copy is synthesized whole.

The edits
---------

``eco/metal_eco.tcl`` runs on the base's final database as the flow variant
``change``. It finds the flag's flop by name and checks that its D input is
the NAND with an inverted input that synthesis made of "flag or power-up
refresh", whose other input is the refresh term, active low. The count's
next-state logic is built from spares, each the nearest free one of its
kind to the logic that it joins, and the flag's one reader in the
sequencer's next-state logic moves to the count's terminal value. The edits
of the release run:

==============================  ==================  ====================  ===========
edit                            spare               cell                  distance
==============================  ==================  ====================  ===========
count bit 1                     spare_g40_flop      sg13g2_sdfrbpq_1      39.1 um
count bit 2                     spare_g22_flop      sg13g2_sdfrbpq_1      268.7 um
refresh term, active high       spare_g40_inv       sg13g2_inv_1          52.7 um
count bit 0 next                spare_g40_xor2      sg13g2_xor2_1         15.9 um
carry into bit 1                spare_g40_and2      sg13g2_and2_1         7.6 um
count bit 1 next                spare_g01_xor2      sg13g2_xor2_1         286.7 um
carry into bit 2                spare_g22_and2      sg13g2_and2_1         12.4 um
count bit 2 next                spare_g22_xor2      sg13g2_xor2_1         17.9 um
bits 0 and 1                    spare_g01_and2      sg13g2_and2_1         260.8 um
eighth refresh                  spare_g06_and2      sg13g2_and2_1         369.5 um
swept, output left open         ``_46537_``         sg13g2_nand2b_1
==============================  ==================  ====================  ===========

Distances are Manhattan, from the spare to the point that the edit serves.
The flag's flop stays as bit 0 under its old instance name, and the spare
flops keep theirs, which sign-off's equivalence check matches by function.

The flag's own leaf already drives eight sinks, the library's fanout limit,
so the script took the nearest ungated mem_clk leaf of sdram_ctrl with room
for two more: ``clknet_leaf_67__00705_``, which clocks ``state[0]``,
``state[2]`` and four ``wait_count`` bits of the sequence register block
(6 sinks before, 8 after). The script checked that each candidate's path to
the mem clock mux passes no clock gate. Their reset is the net of the mem reset tree
nearest to them with room for two more loads.

Scan: chain 0 and chain 1 held 788 flops, and each took one new flop at a
hop between two mem_clk flops, chain 0 between ``u_sdram_ctrl.state[1]``
and ``state[0]`` (32.5 um) and chain 1 between two cmd_queue entry bits
(982.4 um of wire, since chain 1's mem_clk flops lie in cmd_queue). All
eight chains now hold 789 flops, with the one lockup latch of the base.

Hold was judged on global-route parasitics at the fast corner before
detailed routing. The new ends had 0.136 ns or more in both modes, above
the flow's ECO margin of 0.03 ns, so no pool delay cell was needed. The
router then rerouted the 29 touched nets on Metal2 to Metal5 with no
violation and no antenna fault.

Sign-off of the change
----------------------

The same clean runs of commits ``cc7cc6f`` and ``df65d59`` (the release
commit) that signed off the base (``runs/release-1.2-base.rst``) then made
the patched copy, synthesized it, ran the change on the base's final
database and signed it off with ``signoff/adrastea_mif_eco.toml``. Both
runs gave the same layout byte for byte and the same verdict::

    PASS  bench        17 of 17 items passed
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  drc          3 of 3 items passed, 792 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mem_cycles_per_burst=8.49 bench_me_hit_latency_cycles=6
    synth_cells=29796 die_area_um2=3.7544e+06 core_area_um2=3.6714e+06
    cell_area_um2=7.2222e+05 wire_length_um=2.9537e+06 power_mw=13.745
    setup_slack_ns=1.1246 hold_slack_ns=0.048117
    SIGNOFF PASS adrastea_mif-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check against the base's final layout (base layers, ports, pins,
pin order, outline) gave 0 cells added, 0 removed, 0 resized, 0 moved and
29 nets rerouted. Equivalence proved 6,314 of 6,314 registers' next states
against the patched netlist, the two new flops included under their spare
names. The bench, coverage and mutants ran the patched bench on the patched
RTL, and the gate-level runs the patched bench on the changed netlist.
``make mask-layers`` compared the two GDS files layer by layer: Via1, Metal2,
Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ, Metal1 and every base
layer, TopVia1 and TopMetal1 do not.

The project's checks on the changed layout:

======================================  ==============================================
check                                   result
======================================  ==============================================
clock report                            1,452 mem_clk sinks, both new flops ungated
                                        on the mem tree; skew 0.162 ns core, 0.133 ns
                                        mem; insertion 2.08 ns worst
hold buffers                            2.26%; 2,534.7, 7,381.0, 350.2, 7.3 and
                                        6,067.4 um2 (2:1, SRAM inputs, shift hops,
                                        gate enables, other); no pool delay cell used
floorplan and scan check                8 chains of 789, 6,312 flops chained,
                                        43 unused spare flops on their ties
scan shift (gate level)                 46 passed, 0 failed
reset check, RTL and netlist            PASS
outline and pins against release 1.0    0 failed
notch check                             8 passed
bench with every gate held open         12 of 12 runs, power_up included
======================================  ==============================================

Against the base the change moves no figure by more than the rerouted
wires: power 13.745 against 13.742 mW, setup and hold unchanged at
+1.125 and +0.048 ns, wire length 2,953,737 against 2,948,761 um.

What was not done
-----------------

- The count's next-state logic is written in pool gates by the script,
  not copied gate for gate from the patched netlist, whose cells
  (nand2b, nand3, xnor2) the pool does not hold. Sign-off's equivalence
  check proves the result against the patched netlist.
- The old set term stays in place with its inputs on their nets, so that
  no input floats. It drives nothing.
- The hold check inside the ECO script reads the same figures under the
  functional and the shift constraints, so it gives no separate view of
  shift. Sign-off times both modes.

Hand-off
--------

In the checkout of ``cc7cc6f``, ``make handoff TARGET_LAYOUT=change`` wrote
the views of the changed layout into ``build/eco/handoff`` in 79 s (GDS, the netlist
with and without supplies, SPEF for three corners, six timing views, both
SDC files, the LEF and the scan description), and ``make handoff-check
TARGET_LAYOUT=change`` passed every check in 167 s. The checkout of the
release commit ``df65d59`` repeated both, in 73 s and 148 s, with every
check passing:

==============================  =================================================
check                           result
==============================  =================================================
SDCs against sign-off           24 passed; worst slacks within 2.1 ps (shift slow
                                hold, -2.1 ps)
timing views in context         6 of 6 views; largest port difference 184 ps
                                pessimistic (shift slow), latencies within 1.1 ps
LEF against the GDS             13 passed, 575 pins alike
LEF against release 1.0         equal outline and pins
bad cases                       the mutated SDC, view and abstracts failed
==============================  =================================================

The SDC files are the base's: the metal change moved no reference register
and no budget, and the files written from the two layouts differ only in
their header comments. The scan description lists eight chains of 789
flops and the 43 spare flops that stay unused. The LEF is release 1.0's,
so the chip respins only the metal and via masks that ``make mask-layers``
names.

Release
-------

Release 1.2 is commit ``df65d59``. On its clean checkout ``make signoff``
ended with exit 0 after 2,282 s, both configurations in SIGNOFF PASS (31
passed each) and every project check passing, and ``make handoff`` and
``make handoff-check`` with ``TARGET_LAYOUT=change`` passed. CI
(``bash .ci/run``) on a clean clone of ``75ea941``, whose changes since the
release commit are run records and the README only, printed
``ci: 9 passed, 0 failed`` in about 6.5 minutes, the ECO step (patched
bench on the patched and on the base RTL) taking 41 s. The kit's extra DRC
rules ran clean on the changed layout (``runs/drc-extra.rst``), and
``make model`` passed with the mended controller proof
(``runs/mutants.rst``).
