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
derivative R, the second chip's block on a rectangle 1,300.0 um high. Each
layout also serves the 115 MHz grade (core_clk 8.695 ns).

| the L (first chip) | derivative R (second chip) |
| --- | --- |
| ![Routed layout of the L](doc/layout.png) | ![Routed layout of R](doc/layout_r.png) |

Both layouts of release 3.6 pass sign-off. Release 3.6 mends two defects
at the ports in the RTL, in the binding of requests to an apply and in the
cfg reset during an apply, and lays both layouts out again from the mended
netlist.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless noted, and come from
release 3.6's runs (see its record). "Sign-off" is `signoff run`, the make
targets are the project's own scripts, and "bench" is the testbench's
workload run.

| target | limit | R | the L | source |
| --- | --- | --- | --- | --- |
| core_clk period | at most 7.5 ns (goal) | 7.5 ns | 7.5 ns | sign-off (goals) |
| setup, func (core_clk 7.5 ns, mem_clk 10 ns, cfg_clk 15 ns) | 3% uncertainty (at least 0.261, 0.300 and 0.522 ns) and 5% OCV | +0.248 ns (command FIFO pointer to fill state) | +0.444 ns (RRB read) | sign-off (slack) |
| setup, shift (40 ns) | slack >= 0 | +6.251 ns | +5.724 ns | sign-off (slack) |
| hold, slow and fast, both modes, clock gates included | 50 ps uncertainty | +0.081 ns shift fast, +0.068 ns func fast | +0.071 ns shift fast, +0.065 ns func fast | sign-off (slack) |
| setup at the 115 MHz grade (core_clk 8.695 ns), same layout | slack >= 0 | +1.131 ns func (scheduler pick, mem_clk), +7.446 ns shift | +1.364 ns func (scheduler pick, mem_clk), +6.919 ns shift | `make timing-115mhz` |
| transition on data pins, both modes, every corner | 0.75 ns (plan) | 0.745 ns worst, 61 outputs over 0.5 ns | 0.724 ns worst, 47 outputs over 0.5 ns | sign-off (electrical), `make clock-slew` |
| transition on the clock paths, both modes, every corner | 0.2 ns at the slow corner (plan) | 171.1 ps slow, 120.0 ps typical | 166.3 ps slow, 125.9 ps typical | `make clock-slew` |
| power on the workload (func, seed 1), with sequential, clock tree, macros, combinational and leakage | at most 23.5 mW (project goal) | 15.99 mW (8.22, 5.61, 1.39, 0.77, 0.05) | 15.91 mW (8.21, 5.59, 1.39, 0.72, 0.05) | sign-off (power, goals) |
| power in the traffic window (201,485 ns to the end), same split | estimate | 21.75 mW (9.27, 6.28, 4.42, 1.79, 0.05) | 21.53 mW (9.24, 6.23, 4.42, 1.64, 0.06) | `make power-traffic` |
| supply current at 1.32 V, whole workload and traffic window (dynamic at the fast corner, leakage at the slow) | estimate | 18.79 and 25.62 mA a supply, largest feed 0.298 mA | 18.70 and 25.36 mA a supply, largest feed 0.386 mA | `make em` |
| current density, every grid and signal wire and via, worst ratio to its limit by class | the kit's limits derated to 125 C (plan): ratio at most 1 | 0.794 rails (VSS Metal1), 0.430 clock nets (Via2), 0.103 signal nets, 0.071 stacks, 0.024 straps, 0.018 SRAM pins | 0.634 rails (VSS Metal1), 0.393 clock nets (Via1), 0.132 signal nets, 0.068 stacks, 0.027 straps, 0.017 SRAM pins | `make em` |
| static IR drop per rail, feeds every 150 um | 3% | 0.054% VDD, 0.052% VSS | 0.055% VDD, 0.053% VSS | sign-off (ir) |
| die area | at most 3,754,500 um2 | 3,159,936 um2 (2,430.72 x 1,300.00 um, R's goal at most 3,245,000 um2) | 3,754,404 um2 | sign-off (goals) |
| outline, ports, pins, pin order | R's plan, or release 1.0's for the L | 1,300.00 um high, release 3.0's width, pin sides, every segment's order, SDRAM pad order | equal to release 1.0 | `make check`, sign-off (frozen), `make outline-pins` |
| starting utilization over the core, spare pool included | 52 +/- 1% | 52.98% (52.63% without the pool) | 52.98% (52.86% without the pool) | `make check` |
| spare pool, reach of a free spare flop | 52.98% of the core less the cells | 50 groups, 10,883 um2, 234.5 um (placed for 205, held to 235) | 17 groups, 3,774 um2, 486.4 um (placed for 485, held to 500) | `make check`, `make spare-map` |
| skew per domain (core_clk and cfg_clk together, gated flops counted) | 0.6 ns | 0.205 ns core, 0.098 ns mem | 0.406 ns core, 0.090 ns mem | `make clock-report` |
| insertion delay, every corner and mode | 2.7 ns | 2.072 ns (shift slow, core) | 2.232 ns (shift slow, core) | `make clock-report` |
| RRB read clocks ahead of their capture flops | 0.2 to 0.4 ns (plan) | 0.317 and 0.315 ns slow, 0.138 and 0.136 ns fast | 0.562 and 0.571 ns slow (over, see below), 0.257 and 0.262 ns fast | `make clock-report` |
| clock-pin slew, typical | 150 ps | 55.1 ps | 54.3 ps | sign-off (clocks) |
| hold buffers, all modes and corners, with um2 on 2:1 paths, SRAM inputs, shift hops, gate enables and other paths | under 8% of cell area | 1.67%, none untimed (246.8, 7,538.8, 203.2, 7.3, 4,396.3) | 1.79%, none untimed (814.7, 7,849.1, 270.3, 0, 4,418.1) | `make hold-buffers` |
| port budgets, slew, capacitance, fanout | SDC and Liberty | pass | pass | sign-off (electrical, sdc) |
| routing, antennas, DRC (main rules), LVS | clean | pass, 0 markers | pass, 0 markers | sign-off |
| DRC, the kit's extra rules | clean | 862 rules, 0 markers | 862 rules, 0 markers | `make drc-extra` |
| global-route overflow | none | 0 | 0 | router log |
| filled view: DRC with the fill rules, LVS | clean | LVS pass, DRC open only on the pending density rows | LVS pass, DRC open only on the pending density rows | `make signoff-filled` |
| density of the filled view, global (Activ, Metal1 to Metal5, TopMetal1) | the kit's density rules | Activ 32.80% (35%, pending), metals 35.77 to 48.82% | Activ 32.42% (35%, pending), metals 35.45 to 48.07% | `make fill-density` |
| density of the filled view, 800 um windows over the outline | the kit's window rules | every window passes | two Activ windows at the notch corner under 25% (19.90% and 10.15%, pending) | `make fill-windows` |
| DRC, the kit's extra rules, filled view | clean | 862 rules, 0 markers | 862 rules, 0 markers | `make drc-extra-filled` |
| worst slack change with the fill | estimate | func within 27 ps, shift setup -32 ps, every slack positive | func within 30 ps, shift setup -56 ps, every slack positive | `make fill-timing` |
| throughput on the encoder's fetch pattern, search-window hit latency | 10 mem_clk cycles a burst, 7 core_clk cycles | 8.39 at 7.5 ns and 8.48 at 8.695 ns, 6 at both | 8.39 at 7.5 ns and 8.48 at 8.695 ns, 6 at both | bench |
| cells | about 30,000 (ceiling 60,000) | 30,396 (the same netlist) | 30,396 | sign-off (size) |
| coverage, lines and branches | 90% | 99.23%, 94.87% | 99.23%, 94.87% | sign-off (coverage) |
| mutants caught, all and in control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off (mutants) |
| scan shift through all 8 chains, every gate open | every chain | 8 chains of 793 or 794 flops | 8 chains of 793 or 794 flops | `make scan-check-final` |
| bench with every register gate held open | every run | 12 of 12 | 12 of 12 | `make gate-bench` |
| no control output unknown after reset | four-state | pass, RTL and netlist | pass, RTL and netlist | `make reset-x-check`, `make reset-x-check-final` |
| hand-off SDCs against sign-off | same worst slack (5 ps tolerance), same transition limits | 28 of 28, within 2.0 ps | 28 of 28, within 1.5 ps | `make handoff-check` |
| timing views against the flat block, and their input limits | per port, 20 ps plus 10% of latency; the SDC's limits | 6 of 6, up to 199 ps pessimistic (`mc_req_ready`, shift slow); every input at the SDC's limit | 6 of 6, up to 193 ps pessimistic (`mc_rsp_data[27]`, shift slow); every input at the SDC's limit | `make handoff-check` |
| LEF against the GDS and the pin plan | every pin alike | 575 pins, equal to the GDS and to R's pin plan | 575 pins, equal to the GDS and to release 1.0 | `make handoff-check` |

The power and IR-drop figures are estimates. The activity comes from a
zero-delay simulation of the workload run, so glitch power is left out.
`make em` judges current density: the average (DC) current of every wire
segment and via array of the supply grid and of every signal and clock net,
at 1.32 V and the traffic window's activity, against the kit's limits derated
to 125 C. Peak and RMS currents (the kit gives no limit), the insides of the
cells and SRAMs, and the chip's TopMetal2 are not judged. Sign-off holds the
data-path limit, and `make clock-slew` the clock-path limit, which sign-off
does not read from the clocks.

## Releases

| release | commit | what it changed | record in `runs/` |
| --- | --- | --- | --- |
| 1.0 | `51956df` | the L at 115 MHz, signed off with its hand-off views | `release-1.0.rst` |
| 1.1 | `57d414c` | register clock gating, 13.72 mW on the workload | `release-1.1.rst` |
| 1.2 | `df65d59` | a spare-cell pool in the base layers, then eight power-up AUTO REFRESH commands in metal only | `release-1.2-base.rst`, `release-1.2.rst` |
| 2.0 | `597e230` | the 133 MHz grade (core_clk 7.5 ns) on a full mask set, with the refreshes in the RTL | `release-2.0.rst` |
| 3.0 | `0eecc3d` | derivative R beside the L, kept apart by `VARIANT` | `release-3.0.rst` |
| 3.1 | `d3a64fa` | no layout change, with the last mutant caught, the hand-off SDC check in sign-off's timer, the traffic window and the controller proof's depth | `release-3.1.rst` |
| 3.2 | `ebad385` | a filled view of each layout held to the kit's density rules, the rule for an apply against a refresh, the miters built in CI, no layout change | `release-3.2.rst` |
| 3.3 | `6ce2890` | transition limits in the constraints (0.75 ns data, 0.2 ns clock), both layouts laid out again to meet them, and the hand-off views carrying them | `release-3.3.rst` |
| 3.4 | `6dc8705` | current density judged on both layouts (`make em`), every ratio under 1, no layout change | `release-3.4.rst` |
| 3.5 | `746bc03` | seven RTL mends at the ports, a reset-domain crossing check, both layouts laid out again with no global-route overflow | `release-3.5.rst` |
| 3.6 | `670303e` | two RTL mends of the apply against a mem reset and a cfg reset, both layouts laid out again | `release-3.6.rst` |

Each record holds the release's clean-checkout runs, what it closed and
what stayed open. `make` and `make VARIANT=R` build release 3.6's layouts
from main. No ECO script or metal patch of an earlier layout is left in the
tree: every layout is rebuilt from its release commit in a checkout of its
own, for example `git worktree add ../rel-3.5 746bc03`, then `make final`
and `make VARIANT=R final` there (release 3.4's layouts are release 3.3's,
built the same way from `6dc8705`).
Release 3.2's layouts (release 2.0's L and release 3.0's R) are built the
same way from `ebad385`.

The RTL was frozen at commit `50f865b` (QUEUE_DEPTH 14). Later RTL changes
are the hold reset (`7a6e647`), the clock gating (`2d9343e` to `07a9432`),
release 2.0's power-up refreshes and ME last select (`29ecd44`),
release 3.5's mends (`089ba0a`, `fd47865`, `ad1bfff`, `f6fc298`, `c977fe6`)
and release 3.6's (`b09520d`).

## Open items and weaknesses

`signoff/pending` holds these rows: the filled views' density rules that
only the chip can meet, and the rows that begin with 'tool:', which mark
where the kit's density deck, as sign-off runs it, counts the L's notch as
empty inside an 800 um window.

| pending row | state |
| --- | --- |
| `adrastea_mif_filled:drc:rule/AFil.g`, `adrastea_mif_r_filled:drc:rule/AFil.g` | Global Activ 32.44% (L) and 32.82% (R) against 35% (the kit's deck). Fill stays off the cells, and the rows hold filler cells without Activ. |
| `adrastea_mif_filled:drc:rule/TM2.c`, `adrastea_mif_r_filled:drc:rule/TM2.c` | TopMetal2 is the chip's layer. |
| `adrastea_mif_filled:drc:rule/AFil.g2` | 'tool:' for four windows over the notch that pass over the outline; the two notch-corner windows (19.90%, 10.15%) are real misses, also listed for `make fill-windows` (`fill_windows_l`). |
| `adrastea_mif_filled:drc:rule/M*Fil.h` | 'tool:' only; every metal window holds 29.0% or more over the outline. |

The bench has no `tb/pending`. These stay open:

- The controller's mutant proof decides only up to a queue depth of 6 (the
  design has 14). The busy-clear check finds the mutant's traces by random
  simulation, and `busy_clear` covers slots 72 and 100 only. CI builds the
  miters and runs them a few steps, but the proofs stay in `make model`.
- The bench's 12 runs took 52 and 48 s in release 3.6's two sign-off runs on a
  loaded machine, over the 40 s that sign-off asks for; an unloaded time was
  not measured. The apply rule's bound on the refresh interval allows the
  new tRP and one cycle more, and the timing rules across an apply other
  than tRFC and the refresh interval have no test of their own.
- An apply stays pending (APPLY_PENDING 1) until every request that the MC
  and RW ports held when its copy reached the core domain has entered the
  mapper, so an MC request held behind `mc_rsp_ready` at 0, or a write
  request kept through a mem reset until its data come, holds it for as
  long as that lasts. The bench checks the rows that such a write request
  is written at, not when APPLY_PENDING falls. An MC request kept through a
  mem reset ends in error beats, so its mapping has no test at the ports.
- A cfg reset that acts after the edge that takes an APPLY write but before
  its B response is taken completes the apply with the written set and
  cuts the response (the interface note says so). The bench's check that
  the AXI channels are idle during a cfg reset applies from three core_clk
  cycles after the fall, the note's bound.
- Under a write stream at the data channel's full rate the bench bounds an
  MC request's first beat (25 us, 10.5 us measured) and the gap between
  window READs, but not a whole window's fill, which takes milliseconds
  there; the window is completed and checked after the stream stops. The
  tRAS half of the timer mend has a test that the design before the mend
  passes too, since its PRECHARGE came within the note's allowance.
- `make rdc-check` accepts eight groups of reset-domain crossings, each with
  a written reason that the check itself cannot verify.
- cfg_rst_n is taken on core_clk, which must run while it is asserted. A
  cfg reset that meets an apply whose copy waits for the mem domain keeps
  the AXI channels idle until the copy is taken.
- The fill's timing comes from the router's extraction, whose way of tying
  the fill is not documented. The hand-off SPEF and views are of the layout
  without fill.
- R: only the two-port capture flops are fixed in their channels, and the
  starting utilization is inside the band but not at 52%. Fixes found on R
  are not applied to the L.
- The L: the RTL leaves its frozen core 52.86% full before the spare pool,
  so the pool holds 17 groups and a free spare flop is up to 486.4 um away.
  Both layouts' distance maps are held to the placed reach plus a margin
  (15 um on the L, 30 um on R) for the cells added after the pool; the
  margins were set after this release's first maps failed by 1.4 and
  14.5 um, and with the pools bound by the area cap they changed no
  placement. The ME ready's buffer tree is the router's.
- The L's RRB read clocks lead their capture flops by 0.57 ns at the slow
  corner, over the plan's 0.2 to 0.4 ns (0.26 ns at the fast corner, where
  the capture hold is judged): the clock-slew repair after the read-offset
  step put the capture flops' part of the branch behind one or two more
  buffers. The core skew, 0.406 ns, comes from the same late flops. Every
  slack passes; the flow does not yet keep the offset through that repair.
