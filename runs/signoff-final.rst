Whole sign-off run of commit 274ba3b
====================================

``make final`` rebuilt the layout from a clean checkout (synthesis to the
ECO'd GDS in about 5 minutes), the IR feed points were written from it, and
``signoff run signoff/adrastea_mif.toml -j 10 --record`` ran every check in
both modes at the slow, typical and fast corners. It took about 17 minutes
and ended::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    10 of 10 items passed
    PASS  routing       6 of 6 items passed
    PASS  drc           3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants       2 of 2 items passed
    figures: bench_mem_cycles_per_burst=8.52 bench_me_hit_latency_cycles=6
    synth_cells=29957 die_area_um2=3.7544e+06 cell_area_um2=6.9476e+05
    power_mw=33.906 setup_slack_ns=1.0429 hold_slack_ns=0.019613
    SIGNOFF PASS adrastea_mif: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The figures are in ``runs/signoff.csv``. The project's own checks then ran
on the same layout: floorplan and scan targets 21 passed, skew and
insertion 8 trees with 0 failures, hold buffers 1.65% of cell area, scan
shift 44 passed through all 8 chains with each tree root delayed 5 ns in
turn, the four-state reset check PASS, and every bad case failed as
written.

Slack by mode and corner (ns):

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
     - 1.043
     - 0.232
     - 2.831
     - 0.114
     - 3.579
     - 0.047
   * - shift
     - 5.783
     - 0.183
     - 6.959
     - 0.079
     - 7.617
     - 0.020

The worst setup path runs from ``u_rrb0.u_macro/B_DOUT[26]`` into
``u_rrb_ctrl.read_capture[26]``: the RRB's 6.6 ns access leaves the budget
that the plan derived for the capture flop beside the macro.

Mutants: 26 of 30 caught over all modules (bar 26) and 18 of 20 in control
logic (bar 14). The survivors, each still waiting for a better test:

* ``cmd_queue.sv:76``, the same-burst dependency not recorded. The pick
  model found that the turnaround hold already keeps same-burst order, so
  this may be unobservable at the ports.
* ``wb_ctrl.sv:134``, any completion frees the write-buffer slot of its
  tag. A write backlog of 128 bursts behind reads did not show it.
* ``clock_mux.sv:9``, the test clock inverted, which shows only in test
  mode; the functional testbench never enters it, and the scan shift check
  runs on the netlist, not in the mutation check.
* ``scheduler.sv:92``, one term of the older-hit check stuck at 1, which
  stops precharges for one queue slot; the workload kept the queue too
  shallow to reach it (8.50 against 8.52 cycles a burst).
* Control: ``addr_mapper.sv:145`` (a walker's plane register not reset,
  loaded before every use) and ``sdram_ctrl.sv:218`` (tRCD copied early
  while picks are blocked).

A later round gave each survivor a test or a proof (``mutants.rst``). It
also found that the turnaround hold does not keep same-burst order at a
tRCD of one cycle, so the first survivor was observable after all.

Before and after the fixes of the first whole run:

.. list-table::
   :header-rows: 1

   * - check
     - first run (``c5d8f3b``)
     - this run (``274ba3b``)
   * - crossings
     - 8 of 10
     - 10 of 10
   * - electrical
     - 18 of 19
     - 19 of 19
   * - mutants over all modules
     - 22 of 30
     - 26 of 30
   * - verdict
     - FAIL
     - PASS
