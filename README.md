# Adrastea-MIF

Adrastea-MIF is the reference-frame memory interface of an H.264 encoder
chip. It serves three client ports on the 133 MHz core clock (a 128-bit
motion-estimation search-window read, a 64-bit motion-compensation read and a
64-bit reconstruction write) from one external 32-bit SDR SDRAM on a 100 MHz
clock. An address mapper spreads macroblock groups over the four banks, a
command queue with a one-cycle open-row scheduler reorders for row hits, four
two-port SRAMs carry data between the clocks, and four single-port SRAMs hold
the 144 by 48 luma search window. An AXI4-Lite block on the divided cfg_clk
holds base rows and SDRAM timing. It is one flat hard block, `adrastea_mif`,
in IHP SG13G2: about 30,000 cells and eight SRAM macros. It has two layouts
from one netlist: the L, the first chip's block on an L-shaped outline, and
derivative R, the second chip's block on a rectangle 1,300.0 um high.

| the L (first chip) | derivative R (second chip) |
| --- | --- |
| ![Routed layout of the L](doc/layout.png) | ![Routed layout of R](doc/layout_r.png) |

**Release 3.1 is commit `d3a64fa`.** It changes no layout: the L and R
stay as released in 2.0 and 3.0. It catches the last surviving mutant with
a bench test and decides it with a bounded check, finds why R's hand-off SDC
check read 63.5 ps low (the check's timer, not the SDC) and runs that check
in sign-off's timer, moves the traffic power window to the end of the
present power-up sequence (201,485.3 ns) and runs it on both layouts, and
runs the controller's mutant proof at a queue depth of 6, the largest that
decides. On a clean clone of `d3a64fa` with an empty build folder,
`make VARIANT=R signoff` ended in `SIGNOFF PASS adrastea_mif_r: 30 passed`
(782 s) and then `make signoff` in `SIGNOFF PASS adrastea_mif: 31 passed`
(1,006 s), every project check and bad case passing in both;
`make VARIANT=R handoff-check` and `make handoff-check` then passed every
check, `make power-traffic` ran on both layouts, git status stayed clean,
and both final DEFs and power sources equalled release 3.0's. CI on a clean
clone of `d3a64fa` printed "ci: 15 passed, 0 failed" in 477 s. An earlier
run of the same sequence on `0baae8f` gave the same results. Later commits
change only documents. The record is `runs/release-3.1.rst`.

**Release 3.0 is commit `0eecc3d`.** It adds derivative R beside the L,
which stays as released in 2.0.
R is release 2.0's RTL and netlist bit for bit, with the same function,
clocks, modes and grades (core_clk 7.5 ns, 8.695 ns covered), on its own
outline, pin plan, floorplan, grid, clock trees and closure: a rectangle of
2,430.72 by 1,300.0 um for the second chip's slot, the SDRAM pins on its
right edge in the order of the chip's SDRAM pads, the client ports on the
left, clocks and AXI on the top. `make VARIANT=R` builds and signs off R in
`build/r`; `make` with no variable builds and signs off the L as before, and
the L's final DEF and power sources stay byte for byte release 2.0's. The
record is `runs/release-3.0.rst`; the chip team's notes for R are
`doc/integration_r.rst`. On a clean checkout with an empty build folder,
`make VARIANT=R signoff` ended in `SIGNOFF PASS adrastea_mif_r: 30 passed`
(1,203 s) and then `make signoff` in `SIGNOFF PASS adrastea_mif: 31 passed`
(2,976 s, release 1.0's rebuild included), every project check and bad case
passing in both, git status clean, and the L's final DEF and power sources
byte for byte release 2.0's. R's hand-off passed every check but one: the
hand-off SDC reads func fast setup 63.5 ps under sign-off (open, below).
The kit's extra DRC rules found no marker on R, and CI on a clean clone
printed "ci: 13 passed, 0 failed" in 560 s. Later commits change only
documents.

**Release 2.0 is commit `597e230`.** It is a full-mask tape-out of the
133 MHz speed grade: core_clk at 7.5 ns and cfg_clk at 15 ns, mem_clk at
100 MHz and scan_clk at 25 MHz, on release 1.0's outline, pins and pin
order. The same layout serves the 115 MHz grade (core_clk 8.695 ns).
Release 1.2's eight power-up AUTO REFRESH commands are plain RTL in
`rtl/sdram_ctrl.sv` and in the bench, and the spare pool stays in the base
layers. The two-port SRAM's read access leaves 0.35 ns at 7.5 ns, so the
RRB read clocks take an earlier point of their branch than their capture
flops, and the ME port's ready acts last on its response register.
On a clean checkout of `597e230` (empty build folder), `make signoff` ended
with `SIGNOFF PASS adrastea_mif: 31 passed` and every project check passed
(1,710 s); `make handoff` and `make handoff-check` then passed every check
in the same checkout, the kit's extra DRC rules found no marker, and CI
passed on a clean clone. Later commits change only documents and run records.
The record is `runs/release-2.0.rst`.

Release 1.2 is commit `df65d59`. It keeps release 1.1's function and adds a
pool of spare cells to the base layers, then makes the first change of
function in metal only: the SDRAM power-up sequence issues eight AUTO
REFRESH commands where release 1.1 issued two. It has two signed-off
layouts, the base with 45 groups of spare cells (10,206 um2) and the metal
change on it (only Via1 to Via4 and Metal2 to Metal5 differ). On a clean
checkout of `df65d59`, `make signoff` ended with `SIGNOFF PASS
adrastea_mif: 31 passed` for the base and `SIGNOFF PASS adrastea_mif-eco:
31 passed` for the change, and every project check passed; its records are
`runs/release-1.2-base.rst` and `runs/release-1.2.rst`.

Release 2.0's layout is the L that `make` builds from main, byte for byte.
Release 1.1 is commit `57d414c` (register clock gating, 13.72 mW on the
workload) and release 1.0 is commit `51956df`. Releases 1.2, 1.1 and 1.0
are each built from its commit in a checkout of its own
(`git worktree add ../rel-1.2 df65d59`, then `make signoff` or `make final`
there, with a `build` folder of its own). In release 1.2's checkout,
`make signoff` signs off the base and then the change, and
`make handoff TARGET_LAYOUT=change` writes the change's views.
`make release-1.0` builds release 1.0 in `build/release-1.0`, because the
frozen and outline checks compare against its layout.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) unless noted. R's figures are
from `make VARIANT=R signoff` on its release 3.0 layout (SIGNOFF PASS
adrastea_mif_r, 29 passed); the L's are release 2.0's, whose layout
release 3.0 keeps byte for byte. Release 3.1 keeps both layouts, and its
run on `d3a64fa` gave the same figures; the rows for mutants, hand-off
SDCs and traffic power are that run's. Release 1.2 is its
base layout at 8.695 ns (its metal change differs only where the record
says). "Sign-off" is `signoff run`; the other sources are the project's own
scripts, run by `make signoff` and `make handoff-check`; "bench" is the
testbench's workload run.

| target | limit | release 3.0, R | release 2.0, the L (unchanged in 3.0) | release 1.2 | from |
| --- | --- | --- | --- | --- | --- |
| core_clk period | at most 7.5 ns (goal) | 7.5 ns (8.695 ns grade from the same layout) | 7.5 ns (8.695 ns grade from the same layout) | 8.695 ns | sign-off (goals) |
| power on the workload (func, seed 1) | at most 23.5 mW (project goal) | 15.70 mW | 15.11 mW | 13.74 mW | sign-off (power, goals) |
| power: sequential, clock tree, macros, combinational, leakage | split | 8.16, 5.49, 1.39, 0.67, 0.05 mW | 8.13, 5.00, 1.39, 0.58, 0.05 mW | 7.27, 4.53, 1.34, 0.60, 0.05 mW | sign-off (power) |
| power in the traffic window (201,485 ns to the end), release 3.1 run | estimate | 21.32 mW (9.25, 6.14, 4.40, 1.54, 0.05) | 20.55 mW (9.22, 5.59, 4.40, 1.33, 0.05) | | `make power-traffic` |
| setup, func (core_clk 7.5 ns, mem_clk 10 ns, cfg_clk 15 ns) | 3% uncertainty at least 0.261/0.300/0.522 ns, 5% OCV | +0.287 ns (RRB read) | +0.274 ns (RRB read) | +1.125 ns at 8.695 ns | sign-off (slack) |
| setup, func at the 115 MHz grade (core_clk 8.695 ns), same layout | slack >= 0 | +1.230 ns (shift +6.732 ns, hold as at 7.5 ns) | +1.161 ns (shift +7.436 ns, hold as at 7.5 ns) | | `make timing-115mhz` |
| setup, shift (40 ns) | slack >= 0 | +5.537 ns | +6.241 ns | +6.29 ns | sign-off (slack) |
| hold, slow and fast, both modes, clock gates included | 50 ps uncertainty | +0.049 ns, shift fast (+0.058 func fast) | +0.061 ns, shift fast (+0.075 func fast) | +0.048 ns | sign-off (slack) |
| outline, ports, pins, pin order | release 1.0's | R's plan: 1,300.00 um high, pin sides and every segment's order, SDRAM pad order (`make VARIANT=R check`) | unchanged | unchanged | sign-off (frozen), `make outline-pins` |
| die outline | die_area_um2 at most 3,754,500 um2 | 3,159,936 um2 (2,430.72 x 1,300.00 um; R's goal at most 3,245,000 um2) | 3,754,404 um2 | 3,754,404 um2 | sign-off (goals) |
| skew per domain (core_clk and cfg_clk together, gated flops counted) | 0.6 ns | 0.204 ns core, 0.121 ns mem | 0.242 ns core, 0.128 ns mem | 0.134, 0.133 ns | `make clock-report` |
| insertion delay, every corner and mode | 2.7 ns | 2.06 ns worst (shift slow, core) | 2.01 ns worst (shift slow, core) | 2.08 ns | `make clock-report` |
| RRB read clocks ahead of their capture flops | 0.2 to 0.4 ns (plan) | 0.382 and 0.382 ns (slow), 0.167 and 0.164 ns (fast) | 0.323 and 0.324 ns (slow), 0.138 and 0.139 ns (fast) | 0 | `make clock-report` |
| clock-pin slew, typical | 150 ps | 53.9 ps | 63.6 ps | 106 ps | sign-off (clocks) |
| hold buffers, all modes and corners | under 8% of cell area | 1.56%, none untimed | 1.59%, none untimed | 2.26%, 7 untimed | `make hold-buffers` |
| hold buffers: 2:1 paths, SRAM inputs, shift hops, gate enables, other | split | 152, 6,837, 189, 7, 4,077 um2 | 58, 6,982, 162, 0, 4,130 um2 | 2,495, 7,381, 390, 7, 6,067 um2 | `make hold-buffers` |
| starting utilization over the core (the L or the rectangle), spare pool included | 52 +/- 1% | 52.95% over the rectangle (52.51% without the pool) | 52.95% (52.74% without the pool) | 52.97% (52.64%) | `make check` |
| spare pool: area, reach of a free spare flop | 52.95% of the core less the cells; reach as placed | 63 groups, 13,374 um2; 187.7 um (placed for 190, held to 205) | 28 groups, 6,269 um2; 276.4 um (placed for 280) | 45 groups, 10,206 um2; 196.6 um | `make check`, `make spare-map` |
| static IR drop per rail, feed every 150 um | 3% | 0.062% VDD, 0.046% VSS | 0.063% VDD, 0.076% VSS | 0.058%, 0.058% | sign-off (ir, power) |
| port budgets, slew, capacitance, fanout | SDC and Liberty | PASS | PASS | PASS | sign-off (electrical, sdc) |
| routing, antennas, DRC (main rules), LVS | clean | PASS, 0 markers | PASS, 0 markers | PASS | sign-off |
| global route overflow | none | 3 tracks on 3 gcell edges (open, see below) | 1 track on 1 gcell edge (open, see below) | 1 track on 1 gcell edge | router log |
| DRC, the kit's extra rules | clean | 0 markers in nine decks (4,030 s) | 0 markers in nine decks (4,789 s) | 0 markers in nine decks (change layout) | `make drc-extra` |
| throughput on the encoder's fetch pattern | 10 mem_clk cycles a burst | 8.41 at 7.5 ns, 8.49 at 8.695 ns | 8.41 at 7.5 ns, 8.49 at 8.695 ns | 8.52 | bench, test=workload |
| search-window hit latency | 7 core_clk cycles | 6 at both periods | 6 at both periods | 6 | bench, test=workload |
| cells | about 30,000 (ceiling 60,000) | 30,129 synthesized (the same netlist) | 30,129 synthesized | 29,703 | sign-off (size) |
| coverage | 90% lines and branches | 99.20%, 94.51% | 99.20%, 94.51% | 99.20%, 94.51% | sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (release 3.1 run) | 30 of 30, 20 of 20 (release 3.1 run) | 29 of 30, 20 of 20 | sign-off (mutants) |
| scan shift through all 8 chains, every gate open | every chain | 8 chains of 789 flops | 8 chains of 789 flops | 788 and 789 | `make scan-check-final` |
| bench with every register gate held open | every run | 12 of 12 | 12 of 12 | 12 of 12 | `make gate-bench` |
| no control output unknown after reset | four-state | PASS, RTL and netlist | PASS, RTL and netlist | PASS | `make reset-x-check`, `reset-x-check-final` |
| hand-off SDCs against sign-off | same worst slack | 24 of 24 within 2.4 ps, in sign-off's timer (release 3.1 run) | 24 of 24 within 1.6 ps (release 3.1 run) | within 2.1 ps | `make handoff-check` |
| timing views against the flat block | per port, 20 ps plus 10% of latency | 6 of 6 (up to 178 ps pessimistic, shift slow) | 6 of 6 (up to 177 ps pessimistic, shift slow) | 6 of 6 | `make handoff-check` |
| LEF against GDS and against release 1.0 | every pin alike | 575 pins, equal to the GDS and to R's pin plan (release 1.0's comparison belongs to the L) | 575 pins, equal to release 1.0 | 575 pins, equal to release 1.0 | `make handoff-check` |

The power and IR-drop figures are estimates. The activity comes from a
zero-delay simulation of the workload run, so glitch power is left out, and
current density is not judged. The SDC sets no clock-path slew limit, so
the project has no clock-pin slew script; sign-off's own clock-pin slew
check is in the table.

## Closed in release 3.1

- The write-buffer busy clear at slot 72 is caught: the bench test
  `busy_clear` fails on sign-off's mutated netlist, and the mutation check
  reads 30 of 30 and 20 of 20. A bounded check on a harness of the write
  path (`models/mutants/wb_check.py`) proves that the design never clears a
  busy slot early and finds the mutant's early clear and data overwrite as
  traces (`runs/mutants.rst`).
- R's hand-off SDC item: sign-off's pick of the reference register follows
  from its inputs, and the 63.5 ps came from the check's timer, which takes
  the reference register's early arrival as an output's capture edge. The
  check now runs in sign-off's timer, and R's files read within 2.4 ps.
  Its pending row is gone.
- `make traffic-window` measures the window's start in the workload run
  (201,485.3 ns with the eight power-up refreshes) and checks both traffic
  configurations; `make power-traffic` ran on both layouts.
- The controller's mutant proof elaborates again (its miter named a
  register that release 2.0 had renamed) and runs at a queue depth of 6,
  the largest that decides.

