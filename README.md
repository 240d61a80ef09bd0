# Adrastea-MIF

Adrastea-MIF is the reference-frame memory interface of an H.264 encoder
chip. It serves three client ports on the 115 MHz core clock (a 128-bit
motion-estimation search-window read, a 64-bit motion-compensation read and a
64-bit reconstruction write) from one external 32-bit SDR SDRAM on a 100 MHz
clock. An address mapper spreads macroblock groups over the four banks, a
command queue with a one-cycle open-row scheduler reorders for row hits, four
two-port SRAMs carry data between the clocks, and four single-port SRAMs hold
the 144 by 48 luma search window. An AXI4-Lite block on the divided cfg_clk
holds base rows and SDRAM timing. It is one flat hard block, `adrastea_mif`,
in IHP SG13G2: about 30,000 cells and eight SRAM macros on an L-shaped
outline.

![Routed layout](doc/layout.png)

**Release 1.0 is commit `51956df`.** On a clean checkout of it (empty build
folder), `make signoff` ended in `SIGNOFF PASS adrastea_mif: 29 passed`, both
modes at the slow, typical and fast corners and the locked outline goal
included, and the project's own checks passed. `make handoff` and
`make handoff-check` in the same checkout built every view and passed every
check, and the kit's extra DRC rules ran clean on the same layout. CI passed
on that commit. Later commits change only documents and run records, add
a make target that draws the README's picture, and make the `model` target
phony (on the release commit the `model/` folder shadowed it, so
`make model` ran nothing; the models and mutant proofs pass since).
Records: `runs/release-1.0.rst`, `runs/drc-extra.rst`.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) unless noted, all from the
release run of commit `51956df`. "Sign-off" is `signoff run`; the other
sources are the project's own scripts, run by `make signoff` and
`make handoff-check`; "bench" is the testbench's workload run.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, func (core_clk 8.695 ns, mem_clk 10 ns, cfg_clk 17.39 ns) | 3% uncertainty, 5% OCV | +0.993 ns worst, RRB read into its capture flop | sign-off (slack) |
| setup, shift (40 ns) | slack >= 0 | +6.33 ns | sign-off (slack) |
| hold, slow and fast, both modes | 50 ps uncertainty | +0.053 ns worst (shift, fast); func fast +0.068 ns | sign-off (slack) |
| die outline | die_area_um2 at most 3,754,500 um2 | 3,754,404 um2 (2,060.64 by 1,821.96 um) | sign-off (goals) |
| skew per domain (core_clk and cfg_clk together) | 0.6 ns | 0.119 ns core, 0.093 ns mem (func slow); 0.126 ns worst | `make clock-report` |
| insertion delay, every corner and mode | 2.7 ns | 1.86 ns worst mean (shift slow, core), 1.96 ns latest | `make clock-report` |
| clock-pin slew, typical | 150 ps | 90 ps | sign-off (clocks) |
| hold buffers, all modes and corners | under 8% of cell area | 1.97% (1,158 buffers, 13,809 um2) | `make hold-buffers` |
| hold buffers: 2:1 paths, SRAM inputs, shift hops, other | split | 145, 9,589, 220, 3,856 um2 | `make hold-buffers` |
| starting utilization over the L | 52% | 52.46% (at placement, after the scan swap) | `make check` |
| static IR drop per rail, feed every 150 um | 3% | 0.066% VDD, 0.062% VSS at 33.6 mW (estimate, see below) | sign-off (ir, power) |
| port budgets, slew, capacitance, fanout | SDC and Liberty | PASS, 19 of 19 | sign-off (electrical, sdc) |
| routing, antennas | no marker | PASS, 0 violations; router's own checker 0 markers | sign-off (routing, antenna), `make check-notch` |
| DRC (main rules), LVS | clean | PASS, 0 markers; 0 opens, 0 shorts | sign-off (drc, lvs) |
| DRC, the kit's extra rules | clean | 0 markers in all six decks (5,224 s) | `make drc-extra` |
| throughput on the encoder's fetch pattern | 10 mem_clk cycles a burst | 8.52 | bench, test=workload |
| search-window hit latency | 7 core_clk cycles | 6 | bench, test=workload |
| cells | about 30,000 (ceiling 60,000) | 29,976 at QUEUE_DEPTH 14 | sign-off (size) |
| coverage | 90% lines and branches | 99.27% lines, 98.35% branches | sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off (mutants) |
| scan shift through all 8 chains | every chain | 8 chains of 788 and 789 flops, all pass | `make scan-check-final` |
| no control output unknown after reset | four-state | PASS, 24 control bits, 400 cycles | `make reset-x-check` |
| hand-off SDCs against sign-off | same worst slack | within 1.5 ps (shift fast hold 4.9 ps, inside the 5 ps rounding) | `make handoff-check` |
| timing views against the flat block | per port, 20 ps plus 10% of latency | 6 of 6 views pass; latency within 1.3 ps | `make handoff-check` |
| LEF against GDS, notch left free | every pin alike | 13 checks pass, 575 pins | `make handoff-check` |

