Integration notes
=================

Adrastea-MIF is delivered as one hard block, ``adrastea_mif``, for the
encoder chip's top level. These notes cover what the chip team needs to
place it, connect it and time it. Port behaviour is in the Adrastea-MIF
interface note.

Outline and pins
----------------

The block is an L: the long leg lies along the bottom, the short leg rises
on the left, and the notch at the top right is left for the chip's clock and
reset unit. The exact outline follows the cell area and is given by the
block's LEF (the die is written as a polygon).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``sdram_*``
     - bottom edge of the long leg, toward the SDRAM pads
   * - ``me_*``
     - left edge of the short leg
   * - ``mc_*``, ``rw_*``
     - left edge of the long leg
   * - ``axi_*``
     - lower inner edge of the notch
   * - clocks, resets, ``test_mode``, ``cfg_clk_phase``, ``scan_*``
     - left inner edge of the notch, near its corner

Signal pins are on Metal2 to Metal5. Nothing of the block lies on TopMetal2,
which is the chip's. The supply pins are the block's TopMetal1 straps
(``VDD`` and ``VSS``), which the chip's TopMetal2 grid should cross and
feed. Static IR drop inside the block is budgeted for feed points every
150 um; the chip's own drop adds to it, so the chip's share and the block's
share must together stay within the specification's limit.

Clocks and resets
-----------------

* ``core_clk`` (115 MHz) and ``mem_clk`` (100 MHz) come from the clock unit
  in the notch and are asynchronous to each other. Each drives a clock mux at
  the notch corner, so the trees start beside the pins.
* cfg_clk is made inside the block from core_clk by a clock gate.
  ``cfg_clk_phase`` tells a core_clk AXI master which core cycles end on a
  cfg_clk edge; the master must transfer only in those cycles.
* ``scan_clk`` drives all three trees when ``test_mode`` is 1.
* The three resets are asynchronous and may be asserted in any order. Each
  must stay asserted for its minimum length (16 core_clk cycles, 16 mem_clk
  cycles, 16 core_clk cycles for cfg_rst_n). Asserting all three together
  also clears the held configuration, which is what the chip does at power
  on.

Test
----

Every flop is on one of 8 scan chains (``scan_in[i]`` to ``scan_out[i]``),
balanced within one flop. Shift is entered with ``test_mode`` = 1 and
``scan_en`` = 1, and runs at 25 MHz on ``scan_clk``. Chains cross between the
core and mem trees through lockup latches. The SRAMs are disabled while
``test_mode`` is 1 and have no BIST connection.

Hand-off views
--------------

``make handoff`` writes the views from the signed-off layout into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``adrastea_mif.gds``
   * - abstract
     - ``adrastea_mif.lef``
   * - timing, one file a corner
     - ``adrastea_mif_slow.lib``, ``adrastea_mif_typ.lib``,
       ``adrastea_mif_fast.lib``
   * - routed netlist
     - ``adrastea_mif.v``
   * - parasitics, one file a corner
     - ``adrastea_mif_slow.spef``, ``adrastea_mif_typ.spef``,
       ``adrastea_mif_fast.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

The parasitics come from the flow's single set of extraction rules, so the
three SPEF files differ only in the corner they were timed at; the sign-off
run extracts its own minimum and maximum RC. The timing views leave out
path exceptions with -through or -to, so they may be tighter than the block.
Each timing view is written in a session with one corner loaded, because a
session with several corners gives every view the slow corner's clock to
output delay, which would hide hold failures at the chip level.