## Closed in release 3.0

- Derivative R, release 2.0's RTL and netlist on a rectangle 1,300.0 um
  high for the second chip, signed off at 7.5 ns in both modes and at both
  corners (`SIGNOFF PASS adrastea_mif_r`), with the 115 MHz grade timed on
  the same layout, the project's checks on both layouts and R's own
  floorplan, capture-distance and LEF checks with their bad cases.
- One variable, `VARIANT`, keeps the layouts apart (finding F2): build
  folder, sign-off configuration and files, power sources, hand-off folder
  and pictures. The L's floorplan reads its own plan file and its final DEF
  and power sources stay release 2.0's.
- The two-port capture flops stand in front of their data-out pins (all 128
  within 24.9 um, finding F1), and the RRB read closes at +0.287 ns with the
  read clocks 0.38 ns ahead of their capture flops.
- R's floorplan was corrected from its first placements and global routes:
  the two-port column at the top of the core, an 80 um corridor free of
  cells between the macro columns, and the AXI pins over the SDRAM strip.
- A far SRAM clock pin now hangs on the nearest tree net with room before
  it falls back on a far leaf, which took R's clock-pin slew at the typical
  corner from 96 to 54 ps.
- The review findings F1 to F3 are in `doc/design_review.rst`, R's
  floorplan and its derivation in `doc/plan.rst`, and the second chip's
  notes in `doc/integration_r.rst`; both chips' notes say that metal fill
  and the density rules are left to the chip's top level.