The power and IR-drop figures are estimates. The activity comes from a
zero-delay simulation of the workload run, so glitch power is left out, and
current density is not judged. Flat timing across a hierarchy does not
apply: the block is one flat level. The SDC sets no clock-path slew limit,
so the project has no clock-pin slew script; sign-off's own clock-pin slew
check is in the table.

## Closed in this release

- The locked limits carry the outline as a goal, and the run meets it.
- The kit's extra DRC rules ran to completion on the release layout, with
  no marker (`runs/drc-extra.rst`).
- The router's 131 markers at the notch were the floorplan's notch
  obstruction touching each notch pin. A landing in front of each pin
  removed them, and `make check-notch` holds every pin and wire inside the
  L (`runs/notch-pins.rst`).
- The hold reset is decided by one mem_clk flop from synchronized reset
  levels, so both halves of the apply handshake are cleared or neither
  (`runs/hold-reset.rst`, test=hold_overlap).
- The testbench holds the client ports to four core_clk edges after
  mem_rst_n falls, and checks the outcome of each request taken in that
  window.
- Every mutant that survived the last release has a test or a proof
  (`runs/mutants.rst`).
- Hand-off: SDCs that stand alone, Liberty views for both modes at three
  corners, an L-shaped LEF, a netlist with supplies, SPEF per corner and a
  scan description, each read back by `make handoff-check`
  (`doc/integration.rst`).

## Open items and weaknesses

Nothing is listed in `signoff/pending` or `tb/pending`. These stay open:

- The testbench cannot show the runt that the hold-reset change removes.
  In zero-delay simulation the old combinational hold reset passes the
  overlap sweep too, so the fix rests on its structure and on the
  crossing check, not on the bench.
- The interface note's sentence on requests taken while the ports close
  for a mem reset was made exact in this round. A first reading, that every
  write taken then is dropped, failed on the design; the note now states
  the rule that the rest of its paragraph gives (dropped if its data had
  started, else written after the release), and the bench checks that.
- The timing views read up to 182 ps pessimistic at ports, because a view
  cannot carry the clock reconvergence credit, and the reset inputs are
  optimistic in the views; the integration notes say how to time them.
- The controller's mutant proof runs at a queue depth of 4, not 14, and a
  few mutants count as caught only through the bench's watchdog.
- The SPEF of each corner comes from one set of extraction rules, scaled as
  sign-off scales it; no RC corner of the process is modelled.
- Density and metal fill were not checked.

## RTL freeze

The RTL was frozen at commit `50f865b` (QUEUE_DEPTH 14). One change was
made after the freeze, for a review finding: the hold reset
(`7a6e647`, `runs/hold-reset.rst`). An RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded in
`runs/`.

## Using the repository

`make` targets, in flow order: `synth`, `floorplan`, `place`, `cts`,
`route`, `final` (with the ECO), `signoff` (the whole sign-off run followed
by the project's own checks), `drc-extra` (the kit's extra DRC rules, in a
run of their own of over an hour), `handoff` (the views in `build/handoff`)
and `handoff-check`, and `model` (the protocol models and the mutant
proofs, outside CI). Each stage reruns only when the content of its inputs
changes. The test command is `bash .ci/run`, which runs the model tests, the
sign-off function checks (lock, design, bench, coverage, mutants), the flow
through placement with its checks, equivalence of the placed netlist, the
early sign-off, and the floorplan and notch checks on their bad cases.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts platform ihp-sg13g2 and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step.

Documents: `doc/plan.rst` (the plan, with floorplan, clocking and budgets),
`doc/interface.rst` (ports, registers, ordering and resets),
`doc/units.rst` (signals between units), `doc/design_review.rst`,
`doc/integration.rst` (for the chip team). Run records are in `runs/`.
