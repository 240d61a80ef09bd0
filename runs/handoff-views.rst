Hand-off constraints and timing views
=====================================

The chip team takes the block with two SDC files (func and shift) and a
Liberty view for each mode at the slow, typical and fast corners. We built
them with ``make handoff`` on the layout of commit ``312d827`` and checked
them with ``make handoff-check`` (scripts of commit ``cc7e1da``) against a
sign-off run of the same layout (``signoff run ... --only slack``).

Constraints
-----------

The constraints files count every port budget from the mean clock arrival
at the registers, which only the sign-off helper can work out. The
generator runs each constraints file on the routed layout with all three
corners loaded, keeps the comments, and writes every helper call, variable
and object list out as plain SDC. A budget becomes a fixed
``-reference_pin``, the register nearest the mean at every corner, so one
file serves all corners::

    # clock      corner  mean (ns)  register (ns)
    # core_clk   slow        1.624          1.625
    # core_clk   fast        0.689          0.688
    set_input_delay -clock core_clk -reference_pin [get_pins {u_me_port.me_rsp_data[66]$_DFFE_PP0P_/CLK}] -max 3.5 [get_ports -filter "direction == input" me_*]

We kept the reference register rather than a plain number for two
reasons. The mean arrival moves from 1.62 ns at the slow corner to 0.69 ns
at the fast one, so no single number is right at both. An output budget
that counts from a register also gets the clock reconvergence credit
between that register and the launching one (90 ps on ``me_rsp_data[3]``
at the slow corner), which a number cannot carry.

The first check read the hand-off SPEF that the layout tool extracted
itself. Its capacitance came out 4% above sign-off's (median over all
nets), and the worst slacks moved by up to 15 ps. The SPEF is now extracted as
sign-off extracts it, with the platform's rules and the capacitance scaled
by 1.12 and 0.88 for the slow and fast corners. At the slow corner it then
equals sign-off's SPEF line for line, but for the date.

=========  ======  ===========  ===============  ========  =============
mode       corner  side         tool's own SPEF  now       sign-off (ns)
=========  ======  ===========  ===============  ========  =============
func       slow    setup        -3.2 ps          +0.4 ps   1.0050
func       slow    hold         +11.5 ps         +0.7 ps   0.2150
func       fast    setup        -8.6 ps          +1.7 ps   3.6282
func       fast    hold         -0.3 ps          +0.1 ps   0.0549
shift      slow    setup        -15.3 ps         -0.5 ps   6.5495
shift      slow    hold         -3.5 ps          -0.0 ps   0.0400
shift      fast    setup        -3.6 ps          -0.0 ps   7.8512
shift      fast    hold         -0.9 ps          +0.6 ps   -0.0145
=========  ======  ===========  ===============  ========  =============

Every object matched, and neither SDC leaves anything unconstrained that
its constraints file leaves free: the three reset inputs (bounded by
``set_max_delay``), the four unread address bits and the first stages of
six synchronizers in func, and 15 such items in shift. The bad case
(``make handoff-sdc-bad``) raises the ME output budget from 3.9 to 6.9 ns
and misnames ``cfg_clk_phase``. It fails as it should::

    FAIL func slow: 2 unmatched or refused constraints
    FAIL func slow: 2 unconstrained items beyond the constraints file's 13
    FAIL func slow setup: worst slack 0.0262 ns, sign-off 1.0050 ns (setup_slack_func_slow_1p08V_125C_ns), -978.8 ps

Timing views
------------

Each view is written from the hand-off SDC without its driving cells, in a
session with one corner loaded. The check places the view in a context
netlist of one instance, with the SDC's drivers, loads, clocks and budgets
(each reference register replaced by its arrival at that corner), and
compares each port's worst setup and hold slack, and each clock's latency,
with the flat block. A port may differ by 20 ps plus a tenth of the
largest clock latency.

The first context runs showed three properties of the views, which the
check now allows for:

- The view's clock tree delays are underated. The context derates them as
  it derates every cell, so the latency is compared derated. Before that
  it was 85 ps off at the slow corner, now under 2 ps.
- cfg_clk has no pin of its own. In the context it is a generated clock on
  ``core_clk``, and each port is kept from the one of the two clocks whose
  registers its paths never reach. Without that, AXI inputs came out
  8.4 ns short. With only the AXI ports kept from core_clk, the client
  inputs came out 263 ps short, because cfg_clk's larger setup
  uncertainty reached them.
- A bound that ignores clock latency (the resets, and ``scan_in[0]`` and
  ``scan_in[1]`` in func) shows up to 1.5 ns of extra setup slack in the
  view, because its arcs hold the capture latency. The check subtracts the
  flat capture latency on those ports. The chip team must do the same when
  it bounds these inputs at the top.

The view is pessimistic on every output by the reconvergence credit that
it cannot carry, so the largest differences are all on outputs:

=====  ======  ===========  ==========  =======  =========
mode   corner  setup (ps)   hold (ps)   latency  tolerance
=====  ======  ===========  ==========  =======  =========
func   slow    -168.8       -166.1      1.2 ps   200 ps
func   typ     -105.5       -104.9      0.8 ps   135 ps
func   fast    -71.0        -70.4       0.6 ps   97 ps
shift  slow    -138.4       -137.5      0.4 ps   215 ps
shift  typ     -86.9        -86.6       0.3 ps   144 ps
shift  fast    -58.6        -58.3       0.2 ps   104 ps
=====  ======  ===========  ==========  =======  =========

The bad case (``make abstract-bad``) compares the slow view at the fast
corner and fails on 1,118 of 1,122 port slacks and on every clock::

    FAIL func fast: 1122 port slacks within 97 ps, 1118 faults
    FAIL func fast: core_clk latency view 1.4801/1.7850 ns, flat 0.6338/0.7747 ns, +846.3/+1010.3 ps

Not covered
-----------

- The SDC check compared with a ``--only slack`` sign-off run, and at the
  slow and fast corners only. That run failed hold in shift at the fast
  corner by 14 ps on ``u_cpl_cdc.write_gray[2]``, a fault of the layout
  that the hand-off files reproduce rather than hide.
- The reference registers are names of this layout, so the SDC files and
  the views must be made again after every layout change.
- The views were checked at port level only. Internal exceptions with
  ``-to`` are left out of the views, which the tool warns about, and no
  context checks a cross-clock path through the block.
- The abstract LEF, the netlist and the GDS were copied as before and not
  checked here.

Release layout
--------------

On the release checkout of commit ``51956df`` the same checks ran against
that commit's whole sign-off run. The SDCs gave sign-off's worst slack
within 1.5 ps, but 4.9 ps on shift fast hold, all six views passed, and the
largest port differences (up to 182 ps pessimistic, at the slow corner) are
in ``runs/release-1.0.rst``. The shift-mode hold miss above no longer
exists there, since the ECO repairs shift hold.