## Closed in release 2.0

- Constraints at 7.5 ns with `core_period` as the documented variable for
  the 115 MHz grade, in the block's SDCs and in the hand-off SDCs; a
  sign-off configuration of its own times the same layout at 8.695 ns
  (`make timing-115mhz`).
- The RRB read, -0.121 ns at the first 7.5 ns placement, is closed in the
  clock tree: the two read clocks sit 0.32 ns ahead of their capture flops,
  found by timing in `flow/post_cts.tcl`, and the clock report lists every
  SRAM clock pin apart with its offset.
- The ME ready acts last, as the select of one 2:1 mux a bit (finding E1).
- The clock-pin slew of release 1.2 (106 ps) came from SRAM clock wires on
  flops' leaf nets; a far SRAM pin now gets its own leaf driver (63.6 ps).
- The scan_en-tree hold buffers that no sign-off mode timed are gone: the
  flow sets no hold check from the scan_en port.
- The spare pool gives way inside the utilization band (finding E2), with a
  cap computed from the floorplan and the pins covered by the distance map.
- The synthesis stage now reruns when the functional constraints change.
- The review findings E1 to E3 are in `doc/design_review.rst`, and the
  plan derives every budget at 7.5 ns.

## Open items and weaknesses

`signoff/pending` holds one row of the project's own, which names no
check of the sign-off command, so its verdicts stand: the target of no
global-route overflow, missed on both layouts after more than three
attempts on R (best 1 track). That target is not signed off. The bench is
no longer locked and has no `tb/pending`, since none of its items fails.
These stay open:

