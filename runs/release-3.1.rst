Release 3.1
===========

Release 3.1 changes no layout. The L keeps release 2.0's layout and R keeps
release 3.0's. It closes four items that were open after release 3.0: the
surviving mutant, R's failing hand-off SDC item, the traffic power window
and the depth of the controller's mutant proof.

Release 3.1 is commit ``d3a64fa``. On a clean clone of it with an empty
build folder, these ran in turn:

=================================  ===========================================  =======
command                            result                                       time
=================================  ===========================================  =======
``make VARIANT=R signoff``         ``SIGNOFF PASS adrastea_mif_r: 30 passed``   782 s
``make signoff``                   ``SIGNOFF PASS adrastea_mif: 31 passed``     1,006 s
``make VARIANT=R handoff``         views, SDCs, LEF, netlists, GDS              70 s
``make VARIANT=R handoff-check``   ``handoff-check: all passed``                421 s
``make handoff``                   views, SDCs, LEF, netlists, GDS              75 s
``make handoff-check``             ``handoff-check: all passed``                445 s
``make VARIANT=R power-traffic``   21.32 mW                                     108 s
``make power-traffic``             20.55 mW                                     111 s
=================================  ===========================================  =======

Every project check and bad case of both ``signoff`` targets passed, and
``git status`` was clean at the end. The final DEFs and power sources were:

===================================  ================================  =====================
file                                 md5                               as
===================================  ================================  =====================
``build/layout/final.def``           f59090128b13ac0dc5d344c1796e80a9  release 2.0 and 3.0
``build/r/layout/final.def``         9a09ef453321d1cef72380ca35ab53b0  release 3.0
``signoff/adrastea_mif.power.toml``  007e71fca7e78f448eb851be6730e5d4  release 2.0 and 3.0
===================================  ================================  =====================

R's power sources were written again from its final DEF and equalled the
committed file. The same sequence on an earlier clean clone of ``0baae8f``,
whose flow, sign-off and hand-off inputs equal ``d3a64fa``'s, gave the same
verdicts, figures and hashes (R's sign-off 1,136 s, the L's 1,165 s, on a
machine with other jobs). CI on a clean clone of ``d3a64fa``, with an empty
HOME, printed ``ci: 15 passed, 0 failed`` in 477 s.

Surviving mutant
----------------

The mutant was sign-off's number 13, ``completion`` stuck at 1 in the busy
clear of write-buffer slot 72, whose tag is also that of search-window fill
slot 8. A bounded check on a harness of the write path (``wb_ctrl``, the
completion crossing and the RW port, driven by the interface rules) proved
that the design never clears ``busy[72]`` early, and found two traces on
the mutant: the early clear, which needs only a read completion with tag 72
taken in a cycle with a first beat into another slot while slot 72's write
is queued, and the overwrite of slot 72 once the writer has gone round the
ring. The mutant's traces come from random simulation of the harness,
because its bounded search gave no answer within 37 minutes.

The bench test ``busy_clear`` produces the overwrite through the ports. It
empties the buffer up to slot 72, holds the data of a 128-burst request
while a search window is filled at one burst per refresh interval, and
releases it when the READ of fill slot 8 is on the SDRAM pins. The test then
runs again for slot 100. It was added to an existing run, so the bench keeps
its 12 runs. In sign-off's mutation check it failed on sign-off's own
mutated netlist (``+signoff_mutant=13``) with ``SDRAM write of burst
0x026400 does not carry the oldest data written to it``. Both sign-off runs
above read::

    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The runs, traces and trials are in ``runs/mutants.rst``. The bench is no
longer locked, and the project has no ``tb/pending``, because no bench item
fails.

Hand-off SDC of R
-----------------

We replayed sign-off's own func fast timing script, and a session of the
project's that reads ``constraints/func.sdc`` the same way, in both timers.
The probe printed the pick of ``at_mean_arrival``, the mean arrival and the
arrivals of the two registers:

================  ======  ===============================  ==========  ==================  ==================  ============
session           corner  pick                             mean (ns)   entry_data[40]      fill_skid_data[45]  worst setup
================  ======  ===============================  ==========  ==================  ==================  ============
sign-off's        slow    ``u_wb_ctrl.busy[68]``           1.876652    1.883913            1.895166            0.287229
sign-off's        typ     ``u_mc_port.mc_rsp_data[55]``    1.190688    1.193976            1.196276            2.104371
sign-off's        fast    ``g_entry[4].entry_data[40]``    0.801639    0.801650            0.801696            2.647091
project, open     fast    ``g_entry[4].entry_data[40]``    0.801639    0.801650            0.801696            2.647091
project, router   fast    ``fill_skid_data[45]``           0.801667    0.801530            0.801692            2.586259
================  ======  ===============================  ==========  ==================  ==================  ============

The SPEF and the constraints file were read in the same order in every
session, and the figures did not move when the SPEF was read again after
the constraints. Sign-off's pick follows from its inputs, and the project's
session gives the same pick and slack in the same timer. The sessions part
at the timer. Both picks lie within 0.05 ps of each other, but the two
timers take a different capture edge at the reference register for the
setup check of ``me_rsp_valid``:

.. code-block:: text

    router  8.2616 ^ u_rrb_ctrl.fill_skid_data[45]$_DFFE_PP0P_/CLK   0.0197 clock reconvergence pessimism   2.5863 slack
    open    8.3421 ^ u_me_port.g_entry[4].entry_data[40]$_DFFE_PP0P_/CLK   0.0000 clock reconvergence pessimism   2.6471 slack

The router's timer takes the register's early arrival less the common path
pessimism, and sign-off's takes its late arrival. The check's sessions now
run in sign-off's timer (``TIMER`` in the Makefile). Its clock gate test
read a library property that only the router's timer has, so the clock
gates are now read from the Liberty files' ``clock_gating_integrated_cell``
attribute. The hand-off SDCs written with it equal release 3.0's byte for
byte. The check's 5 ps tolerance is unchanged. Results on the release run:

=======  ===================  ============================================  ====================
layout   func fast setup      all 24 items                                  bad cases
=======  ===================  ============================================  ====================
R        2.6479 ns, +0.8 ps   24 passed, largest -2.4 ps (shift fast hold)  both failed as named
the L    2.5338 ns, +1.1 ps   24 passed, largest +1.6 ps (shift fast hold)  both failed as named
=======  ===================  ============================================  ====================

In sign-off's timer the gated bad case no longer changes the slow slacks:
the core_clk budgets that count from the cfg_clk register are dropped and
their ports reported unconstrained. Its expected failures were changed to
that (the unconstrained items at both corners, the gated reference register
at both corners and the func fast setup slack). The pending row
``handoff_r:sdc_func_fast_setup`` is gone. The integration notes of both
chips say how the two kinds of timer read the output budgets.

Traffic power window
--------------------

A probe module bound into the bench prints the time at which
``sdram_ready`` rises and the number of power-up AUTO REFRESH commands that
the SDRAM model counted. In the workload run at 7.5 ns the power-up
sequence ends at 201,485.3 ns after eight refreshes, 600.0 ns later than
the 200,885.3 ns of the old window: six more refreshes at the reset tRFC of
10 mem_clk cycles. The start was the same at 8.695 ns and with seeds 2 and
3, because the power-up counts mem_clk cycles. ``make traffic-window``
measures it and checks both traffic configurations (``WRITE=1`` writes
them), and its bad case, the old start, fails. CI runs both.

Power over the window from 201,485 to 338,268 ns, beside sign-off's
workload power over the whole run:

==================  ==============  ==============  ================  ==============
figure              R, workload     R, traffic      the L, workload   the L, traffic
==================  ==============  ==============  ================  ==============
total (mW)          15.70           21.32           15.10             20.55
sequential (mW)     8.16            9.25            8.13              9.22
clock tree (mW)     5.49            6.14            5.00              5.59
macros (mW)         1.39            4.40            1.39              4.40
combinational (mW)  0.67            1.54            0.58              1.33
leakage (mW)        0.05            0.05            0.05              0.05
==================  ==============  ==============  ================  ==============

The traffic figures are from ``make power-traffic`` and ``make
VARIANT=R power-traffic`` on the release run. The power-up wait holds most
flops behind their clock gates and the SRAMs idle, so the traffic window
draws about 5.5 mW more, most of it in the SRAMs and the clock tree.

Controller proof
----------------

The controller's mutant proof had stopped elaborating at release 2.0,
because the miter named the old power-up refresh flag. With the count
compared instead it passes again. At queue depths 4 and 6 it decides (6 in
172 s); at 7, 8 and 14 k-induction, and PDR at 14, had no result within
5,400 s each. It now runs at 6. The table is in ``runs/mutants.rst``.
``make model`` passed on commit ``a90cde3`` in 791 s: both protocol
models, both mutant proofs (the controller's at depth 6) and the five runs
of the busy-clear check, the design's 400-tick bounded run taking 535 s.

Open
----

- Global routing still ends 3 tracks over on R and 1 track over on the L
  (``signoff/pending``, unchanged; more than three floorplan attempts were
  made on R, best 1 track). That target is not signed off.
- The controller proof is not at the design's queue depth of 14.
- The bounded check found the mutant's traces by random simulation; its
  bounded search and the overwrite on the design gave no answer.
- The bench's 12 runs took 30.2 s of wall time together in R's sign-off
  run of ``d3a64fa`` (``hold_overlap`` 11.4 s, ``busy_clear``'s run
  1.8 s), but 57.3 s in the run of ``0baae8f`` on a machine with other jobs
  (load about 13; ``hold_overlap`` 19.0 s, ``busy_clear``'s run 4.2 s).
  ``signoff help function`` asks for under 40 s.
- ``busy_clear`` catches the busy-clear change only at slots 72 and 100.
- Not run on this release: the kit's extra DRC rules (no layout changed),
  ``make timing-115mhz`` and ``make drc-extra``.
