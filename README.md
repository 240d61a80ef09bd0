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

The design is **signed off**: the whole sign-off run on commit `274ba3b`
ended in `SIGNOFF PASS adrastea_mif: 29 passed`, both modes at the slow,
typical and fast corners, and the project's own checks passed on the same
layout (`runs/signoff-final.rst`).

## Targets and results

Figures at the slow corner (1.08 V, 125 C) unless noted, all from the
layout and sign-off run of commit `274ba3b`. "Sign-off" is `signoff run`;
the other sources are the project's own scripts run by `make signoff`;
"bench" is the testbench's workload run.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, func (core_clk 8.695 ns, mem_clk 10 ns, cfg_clk 17.39 ns) | 3% uncertainty, 5% OCV | +1.04 ns worst, RRB read into its capture flop | sign-off (slack) |
| setup, shift (40 ns) | slack >= 0 | +5.78 ns | sign-off (slack) |
| hold, slow and fast, both modes | 50 ps uncertainty | +0.020 ns worst (shift, fast); func fast +0.047 ns | sign-off (slack) |
| skew per domain (core_clk and cfg_clk together) | 0.6 ns | 0.129 ns core, 0.093 ns mem (func slow) | `make clock-report` |
| insertion delay, every corner and mode | 2.7 ns | 1.80 ns worst mean (shift slow, core), 1.89 ns latest derated | `make clock-report` |
| clock-pin slew, typical | 150 ps | 86 ps | sign-off (clocks) |
| hold buffers, all modes and corners | under 8% of cell area | 1.65% (927 buffers, 11,469 um2) | `make hold-buffers` |
| hold buffers: 2:1 paths, SRAM inputs, shift hops, other | split | 65, 8,542, 7, 2,854 um2 | `make hold-buffers` |
| starting utilization over the L | 52% | 51.98% | floorplan report |
| static IR drop per rail, feed every 150 um | 3% | 0.054% VDD, 0.045% VSS at 33.9 mW | sign-off (ir, power) |
| port budgets, slew, capacitance, fanout | SDC and Liberty | PASS, 19 of 19 | sign-off (electrical, sdc) |
| routing, antennas | no marker | PASS, 0 violations | sign-off (routing, antenna) |
| DRC (main rules), LVS | clean | PASS, 0 markers; 0 opens, 0 shorts | sign-off (drc, lvs) |
| throughput on the encoder's fetch pattern | 10 mem_clk cycles a burst | 8.52 | bench, test=workload |
| search-window hit latency | 7 core_clk cycles | 6 | bench, test=workload |
| cells | about 30,000 (ceiling 60,000) | 29,957 at QUEUE_DEPTH 14 | sign-off (size) |
| coverage | 90% lines and branches | 99.3% lines, 98.3% branches | sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off (mutants) |
| scan shift through all 8 chains | every chain | 8 chains of 788 and 789 flops, all pass | `make scan-check-final` |
| no control output unknown after reset | four-state | PASS, 24 control bits, 400 cycles | `make reset-x-check` |

Flat timing across a hierarchy does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so the project has no clock-pin slew
script; sign-off's own clock-pin slew check is in the table.

## What is not covered

- The kit's extra DRC rules are left out of the configuration, as a
  release leaves them out over 10,000 cells. They ran in an earlier whole
  run on a layout that differs only in the scan stitching; five of their
  six decks finished with no marker, and one had not finished after
  50 minutes.
- The router's own checker reports 131 zero-width "short" markers where
  pins and wires meet the notch edges of the polygon die. Sign-off's
  routing check, which reruns the checker, finds none
  (`runs/first-layout.rst`).
- Four mutants of the draw over all modules and two of the control draw
  survive; they are listed in `runs/signoff-final.rst`.
- The IR-drop figure rests on feed points every 150 um, the assumed pitch
  of the chip's TopMetal2 straps; current density is not judged.

## RTL freeze

The RTL is frozen at commit `50f865b` (QUEUE_DEPTH 14), the last RTL change
that the testbench and the first layouts asked for. Every later commit
changes the testbench, the layout flow, the sign-off configuration or the
documents. From here on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and is recorded in `runs/`.

## Using the repository

`make` targets, in flow order: `synth`, `floorplan`, `place`, `cts`,
`route`, `final` (with the ECO), `handoff` (GDS, LEF, a Liberty view and
SPEF a corner, the routed netlist and both SDC files in `build/handoff`),
`signoff` (the whole sign-off run followed
by the project's own checks), `model` (the two protocol models, outside CI).
Each stage reruns only when the content of its inputs changes. The test
command is `bash .ci/run`, which runs the model tests, the sign-off function
checks, the flow through placement with its checks, equivalence of the
placed netlist and the early sign-off.

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts platform ihp-sg13g2 and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step.

Documents: `doc/plan.rst` (the plan, with floorplan, clocking and budgets),
`doc/interface.rst` (ports, registers, ordering and resets),
`doc/units.rst` (signals between units), `doc/design_review.rst`,
`doc/integration.rst`. Run records are in `runs/`.