- Release 3.0, R: global routing ends with 3 tracks over its derated
  capacity on 3 gcell edges at the right mouth of u_sw0 and u_sw1's
  channel; the detailed router and sign-off find 0 violations. The target
  of no overflow is not met on R (nor on the L, below). The corridor
  between the macro columns took it from 6 tracks (and from 71 with the
  column stacked from the bottom) to between 1 and 4 as the gap grew.
- Release 3.0, R: only the capture flops are fixed in the two-port channels.
  The placer puts the other interface flops of the RRB's write port
  (``u_sdram_ctrl.rrb_write_address``, on mem_clk) by their logic, some in
  the WB pair's channel, about 600 um from the RRB pins; they have over
  1 ns of setup on mem_clk, and the plan's rule that every interface flop
  stays in its pair's channel is met only for the capture flops.
- Release 3.0, R: the floorplan's width comes from an estimate that leaves
  out the tie cells and port buffers that the floorplan adds, so the
  starting utilization measures 52.51% without the pool and 52.95% with it,
  inside the 52 +/- 1% band but not at 52%. The spare pool is placed for
  190 um and the distance map holds R to 205 um (placed reach plus its
  15 um margin; largest 187.7 um).
- Release 3.0: fixes found on R that would help the L are recorded and not
  applied to the L: fixed capture flops (the L's WB capture flops lie up to
  128.3 um from their pins, its RRB capture flops up to 45.6 um) and a reach
  margin for the spare pool.
