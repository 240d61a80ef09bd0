Release 1.0: whole sign-off and hand-off of commit 51956df
===========================================================

A fresh clone of commit ``51956df``, with an empty build folder, ran
``make signoff`` (the layout from synthesis to the ECO'd GDS, the whole
sign-off run with ``--record``, then the project's own checks) and then
``make handoff`` and ``make handoff-check`` in the same checkout. It took
29 minutes in all, 18 of them in the sign-off run. The extra DRC rules ran
on the same layout in a run of their own (``runs/drc-extra.rst``).

The sign-off run ended::

    PASS  bench        17 of 17 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  slack        39 of 39 items passed, 129 s
    PASS  crossings    11 of 11 items passed, 71 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  lvs          11 of 11 items passed, 694 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mem_cycles_per_burst=8.52 bench_me_hit_latency_cycles=6
    synth_cells=29976 die_area_um2=3.7544e+06 core_area_um2=3.6714e+06
    cell_area_um2=7.0022e+05 wire_length_um=2.8165e+06 power_mw=33.576
    setup_slack_ns=0.99265 hold_slack_ns=0.052585
    SIGNOFF PASS adrastea_mif: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The goals include the locked outline, ``die_area_um2`` at most 3,754,500
um2, met at 3,754,404 um2. The figures are in ``runs/signoff.csv``.

Slack by mode and corner (ns, sign-off):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func
     - 0.993
     - 0.237
     - 2.762
     - 0.139
     - 3.555
     - 0.068
   * - shift
     - 6.331
     - 0.246
     - 7.290
     - 0.124
     - 7.802
     - 0.053

Other figures of the run: mutants 30 of 30 over all modules and 20 of 20
in control logic, coverage 99.27% of lines and 98.35% of branches, IR drop
0.066% on VDD and 0.062% on VSS at 33.6 mW, clock-pin slew 90 ps.

The project's own checks all passed on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``make check``)
     - 21 passed, starting utilization 52.46% of the L
   * - skew and insertion (``make clock-report``)
     - skew 0.119 ns core and cfg, 0.093 ns mem (func slow); insertion
       1.862 ns worst (shift slow, core)
   * - hold buffers (``make hold-buffers``)
     - 1,158 buffers, 13,809 um2, 1.97% of cell area
   * - hold-buffer split
     - 145 um2 on 2:1 paths, 9,589 on SRAM inputs, 220 on shift hops,
       3,856 on other paths
   * - scan shift (``make scan-check-final``)
     - 44 passed, 8 chains of 788 and 789 flops, also with each tree
       5 ns late
   * - four-state reset (``make reset-x-check``)
     - PASS, 24 control bits known after 400 cycles
   * - notch edges (``make check-notch``)
     - 7 passed, no router marker in the route or the ECO
   * - bad cases of each script
     - each failed as written

The hand-off checks then passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - generated SDCs against sign-off (``handoff-sdc-check``)
     - 20 passed; worst slacks within 1.5 ps, but shift fast hold
       +4.9 ps (the check's rounding is 5 ps)
   * - bad SDC (``handoff-sdc-bad``)
     - failed as expected
   * - timing views in context (``abstract-check``)
     - 6 views passed; latency within 1.3 ps
   * - slow view at the fast corner (``abstract-bad``)
     - failed as expected
   * - LEF against GDS (``handoff-lef-check``)
     - 13 passed, 575 pins alike
   * - bad LEFs (``handoff-lef-cases``)
     - both failed as expected

Largest port difference between each view and the flat block (a negative
figure means that the view is pessimistic):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - slow
     - -182.4 (``mem_rst_n``)
     - -174.2 (``axi_rvalid``)
   * - func
     - typical
     - -136.4 (``mem_rst_n``)
     - -108.9 (``axi_rvalid``)
   * - func
     - fast
     - -77.7 (``mem_rst_n``)
     - -72.0 (``axi_rresp[0]``)
   * - shift
     - slow
     - -181.5 (``mem_rst_n``)
     - -180.0 (``scan_out[3]``)
   * - shift
     - typical
     - -136.1 (``mem_rst_n``)
     - -112.2 (``scan_out[3]``)
   * - shift
     - fast
     - -77.6 (``mem_rst_n``)
     - -74.3 (``scan_out[3]``)

CI (``bash .ci/run``) on a clean clone of the same commit, with an empty
HOME, printed ``ci: 7 passed, 0 failed`` in 6.5 minutes, 4.5 of them in the
sign-off function checks (lock, design, bench, coverage and mutants).

What did not pass or was not run: nothing failed. The hold-buffer script
found one buffer that no timed path reaches (``untimed buffers 1``), which
it counts under other paths. Density and metal fill were not checked.
