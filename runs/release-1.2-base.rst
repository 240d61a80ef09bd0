Release 1.2 base: release 1.1 with a spare-cell pool
====================================================

The base of release 1.2 is release 1.1's RTL, constraints and flow, with
release 1.0's outline, pins and strip scale, plus a pool of spare cells in
the base layers (*Adrastea-MIF plan*, spare cells). Its masks are the ones
that stay for every later metal change, so it is signed off as a release in
its own right. The metal change of release 1.2 is recorded in
``runs/release-1.2.rst``.

The pool
--------

``flow/spares.tcl`` places the pool right after the first global placement
and the scan stitch. It puts one group at the centre of the registers of
each of 14 control units, then adds groups at the centre of the uncovered
cells around the logic cell farthest from every group, until every logic
cell has a group within 200 um. That took 31 more groups, 45 in all.

=========  ======  =====================  =========
kind       cells   cell                   area um2
=========  ======  =====================  =========
flop       45      sg13g2_sdfrbpq_1       2,857.7
nand2      45      sg13g2_nand2_1         326.6
nor2       45      sg13g2_nor2_1          326.6
and2       45      sg13g2_and2_1          408.2
or2        45      sg13g2_or2_1           408.2
xor2       45      sg13g2_xor2_1          653.2
mux2       45      sg13g2_mux2_1          816.5
aoi21      45      sg13g2_a21oi_1         408.2
oai21      45      sg13g2_o21ai_1         408.2
inv        45      sg13g2_inv_1           244.9
buf1       45      sg13g2_buf_1           326.6
buf4       45      sg13g2_buf_4           653.2
delay      45      sg13g2_dlygate4sd3_1   734.8
tielo      180     sg13g2_tielo           1,306.4
tiehi      45      sg13g2_tiehi           326.6
total      810                            10,206.0
=========  ======  =====================  =========

Every group got a delay cell, since the 45 groups fit the 10,500 um2 cap
with them. The starting utilization is 52.97% with the pool and 52.64%
without it (``make check``), inside 52 +/- 1%. The plan's estimate of
13,000 um2 of room was high: 0.36% of the 3,057,297 um2 core is about
11,000 um2, which is why the cap is 10,500.

Distance map (``make spare-map``): the farthest logic cell from a free
spare flop is 196.6 um away (``u_me_port.transport_data[118]`` at 297.8,
1695.3), the median is 88.5 um, and every cell is within 200 um. Worst
distance per 100 um square, top row first (digit d: up to (d+1)/10 of
200 um, o: a spare flop, .: no logic cell)::

    558..................
    5o995o5o5o665........
    576653525265o........
    o76o........6........
    7o79........5........
    85787o575oo5o........
    988o........6........
    677675o75575o8764645.
    5o8887576o7o67o5o6o3.
    789o67o6778568467677.
    687......o5......o67.
    563......54......677o
    7o78o56o77995o5o56o65
    866......o4......8765
    o56......55......986o
    68975o357667678776677
    o896o67o65o7o57o77o65

The picture ``doc/spare_map.png`` shows the same map at 5 um.

Scan chain order
----------------

The stitch now gives the two shorter chains (788 flops) to the mem tree's
flops, so that a spare mem_clk flop can join each of them in metal with no
lockup latch (finding D4). Chain 0 holds mem_clk flops only, chain 1 its
first 662 flops on mem_clk and the rest on core_clk behind its one lockup
latch, and chains 2 to 7 hold 789 flops each, as before.

Early sign-off on the first placed pool
---------------------------------------

The first placed pool failed sign-off's early run::

    FAIL  constrained  16 of 19 items passed
            fail clock/func: 45 register clock pins have no clock: spare_g00_flop/CLK, ...
            fail registers: 45 registers are clocked in no mode: spare_g00_flop/CLK, ...