- Release 3.1: the controller's mutant proof decides up to a queue depth
  of 6, not at the design's 14 (at 7, 8 and 14 it had no result in 90
  minutes). The bounded check found the mutant's traces by random
  simulation, because its bounded search did not end, and it does not
  decide the overwrite on the design. `busy_clear` covers slots 72 and 100
  only.
- Release 3.1: the bench's 12 runs took 30.2 s together in R's sign-off
  run of `d3a64fa`, but 57.3 s in the run of `0baae8f` on a loaded machine,
  over the 40 s that sign-off asks for; most of it is `hold_overlap`
  (11 to 19 s) and `reset_sweep,dropped`.

- Global routing ends with 1 track over its derated capacity on one gcell
  edge in cmd_queue's age matrix, as in release 1.2; the detailed router
  and sign-off find 0 violations. The target of no overflow is not met.
- The RRB read pins reach 0.16 ns of estimated slack at the tree, under the
  flow's 0.2 ns margin, because the branch above the first buffer net is
  the clock gate's own output, which the flow leaves out; sign-off reads
  +0.274 ns.
- The ME ready's buffer tree is the router's (an input buffer, an inv_4 and
  buf_1 levels), not the strong-buffer tree that the plan names; the class
  has +0.70 ns at sign-off. The 129 last-select muxes are kit cells named
  in `rtl/me_port.sv`, and `me_rsp_valid` now drives 128 hold-mux selects.
- The spare pool shrank from 45 to 28 groups and its reach grew from
  196.6 to 276.4 um, mostly because synthesis at 7.5 ns grew the cells by
  0.115% of the core.
