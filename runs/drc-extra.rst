DRC with the kit's extra rules
==============================

The whole sign-off run leaves the kit's extra DRC rules out, as a release
does over 10,000 cells (``[decks] extra_rules = false``). They ran in runs
of their own, ``make drc-extra`` (``signoff/adrastea_mif_extra_drc.toml``,
``--only drc``, patience 4), each with its own output folder. Every deck
runs on one core, and the main, front-end and well decks run beside them.

Two runs finished. The first was on the layout of ``274ba3b``, the last
signed-off layout before this round, and took 4,364 s. The second was on
the layout of ``8d6fd3b``, which is the release layout: the DEF of the
release checkout is byte for byte the same, and its GDS differs only in
the dates of 350 library and cell records. It took 5,224 s, longer because
a whole sign-off and the release run shared the machine with it.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - ``274ba3b`` (s)
     - ``8d6fd3b`` (s)
     - markers
   * - extra 0 (wells, implants, devices, seal ring, pads)
     - 194
     - 3,061
     - 3,442
     - 0, 0
   * - extra 1 (LU.a)
     - 1
     - 502
     - 533
     - 0, 0
   * - extra 2 (LU.d)
     - 1
     - 479
     - 509
     - 0, 0
   * - extra 3 (LU.d1)
     - 1
     - 525
     - 654
     - 0, 0
   * - extra 4 (LU.c, LU.c1)
     - 2
     - 4,131
     - 5,055
     - 0, 0
   * - extra 5 (metal and slot rules, fill)
     - 93
     - 297
     - 316
     - 0, 0
   * - main (back end)
     - 
     - 220
     - 272
     - 0, 0
   * - front end
     - 
     - 235
     - 266
     - 0, 0
   * - wells
     - 
     - 327
     - 338
     - 0, 0

Both runs ended with::

    PASS  drc          3 of 3 items passed, 5224 s

and every report (``drc/*.lyrdb``) held no marker, so nothing needed a fix.
The latch-up deck LU.c is the long one, at 69 to 84 minutes. Density was
not checked, since the block carries no fill of its own; the chip's fill
and density check cover it.

Release 1.1
-----------

``make drc-extra`` ran again on the gated layout of release 1.1 (the DEF of
the release checkout of ``57d414c`` is byte for byte the same) and took
3,338 s, with CI sharing the machine for part of it. The latch-up deck was
again the longest, at about 46 minutes. It ended with::

    PASS  drc          3 of 3 items passed, 3336 s
            note: density was not checked

and all nine reports (main, front end, wells and extra 0 to 5) held no
marker.

Release 1.2
-----------

``make drc-extra TARGET_LAYOUT=change`` (``signoff/adrastea_mif_eco_extra_drc.toml``,
five decks at a time) ran on the layout after the metal change, whose DEF
is byte for byte that of the release run's checkout. It took 3,864 s, with
the release run sharing the machine, and ended with::

    PASS  drc          3 of 3 items passed, 3864 s
            note: density was not checked

All nine reports (main, front end, wells and extra 0 to 5) held no marker.
The change differs from the base only on Via1 to Via4 and Metal2 to Metal5,
so the base's own layers were not run apart.

Release 2.0
-----------

``make drc-extra`` (five decks at a time) ran on the release 2.0 layout,
whose DEF is byte for byte that of the release checkout of ``597e230``. It
took 4,789 s, with the release run and CI sharing the machine, and ended
with::

    PASS  drc          3 of 3 items passed, 4789 s
            note: density was not checked

All nine reports (main, front end, wells and extra 0 to 5) held no marker.

Release 3.0, derivative R
-------------------------

``make VARIANT=R drc-extra DRC_EXTRA_JOBS=5`` on R's release 3.0 layout
(commit ``c95f4a3``, ``signoff/adrastea_mif_r_extra_drc.toml``): the drc
group passed, 3 of 3 items, 4,030 s; no marker in any of the nine decks.
The L's layout is release 2.0's, whose run is above.