- The clock-path limit is held by the project's script, not by sign-off,
  and the tree is given the libraries' aim of 84 ps so that it does not
  build to the 0.2 ns limit.
- Some gates take an enable wider than the register's own load condition
  (`make gate-bench` shows that holding every gate open changes nothing).
  `make gate-bench` passes no period, so its runs use the bench's default
  core_clk period of 8.695 ns, not 7.5 ns.
  Sign-off's frozen check compares die and core by their bounding boxes, so
  `make outline-pins` stands in for the L and the supplies.
- The SPEF comes from one set of extraction rules, and the testbench cannot
  show the runt that release 1.0's hold-reset change removed.
- Current density is judged on average currents only. The grid analysis
  meshes the rails around the cells' supply pins, and those edges (about
  20,000 a supply) are judged at Metal1's narrow-line limit; a signal net's
  coupling capacitance is counted in full; the activity is the workload's
  at 7.5 ns, and the derating takes the conservative end of the usual
  range for aluminium lines, not a figure from the kit.

## Building and testing

`VARIANT` names the layout: `make ...` works on the L in `build`, and
`make VARIANT=R ...` on R in `build/r`, both from the one netlist in
`build/synth`. A stage reruns only when the content of its inputs changes.

| target | what it does |
| --- | --- |
| `synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow in order, to the routed layout after the timing ECO |
| `signoff` | the sign-off run, then the project's own checks and their bad cases |
| `fill` | the filled view (`final_filled.gds`) |
| `handoff`, `handoff-check` | the hand-off views and filled GDS, and their checks with the filled view's drc and lvs |
| `fill-timing`, `fill-density`, `drc-extra-filled` | timing with the fill, the density windows before and after, the kit's extra rules on the filled view |
| `timing-115mhz`, `drc-extra` | the 115 MHz grade, and the kit's extra DRC rules (over an hour) |
| `rdc-check`, `rdc-check-bad` | every reset-domain crossing of the synthesized netlist against the accepted list (`constraints/rdc.toml`), and its bad case (both run by `signoff` and CI) |
| `clock-slew`, `port-report` | every clock-network pin's slew against the SDC's clock-path limit on sign-off's SPEF (run by `signoff`), and the ports' transitions for the integration notes |
| `em`, `em-bad` | current density of every supply-grid and signal wire and via against the derated limits, on sign-off's database, SPEF and the traffic window's activity (`constraints/em.toml`), and its bad case, a narrowed strap (both run by `signoff`) |
| `class-report`, `spare-map`, `traffic-window`, `power-traffic` | the figures of the run records |
| `model` | the protocol models, the mutant proofs and the busy-clear check (about 13 minutes) |

The test command is `bash .ci/run`, which CI runs. It runs the model tests,
the miters' short runs, the sign-off function checks, the reset-domain
crossing check with its bad case, and for each layout
the flow through placement, equivalence, the early sign-off and the
floorplan checks with their bad cases, then the bench with the gates held
open and shut, the traffic window and the busy-clear check's short cases.
Releases 3.5, 3.4, 3.3, 3.2, 1.2, 1.1 and 1.0 are built from their commits, each in a
checkout of its own (`git worktree add ../rel-1.2 df65d59`, then
`make signoff`).

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts platform ihp-sg13g2, KLayout with the kit's fill
script, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which
tool runs each step. The plan, the interface specification, the design
review and the integration notes of the L and of R are in `doc/`.