- Two far SRAM clock pins (u_wb0, u_wb1 ``A_CLK``) take own drivers 522 and
  1,194 um from the macro; sign-off's clock-pin slew check covers register
  pins only, and the electrical check holds the SRAM pins to Liberty's
  limit.
- The refresh test measured an idle refresh interval of tREFI + 1 cycles;
  the interface note states it, a clarification with no RTL change.
- The project's simulator gives 8.34 mem_clk cycles a burst at 8.695 ns
  where sign-off's bench gives 8.49; only sign-off's figure is quoted.
- Some gates take an enable wider than the register's own load condition
  (release 1.1; `make gate-bench` shows that every gate held open changes
  nothing).
- Sign-off's frozen check compares die and core by their bounding boxes
  and skips supply pins; `make outline-pins` stands in for the L and the
  supply pins.
- The search-window store and aligner capture stay ungated with their
  SRAMs, and the command FIFO's words stay ungated because a crossing
  names them.
- The testbench cannot show the runt that release 1.0's hold-reset change
  removed, the SPEF comes from one set of extraction rules, power comes from a
  zero-delay workload, and density and metal fill were not checked.

## RTL freeze

The RTL was frozen at commit `50f865b` (QUEUE_DEPTH 14). Changes after the
freeze: the hold reset (`7a6e647`, `runs/hold-reset.rst`), the register
clock gating of release 1.1 (`2d9343e` to `07a9432`,
`runs/clock-gating.rst`), the eight power-up refreshes, made in metal
in release 1.2 (`runs/release-1.2.rst`) and in the RTL for release 2.0, and
the ME port's last select of release 2.0 (finding E1, `29ecd44`,
`runs/release-2.0.rst`). An
RTL change needs a reason from a sign-off report, a review finding, a
failing test or a release goal, and is recorded in `runs/`.

## Using the repository

`VARIANT` names the layout: `make ...` (or `VARIANT=L`) works on the L in
`build`, and `make VARIANT=R ...` on derivative R in `build/r`. Both take the
one netlist in `build/synth`. Each layout's outline and pin plan is one
file, `flow/layout_l.toml` or `flow/layout_r.toml`, which the floorplan
script and the floorplan check both read.

`make` targets, in flow order: `synth`, `floorplan`, `place` (with the
spare pool), `cts`, `route`, `final` (with the timing ECO), `signoff` (the
sign-off run, then the project's own checks and their bad cases),
`drc-extra` (the kit's extra DRC rules, in a run of their own of over an
hour), `handoff` and `handoff-check` (the views and their checks),
`timing-115mhz` (the same layout timed and the bench run at 8.695 ns, in a
sign-off run of its own), `class-report` (setup by path class at
`CLASS_STAGE=3_place`, `4_cts` or `final`), `spare-map`, and `model` (the
protocol models, the mutant proofs and the bounded check of the
write-buffer busy clear, outside CI, about 13 minutes), `traffic-window`
(the power window's start, checked against both traffic configurations). On R, `check-plan-cases`
(R's floorplan check on its three bad cases) and `capture-distance` (every
two-port capture flop within 40 um of its data-out pin, with
`capture-distance-cases`) run in `signoff`; the notch check, the outline and
pin comparison with release 1.0, sign-off's frozen check and the LEF
comparison with release 1.0 belong to the L. Each stage reruns only when the
content of its inputs changes. The test command is `bash .ci/run`, which
runs the model tests, the sign-off function checks (lock, design, bench,
coverage, mutants), and for each layout the flow through placement with its
checks, equivalence of the placed netlist, the early sign-off and the
floorplan checks on their bad cases, then the bench with the clock gates
held open and shut, the traffic window's start with its bad case, and the
short cases of the busy-clear check. `release-1.0` rebuilds release 1.0's layout for the
frozen and outline checks, and `register-activity`, `power-report` and
`power-traffic` give the power tables of the run records.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts platform ihp-sg13g2 and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step.

Documents: `doc/plan.rst` (the plan, with both floorplans, clocking and
budgets), `doc/interface.rst` (ports, registers, ordering and resets),
`doc/units.rst` (signals between units), `doc/design_review.rst`,
`doc/integration.rst` (for the first chip's team, the L) and
`doc/integration_r.rst` (for the second chip's team, R). Run records are in
`runs/`.