The cause was the pool script, not sign-off: it tied only pins of signal
type, and a flop's CLK pin is of clock type, so every spare clock pin was
left unconnected. With CLK on the tie-low net the early run passed
(``constrained 19 of 19``), and so did the whole run, so a tied spare clock
pin reads as constant and sign-off's configuration needs no entry for the
pool.

Sign-off
--------

A fresh clone of commit ``cc7cc6f``, with an empty build folder, ran
``make signoff``: release 1.0's layout rebuilt from its commit, the base
from synthesis to its final GDS, ``signoff run signoff/adrastea_mif.toml``,
the project's own checks, and then the same for the metal change. In that
run one project check did not finish: the bad case of ``make mask-layers``
compared release 1.0's GDS with the base's, whose every layer differs, and
was stopped after more than ten minutes, so the target ended with exit 2.
The bad case is now the base with one shape planted on Activ, which fails
as it must in about a minute. A second fresh clone, of the release commit
``df65d59``, then ran ``make signoff`` to exit 0 in 2,282 s, with the same
sign-off verdicts, byte-identical base and change DEF files and every
project check passing. The base's run ended::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  lvs          11 of 11 items passed, 604 s
    PASS  drc          3 of 3 items passed, 653 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mem_cycles_per_burst=8.52 bench_me_hit_latency_cycles=6
    synth_cells=29703 die_area_um2=3.7544e+06 core_area_um2=3.6714e+06
    cell_area_um2=7.2222e+05 wire_length_um=2.9488e+06 power_mw=13.742
    setup_slack_ns=1.1246 hold_slack_ns=0.048117
    SIGNOFF PASS adrastea_mif: 31 passed; not applicable: rebuilt, levels, faults

The frozen check holds the ports, pins, pin order and outline to release
1.0's final layout, and ``make outline-pins`` the L, the rows and every pin
with the supplies. Against release 1.1 (``runs/release-1.1.rst``):

=======================================  ==================  ==================
figure                                   release 1.1         release 1.2 base
=======================================  ==================  ==================
power on the workload                    13.72 mW            13.74 mW
sequential, clock, macros, comb., leak.  7.27, 4.52, 1.34,   7.26, 4.53, 1.34,
                                         0.60, 0.05 mW       0.60, 0.05 mW
setup, func / shift (slow)               +1.105 / +6.14 ns   +1.125 / +6.29 ns
hold (func, fast)                        +0.053 ns           +0.048 ns
cell area                                704,229 um2         722,222 um2
starting utilization                     52.64%              52.97%
skew, core+cfg / mem (slow)              0.166 / 0.151 ns    0.162 / 0.134 ns
insertion, worst                         2.04 ns             2.08 ns
clock-pin slew, typical                  68 ps               106 ps
hold buffers                             1.87%               2.26%
IR drop, VDD / VSS                       0.052 / 0.055%      0.058 / 0.058%
mutants, all / control                   26 of 30, 19 of 20  29 of 30, 20 of 20
=======================================  ==================  ==================

The cell area holds the pool's 10,206 um2 and a larger hold-buffer share.
The power rises by 0.02 mW, the pool's leakage and the longer wires of the
moved placement. The mutants and the coverage come from the bench with the
release 1.2 tests (``runs/mutants.rst``).

What was not done
-----------------

- The pool's reach is judged by straight-line distance between cell
  centres, not by routed length.
- The hold buffers grew from 1.87% to 2.26% of cell area against release
  1.1, because the placement moved with the pool and the new chain order.
- Seven hold buffers are untimed in every mode and corner of the
  project's report, against one in release 1.1. Traced back, all seven sit
  on the scan_en tree (scan_en, hold14831, hold14832, the input buffer,
  inverter pairs, then hold14756 and hold15100 among others). Only the
  flow's own constraints, which leave scan_en free, time them; the func and
  shift constraints hold scan_en constant, as in *Untimed hold buffer*
  (``runs/untimed-hold-buffer.rst``). They are counted under other paths.
