Hold reset from one mem_clk flop (``7a6e647`` to ``2b0e315``)
===============================================================

A review of the frozen RTL found that the hold reset came from a
combinational OR of the three raw resets (``any_running_n``), which fed the
asynchronous clears of two reset synchronizers, ``u_hold_sync`` on cfg_clk
and ``u_hold_mem_sync`` on mem_clk. With cfg_rst_n held low, mem_rst_n
falling while core_rst_n rises gives a runt on that OR. One synchronizer can
take it and the other not, and a runt that reaches the holding set can clear
some fields and not others, so the two halves of the apply handshake could
disagree about the applied configuration (design review, F1).

The fix samples the three raw levels on mem_clk, which runs through every
reset, in one two-flop synchronizer without a reset of its own, and one flop
(``u_resets.hold_q``) decides the hold reset. The mem half of the handshake
takes its clean pulse directly. The cfg half takes it through a reset
synchronizer on cfg_clk, because cfg_clk is stopped during a core reset.
test_mode holds both inactive. The interface note now gives 2 mem_clk cycles
of overlap as the length that always clears the holding set, and a
``[[crossing]]`` entry of scheme reset names ``u_resets.hold_q``.

The first layout of the new RTL (commit ``7a6e647``) passed the crossing
check with 11 of 11 items, but sign-off's slack check failed in shift at the
fast corner::

    fail hold/shift/fast_1p32V_m40C: -0.014473 ns (at least 0),
    u_cpl_cdc.write_gray[2]$_DFF_PP0_/Q to u_cpl_cdc.u_write_sync.stage[2]$_DFF_PP0_/D;
    3 of 12589 endpoints miss, by 0.0377 ns in all

These are D paths of the completion FIFO's Gray pointer into its core-side
synchronizer. They cross asynchronously in func, so the flow and the ECO,
which time func with scan_en free, never repaired them. In shift one
scan_clk drives both trees and sign-off times them. They had passed by
20 ps before, and the moved layout took that away. The ECO now repairs hold
a second time under the shift constraints (commit ``2b0e315``), and the
slack check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``274ba3b`` (old RTL)
     - ``7a6e647``
     - ``2b0e315``
   * - cells (synthesis)
     - 29,957
     - 29,984
     - 29,984
   * - worst setup (ns, sign-off)
     - +1.043
     - +1.005
     - +1.005
   * - worst hold (ns, sign-off)
     - +0.020 (shift, fast)
     - -0.014 (shift, fast)
     - +0.054
   * - crossings
     - 10 of 10
     - 11 of 11
     - not rerun
   * - hold buffers, share of cell area
     - 1.65%
     - not measured
     - 1.87%
   * - hold-buffer area on 2:1 / SRAM inputs / shift hops / other (um2)
     - 65.3 / 8,542.2 / 7.3 / 2,854.1
     - not measured
     - 21.8 / 9,021.2 / 177.8 / 3,846.5
   * - skew core+cfg / mem, func slow (ns)
     - 0.129 / 0.093
     - not measured
     - 0.132 / 0.067

The shift-hop class grew because the ECO's shift repair buffers D paths
between the two trees, which the hold-buffer script counts as hops between
trees. The testbench's run for the overlap rule is listed in the design
review's row F1.
