First runs of the testbench on the full RTL
===========================================

The testbench was written from the interface note alone, by another author
than the RTL, and first run against the integrated design in the simulator
used by sign-off. Seven of twelve runs passed at once. Each failure was
traced to its cause; the bench was changed only where it read the
specification wrongly or missed a simulation start-up effect.

.. list-table::
   :header-rows: 1

   * - run
     - what the bench reported
     - cause
     - fix
   * - test=workload
     - ``SDRAM read of burst 0x8000c0 that no client requested``, MC data
       from row 0 where the address map gives row 5
     - the core copy of the configuration loaded once, in the first cycle
       after a core reset; with a reset that starts low, the holding set in
       the cfg domain had not seen its clear yet, so the mapper used bases
       and frame width of 0
     - the core copy follows the holding set while the client ports are
       closed (RTL), and the bench's resets now fall after time zero
   * - test=core_reset, reset_sweep, reset_all
     - ``cfg_clk_phase high during core reset``
     - the clock gate's enable is cleared through two synchronizer flops
       (second review, case 1), so cfg_clk stops up to three edges into
       the reset; the interface note said "throughout"
     - the interface note now gives the three-edge stop, and the bench
       checks it
   * - test=mem_reset
     - watchdog at 1.5 ms with 208 MC beats due and 27 writes pending
     - the count of uncommanded write bursts at a crossing reset was
       widened before the subtraction, so a wrapped pointer gave 269 skip
       tokens for 22; the younger write requests were skipped and the
       leftover tokens blocked every later write
     - the distance is taken in 8 bits (``wb_ctrl``)
   * - test=mem_reset (seeds 3, 9, 30)
     - DROPPED one lower than the bursts cut on the pins
     - a write completion left the controller after the last write-buffer
       read, two edges before the device sampled the last word
     - the completion waits for that edge (``sdram_ctrl``)

After these fixes all twelve runs pass, in 4.2 s together, and the sign-off
bench check passes. Figures of the workload run: ``FIGURE
mem_cycles_per_burst 8.52`` and ``FIGURE me_hit_latency_cycles 6``.

Still open:

* ``+test=mem_reset +seed=7``, which is not among the twelve runs, fails
  with ``traffic did not drain: ... 6 writes outstanding``. A write request
  accepted 3 ns after mem_rst_n fell is dropped as the request taking data.
  The interface note allows that (a request accepted in the ports' closing
  window is answered as a dropped write), and the bench counts only
  requests accepted before the fall. The bench is stricter than the
  specification here and has not been changed yet.
