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

Both layouts of release 3.5 pass sign-off. Release 3.5 mends seven defects
at the ports in the RTL and lays both layouts out again from the mended
netlist.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) unless noted, and come from
release 3.5's runs (see its record). "Sign-off" is `signoff run`, the make
targets are the project's own scripts, and "bench" is the testbench's
workload run.

| target | limit | R | the L | source |
| --- | --- | --- | --- | --- |
| core_clk period | at most 7.5 ns (goal) | 7.5 ns | 7.5 ns | sign-off (goals) |
| setup, func (core_clk 7.5 ns, mem_clk 10 ns, cfg_clk 15 ns) | 3% uncertainty (at least 0.261, 0.300 and 0.522 ns) and 5% OCV | +0.225 ns (RRB read) | +0.251 ns (RRB read) | sign-off (slack) |
| setup, shift (40 ns) | slack >= 0 | +6.118 ns | +6.452 ns | sign-off (slack) |
| hold, slow and fast, both modes, clock gates included | 50 ps uncertainty | +0.061 ns shift fast, +0.065 ns func fast | +0.091 ns shift fast, +0.065 ns func fast | sign-off (slack) |
| setup at the 115 MHz grade (core_clk 8.695 ns), same layout | slack >= 0 | +1.380 ns func (scheduler pick, mem_clk), +7.313 ns shift | +0.734 ns func (scheduler pick, mem_clk), +7.647 ns shift | `make timing-115mhz` |
| transition on data pins, both modes, every corner | 0.75 ns (plan) | 0.716 ns worst, 59 outputs over 0.5 ns | 0.708 ns worst, 48 outputs over 0.5 ns | sign-off (electrical), `make clock-slew` |
| transition on the clock paths, both modes, every corner | 0.2 ns at the slow corner (plan) | 189.2 ps slow, 146.3 ps typical | 175.2 ps slow, 113.9 ps typical | `make clock-slew` |
| power on the workload (func, seed 1), with sequential, clock tree, macros, combinational and leakage | at most 23.5 mW (project goal) | 15.90 mW (8.22, 5.53, 1.39, 0.76, 0.06) | 16.02 mW (8.23, 5.73, 1.39, 0.68, 0.05) | sign-off (power, goals) |
| power in the traffic window (201,485 ns to the end), same split | estimate | 21.61 mW (9.26, 6.18, 4.42, 1.75, 0.06) | 21.70 mW (9.27, 6.44, 4.42, 1.57, 0.05) | `make power-traffic` |
| supply current at 1.32 V, whole workload and traffic window (dynamic at the fast corner, leakage at the slow) | estimate | 18.68 and 25.45 mA a supply, largest feed 0.290 mA | 18.84 and 25.57 mA a supply, largest feed 0.474 mA | `make em` |
| current density, every grid and signal wire and via, worst ratio to its limit by class | the kit's limits derated to 125 C (plan): ratio at most 1 | 0.683 rails (VDD Metal1), 0.429 clock nets (Via1), 0.138 signal nets, 0.096 stacks, 0.024 straps, 0.018 SRAM pins | 0.555 rails (VSS Metal1), 0.439 clock nets (Via2), 0.080 signal nets, 0.083 stacks, 0.027 straps, 0.017 SRAM pins | `make em` |
| static IR drop per rail, feeds every 150 um | 3% | 0.085% VDD, 0.046% VSS | 0.058% VDD, 0.054% VSS | sign-off (ir) |
| die area | at most 3,754,500 um2 | 3,159,936 um2 (2,430.72 x 1,300.00 um, R's goal at most 3,245,000 um2) | 3,754,404 um2 | sign-off (goals) |
| outline, ports, pins, pin order | R's plan, or release 1.0's for the L | 1,300.00 um high, release 3.0's width, pin sides, every segment's order, SDRAM pad order | equal to release 1.0 | `make check`, sign-off (frozen), `make outline-pins` |
| starting utilization over the core, spare pool included | 52 +/- 1% | 52.98% (52.69% without the pool) | 52.96% (52.92% without the pool) | `make check` |
| spare pool, reach of a free spare flop | 52.98% of the core less the cells | 40 groups, 8,794 um2, 246.6 um (placed for 240) | 5 groups (4 shared by the control units), 1,134 um2, 747.3 um (placed for 835) | `make check`, `make spare-map` |
| skew per domain (core_clk and cfg_clk together, gated flops counted) | 0.6 ns | 0.166 ns core, 0.111 ns mem | 0.165 ns core, 0.102 ns mem | `make clock-report` |
| insertion delay, every corner and mode | 2.7 ns | 1.958 ns (shift slow, core) | 1.935 ns (shift slow, core) | `make clock-report` |
| RRB read clocks ahead of their capture flops | 0.2 to 0.4 ns (plan) | 0.316 and 0.317 ns slow, 0.136 and 0.136 ns fast | 0.307 and 0.308 ns slow, 0.135 and 0.136 ns fast | `make clock-report` |
| clock-pin slew, typical | 150 ps | 53.9 ps | 52.6 ps | sign-off (clocks) |
| hold buffers, all modes and corners, with um2 on 2:1 paths, SRAM inputs, shift hops, gate enables and other paths | under 8% of cell area | 1.48%, none untimed (58.1, 7,083.4, 215.9, 0, 3,741.3) | 1.61%, none untimed (50.8, 8,083.2, 50.8, 0, 3,581.6) | `make hold-buffers` |
| port budgets, slew, capacitance, fanout | SDC and Liberty | pass | pass | sign-off (electrical, sdc) |
| routing, antennas, DRC (main rules), LVS | clean | pass, 0 markers | pass, 0 markers | sign-off |
| DRC, the kit's extra rules | clean | 862 rules, 0 markers | 862 rules, 0 markers | `make drc-extra` |
| global-route overflow | none | 0 | 0 | router log |
| filled view: DRC with the fill rules, LVS | clean | LVS pass, DRC open only on the pending density rows | LVS pass, DRC open only on the pending density rows | `make signoff-filled` |
| density of the filled view, global (Activ, Metal1 to Metal5, TopMetal1) | the kit's density rules | Activ 32.83% (35%, pending), metals 35.60 to 48.96% | Activ 32.33% (35%, pending), metals 35.70 to 48.07% | `make fill-density` |
| density of the filled view, 800 um windows over the outline | the kit's window rules | every window passes | two Activ windows at the notch corner under 25% (20.82% and 9.68%, pending) | `make fill-windows` |
| DRC, the kit's extra rules, filled view | clean | 862 rules, 0 markers | 862 rules, 0 markers | `make drc-extra-filled` |
| worst slack change with the fill | estimate | func within 29 ps, shift setup -36 ps, every slack positive | func within 37 ps, shift setup -15 ps, every slack positive | `make fill-timing` |
| throughput on the encoder's fetch pattern, search-window hit latency | 10 mem_clk cycles a burst, 7 core_clk cycles | 8.39 at 7.5 ns and 8.48 at 8.695 ns, 6 at both | 8.39 at 7.5 ns and 8.48 at 8.695 ns, 6 at both | bench |
| cells | about 30,000 (ceiling 60,000) | 30,354 (the same netlist) | 30,354 | sign-off (size) |
| coverage, lines and branches | 90% | 99.23%, 94.85% | 99.23%, 94.85% | sign-off (coverage) |
| mutants caught, all and in control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off (mutants) |
| scan shift through all 8 chains, every gate open | every chain | 8 chains of 793 or 794 flops | 8 chains of 793 or 794 flops | `make scan-check-final` |
| bench with every register gate held open | every run | 12 of 12 | 12 of 12 | `make gate-bench` |
| no control output unknown after reset | four-state | pass, RTL and netlist | pass, RTL and netlist | `make reset-x-check`, `make reset-x-check-final` |
| hand-off SDCs against sign-off | same worst slack (5 ps tolerance), same transition limits | 28 of 28, within 1.9 ps | 28 of 28, within 0.7 ps | `make handoff-check` |
| timing views against the flat block, and their input limits | per port, 20 ps plus 10% of latency; the SDC's limits | 6 of 6, up to 188 ps pessimistic (`axi_wready`, shift slow); every input at the SDC's limit | 6 of 6, up to 177 ps pessimistic (`axi_bvalid`, func slow); every input at the SDC's limit | `make handoff-check` |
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

Each record holds the release's clean-checkout runs, what it closed and
what stayed open. `make` and `make VARIANT=R` build release 3.5's layouts
from main. No ECO script or metal patch of an earlier layout is left in the
tree: every layout is rebuilt from its release commit in a checkout of its
own, for example `git worktree add ../rel-3.4 6dc8705`, then `make final`
and `make VARIANT=R final` there (release 3.4's layouts are release 3.3's).
Release 3.2's layouts (release 2.0's L and release 3.0's R) are built the
same way from `ebad385`.

The RTL was frozen at commit `50f865b` (QUEUE_DEPTH 14). Later RTL changes
are the hold reset (`7a6e647`), the clock gating (`2d9343e` to `07a9432`),
release 2.0's power-up refreshes and ME last select (`29ecd44`), and
release 3.5's mends (`089ba0a`, `fd47865`, `ad1bfff`, `f6fc298`, `c977fe6`).

## Open items and weaknesses

`signoff/pending` holds these rows: the filled views' density rules that
only the chip can meet, and the rows that begin with 'tool:', which mark
where the kit's density deck, as sign-off runs it, counts the L's notch as
empty inside an 800 um window.

| pending row | state |
| --- | --- |
| `adrastea_mif_filled:drc:rule/AFil.g`, `adrastea_mif_r_filled:drc:rule/AFil.g` | Global Activ 32.35% (L) and 32.85% (R) against 35% (the kit's deck). Fill stays off the cells, and the rows hold filler cells without Activ. |
| `adrastea_mif_filled:drc:rule/TM2.c`, `adrastea_mif_r_filled:drc:rule/TM2.c` | TopMetal2 is the chip's layer. |
| `adrastea_mif_filled:drc:rule/AFil.g2` | 'tool:' for four windows over the notch that pass over the outline; the two notch-corner windows (20.82%, 9.68%) are real misses, also listed for `make fill-windows` (`fill_windows_l`). |
| `adrastea_mif_filled:drc:rule/M*Fil.h` | 'tool:' only; every metal window holds 28.7% or more over the outline. |

The bench has no `tb/pending`. These stay open:

- The controller's mutant proof decides only up to a queue depth of 6 (the
  design has 14). The busy-clear check finds the mutant's traces by random
  simulation, and `busy_clear` covers slots 72 and 100 only. CI builds the
  miters and runs them a few steps, but the proofs stay in `make model`.
- The bench's 12 runs took 55 and 66 s in release 3.5's two sign-off runs on a
  loaded machine, over the 40 s that sign-off asks for; an unloaded time was
  not measured. The apply rule's bound on the refresh interval allows the
  new tRP and one cycle more, and the timing rules across an apply other
  than tRFC and the refresh interval have no test of their own.
- An apply stays pending (APPLY_PENDING 1) until every request that the MC
  and RW ports held when its copy reached the core domain has entered the
  mapper, so an MC request held behind `mc_rsp_ready` at 0 holds it for as
  long as that lasts.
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
- The L: the mended RTL leaves its frozen core 52.92% full before the spare
  pool, so the pool holds 5 groups, shared by the control units, and a free
  spare flop is up to 747.3 um away. The ME ready's buffer tree is the
  router's.
- The clock-path limit is held by the project's script, not by sign-off,
  and the tree is given the libraries' aim of 84 ps so that it does not
  build to the 0.2 ns limit.
- Some gates take an enable wider than the register's own load condition
  (`make gate-bench` shows that holding every gate open changes nothing).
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
Releases 3.4, 3.3, 3.2, 1.2, 1.1 and 1.0 are built from their commits, each in a
checkout of its own (`git worktree add ../rel-1.2 df65d59`, then
`make signoff`).

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts platform ihp-sg13g2, KLayout with the kit's fill
script, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which
tool runs each step. The plan, the interface specification, the design
review and the integration notes of the L and of R are in `doc/`.
