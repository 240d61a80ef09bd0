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

The design is **not signed off yet**. The last whole sign-off run
(SIGNOFF FAIL) passed every layout, timing, deck and function check that had
finished, and failed only the mutation score; the open items are listed
below and in `signoff/pending`.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) unless noted. "Sign-off" is the
whole `signoff run` on the layout of commit `c5d8f3b`; "layout" is the routed
layout of commit `5040231` measured by the project's own scripts (it differs
from `c5d8f3b` only in the scan stitching); "bench" is the testbench's
workload run.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func | 8.695 ns, 3% uncertainty, 5% OCV | +1.06 ns WNS, TNS 0 | layout, `make clock-report hold-buffers` |
| mem_clk and cfg_clk setup, func | 10.0 and 17.39 ns | met (worst of all clocks above) | layout |
| setup, shift | 40 ns | +5.91 ns | layout |
| hold, slow and fast, both modes | 50 ps uncertainty | +0.034 ns worst (shift, fast) | layout |
| setup and hold, every mode and corner | slack >= 0 | PASS, 39 of 39 items | sign-off |
| skew per domain (core_clk and cfg_clk together) | 0.6 ns | 0.129 ns core, 0.093 ns mem | layout, `make clock-report` |
| insertion delay | 2.7 ns | 1.66 ns core, 1.48 ns mem (1.89 ns latest derated) | layout |
| hold buffers, all modes and corners | under 8% of cell area | 1.65% (927 buffers, 11,469 um2) | layout, `make hold-buffers` |
| hold buffers: 2:1 paths, SRAM inputs, shift hops, other | split | 65, 8,542, 7, 2,854 um2 | layout |
| starting utilization over the L | 52% | 51.98% | floorplan report |
| static IR drop per rail, feed every 150 um | 3% | 0.05% VDD, 0.04% VSS at 33.4 mW | sign-off (ir) |
| port budgets, slew, capacitance, fanout | SDC and Liberty | PASS | sign-off (electrical, sdc) |
| routing and antennas | no marker | PASS, 0 violations | sign-off (routing, antenna) |
| LVS | clean | PASS, 11 of 11 | sign-off (lvs) |
| DRC | clean | see the run record | sign-off (drc) |
| throughput on the encoder's fetch pattern | 10 mem_clk cycles a burst | 8.52 | bench, test=workload |
| search-window hit latency | 7 core_clk cycles | 6 | bench, test=workload |
| cells | about 30,000 (ceiling 60,000) | 29,965 at QUEUE_DEPTH 14 | synthesis |
| coverage | 90% lines and branches | 99.3% lines, 98.2% branches | sign-off (coverage) |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, control passes | sign-off (mutants) |
| scan shift through all 8 chains | every chain | 8 chains of 788 and 789, all pass | `make scan-check-final` |

Flat timing across a hierarchy does not apply: the block is one flat level.
The SDC sets no clock-path slew limit, so no clock-pin slew script is needed;
sign-off's own clock-pin slew check at the typical corner passes.

## Open items

- Mutation score: 24 of 30 caught, against 26. The survivors and the tests
  being written against them are in `runs/`.
- The router's own checker reports 131 zero-width "short" markers where pins
  and wires meet the notch edges of the polygon die (see
  `runs/first-layout.rst`). Sign-off's routing check, which reruns the
  checker, finds none.

## Using the repository

`make` targets, in flow order: `synth`, `floorplan`, `place`, `cts`,
`route`, `final` (with the ECO), `signoff` (the whole sign-off run followed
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
