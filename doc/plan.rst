Adrastea-MIF plan
=================

Adrastea-MIF is the reference-frame memory interface of the encoder chip. It
serves three encoder clients on core_clk from one external 32-bit SDR SDRAM
on mem_clk (100 MHz, asynchronous), keeps the motion-estimation search
window in four single-port SRAMs, and passes all data between the two clocks
through four two-port SRAMs. It is built in IHP SG13G2 as one flat
level, ``adrastea_mif``, of about 30,000 standard cells and eight SRAM
macros. What is seen at the ports and in the registers is specified in
*Adrastea-MIF interface*. This note gives the structure behind it, the
floorplan and clocking, and the budgets that the implementation is held to.

Release 2.0 is the 133 MHz speed grade, with core_clk at 7.5 ns. The same
layout serves the 115 MHz grade (8.695 ns). The budgets below are derived
at 7.5 ns, and Two speed grades (under Budgets) shows why every check at
115 MHz then holds too.

The clients are an ME search-window port with 128-bit responses, an MC read
port and a reconstruction write port, both 64-bit. The address mapper turns a
frame, a macroblock position and a rectangle into bursts of 32 bytes, each
with its bank, row and column. Bursts cross to mem_clk as commands, wait in a
14-entry queue (``QUEUE_DEPTH`` 14, 12 to 24 accepted) and are issued by an
open-row scheduler that reorders for row hits, opens the next bank under the
current burst and inserts refresh. Read data come back through the read-return
buffers and are drained to each client in its own request order. The
configuration is held in an AXI4-Lite register block on cfg_clk, which is
core_clk divided by two on the block.

The SDRAM is a 512 Mbit x32 device: 4 banks of 8192 rows of 512 columns of
32 bits, 2 KB a row in each bank, burst length 8. A burst holds two pixel
rows of one macroblock, so a luma macroblock is 8 bursts and its chroma 4.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - flops
     - cells
   * - ``cmd_queue``, ``scheduler``
     - mem
     - queue entries, age order, same-burst order, one-cycle pick, bank
       table and timers
     - 1,300
     - 8,000
   * - ``sdram_ctrl``
     - mem
     - power-up, mode register, refresh timer, command pipeline, CAS
       latency, data beats to and from the buffers
     - 450
     - 2,000
   * - ``cmd_cdc``, ``cpl_cdc``, ``cfg_cdc``
     - both
     - command FIFO, completion FIFO, configuration apply
     - 450
     - 1,500
   * - ``addr_mapper``, ``client_arb``
     - core
     - rectangle to bursts, one command a burst
     - 350
     - 3,000
   * - ``rrb_ctrl``, ``wb_ctrl``
     - both
     - buffer slots, tags, in-order drain
     - 700
     - 3,000
   * - ``mc_port``, ``rw_port``
     - core
     - port registers and skid buffers
     - 300
     - 1,000
   * - ``sw_fill``, ``sw_store``
     - core
     - window state, prefetch, SRAM addressing, fill queues
     - 800
     - 3,500
   * - ``sw_aligner``, ``me_port``
     - core
     - word rotate and byte shift to 16 pixels
     - 900
     - 4,000
   * - ``axi_regs``
     - cfg
     - AXI4-Lite slave, registers, holding set of the applied values
     - 650
     - 2,500
   * - ``mif_clocks``, ``mif_resets``, wrappers
     - all
     - clock muxes, cfg_clk gate, reset synchronizers, SRAM and cell
       wrappers
     - 30
     - 1,500
   * - total
     -
     -
     - 5,930
     - 30,000

Read path
~~~~~~~~~

The mapper splits each MC rectangle or search-window column into one command
a burst. A read command first takes a slot of the read-return buffer (RRB),
and the slot number is its tag. Slots 0 to 63 form the MC ring and 64 to 127
the fill ring. Commands cross in an 8-entry FIFO with Gray pointers. Read
data are captured at the SDRAM pins and written 32 bits a beat into the slot,
and once the last word is in, the tag returns through the completion FIFO.
Each client drains its own ring strictly in request order, so the order that
the scheduler changed is restored by tag.

Write path
~~~~~~~~~~

The reconstruction port writes the four 64-bit beats of a burst into a
write-buffer (WB) slot before the write command enters the FIFO, so the
scheduler never waits for data. The slot is freed when its completion comes
back. A read burst (MC or fill) waits at the arbiter only for the write
bursts whose data were complete when it became ready to issue, or when the
other client's read that was waiting before it went. This gives the
ordering between a write and a later MC read that *Adrastea-MIF interface*
states in its Ordering section, and a write client sending at full rate does
not hold reads back.

Scheduler
~~~~~~~~~

Each mem_clk cycle every queue entry is compared with its bank's open row
and timers, one command is chosen and the bank table is updated in the same
cycle, because a two-cycle pick loses back-to-back column slots. The pick
follows these rules in order:

- While a refresh is due, no ACTIVATE or column command issues. Open banks
  are precharged as soon as their own timers allow (the burst in progress
  always finishes), and AUTO REFRESH follows once every bank is closed and
  tRP has passed.
- The oldest ready column command on an open row wins.
- Otherwise the oldest entry whose ACTIVATE or PRECHARGE is allowed takes the
  slot. A PRECHARGE for an entry is allowed only when no older queued entry
  hits that bank's open row, or the older entry would lose its row and could
  wait for ever.
- A row hit is held back while an older entry waits to precharge that bank
  (and no entry older than that one hits the open row). Without this hold a
  steady stream of younger hits keeps the read-to-precharge timer running
  and the precharge never finds a free slot.
- A read is held back while an older write is a row hit that waits only for
  the read-to-write turnaround. Without this hold a stream of younger reads,
  one every burst, restarts the turnaround before it ends and the write never
  issues.
- A read and a write to the same burst keep their queue order through a
  dependency bit set at insertion.

The pick is the hardest timing path and is written first. If the first
synthesis misses the pick budget, the row comparisons become registered
per-entry hit flags, kept current in the same cycle from a same-row matrix
written at insertion. Two register stages follow the pick on the way to the
pins, so that the write-buffer read (one cycle, then 6.6 ns of access at the
slow corner) lines up with its WRITE command.

Search window
~~~~~~~~~~~~~

The window is a ring of ten 16-pixel columns (nine active, one prefetched)
by 48 rows. Its 8-byte word w of row y lies in SRAM w mod 4 at address
5y + w/4, which uses 240 of the 256 words. A READ names the first of 16
pixels at x from 0 to 128, so it never touches the prefetched column, and it
spans at most three words in three different SRAMs, so one access serves it.
``me_req_ready`` falls in the cycle after every accepted START or ADVANCE and
stays low until every active column is complete, so every accepted READ is a
hit. Fill writes use whichever SRAMs the ME read leaves free in a cycle,
through a 2-word queue per SRAM, and a queue one word from full drops
``me_req_ready`` for a cycle.

Configuration
~~~~~~~~~~~~~

Software writes registers in the cfg domain. An apply copies them into a
holding set, and from there into the applied copies of the core domain (base
rows and frame size for the mapper) and of the mem domain (SDRAM timing and
CAS latency), with a request toggle and an acknowledge for each. The mapper
and the mem side read only their applied copies. Every apply closes all
banks and reloads the SDRAM mode register. Each request is mapped with the
set in force when it was accepted (for a search window, at its START), and
the core copy is loaded only once every request accepted before the apply
has started its mapping, also while the ports are closed for a mem reset.

The holding set is cleared to the reset values only when all three resets
are asserted together. The three raw levels go through one two-flop
synchronizer on mem_clk, which runs through every reset, and a single mem_clk
flop (``hold_q``) decides the clear. Its output is a clean pulse of whole
mem_clk cycles. The mem half of the apply handshake is reset by it directly,
and the cfg half through a reset synchronizer on cfg_clk, which is stopped
during a core reset, so either both halves are cleared or neither is. An
overlap of 2 mem_clk cycles always gives the pulse, since at least one
mem_clk edge then samples all three levels low with margin. At the release of any single reset its domain reloads
its applied copy from the holding set, so a mem reset never loads values
that software did not apply, and a core reset gives the mapper back the
applied bases. An apply is sent from the holding set, and its toggles are
not cleared by cfg_rst_n alone. While an apply's copy is due, from the
cfg_clk edge that takes the APPLY write until the holding set has taken it, a
cfg reset clears the configuration registers only after the copy, so it
cannot mix new and default settings.

Resets
~~~~~~

core_rst_n and mem_rst_n assert asynchronously and are released through a
two-flop synchronizer in their own domain. cfg_rst_n is synchronized on
core_clk, which must run while it is asserted, and clears the AXI registers
and channels at a core_clk edge, so the clear is timed against every flop
that reads those registers. The cfg_clk enable register and ``cfg_clk_phase``
are core_clk registers. They are cleared synchronously from core_rst_n
through two plain synchronizer flops, so that a core reset ends cfg_clk
between whole pulses, and they never see cfg_rst_n, so a cfg reset never
stops cfg_clk.

The crossing (both FIFOs, the command queue and the slot state of both
buffers) has its own reset in each domain. In the domain whose reset is
asserted it asserts at once. The other domain sees that reset through its
synchronizer, stops for one cycle (the core side closes its client ports and
stops pushing commands and taking completions, the mem side stops taking and
picking commands) and then asserts its crossing reset synchronously. The
pointer synchronizers are one stage longer than the reset synchronizer, so a
pointer that the reset has cleared reaches the other side only after that
side has stopped. When a core reset makes the mem side assert, a burst
already on the SDRAM pins finishes with its buffer write and completion
suppressed. A mem reset cuts such a burst short, and a write cut this way
leaves its burst undefined in the SDRAM until it is written again. The
client ports reopen only after the core side has seen the mem side release.

After a mem reset, every accepted MC burst that has not been delivered is
answered with error beats up to ``mc_rsp_last``, in request order, and every
write whose completion had not returned is counted in DROPPED. The count is
handed to DROPPED by a flop that the core reset does not clear, so a core
reset never corrupts DROPPED, but one that overlaps the mem reset may lose
that reset's count. Some of the counted writes may already be in the SDRAM.
sw_fill requests the missing bursts of its column again after the power-up
sequence.

Protocol models
~~~~~~~~~~~~~~~

Two small Murphi models were checked with Rumur before the RTL of these
units, and ``make model`` runs them.

The crossing model holds an MC reader and a writer, 2 slots in each ring, 2
burst addresses, FIFOs of depth 2 with Gray-style pointers, a 2-entry mem
queue that may issue in any order the same-burst rule allows, the burst on
the pins, and one core reset and one mem reset. It checks that every
completion and buffer write finds its slot outstanding, that no FIFO entry is
read twice or read after a reset, that a read returns the last write queued
before it, that MC bursts are delivered in request order with error beats
after a mem reset, and that from every state all accepted bursts can still be
answered and the ports can reopen. It leaves out the fill ring (it behaves as
the MC ring but is refetched instead of answered with errors), multi-burst
requests, the configuration apply and the power-up sequence, and it treats
synchronizer delay as free interleaving apart from the two timing
assumptions below.

The crossing model needs two timing assumptions, which the RTL and the
minimum reset lengths must meet:

- A reset pin stays asserted until the other domain has asserted its
  crossing reset (synchronizer, one block cycle and the assertion). This is
  part of the minimum reset length.
- The status of the mem-side crossing reset is synchronized into the core
  domain beside mem_rst_n with the same number of stages, and resets to
  "asserted" under core_rst_n.

The pick model runs the scheduler cycle by cycle with 3 entries, 2 banks and
2 rows (one burst per row), one optional arrival and one optional refresh
request a cycle. Its timing is shortened: burst length 2, CL 2, tRCD 2,
tRAS 2, tRP 1, tRC 4, tRRD 2, tWR 1, tRFC 3, burst spacing 2, read to
precharge 2, write recovery 3 and turnaround 5. At most one new refresh is
requested while a watched entry waits, as tREFI is far longer than a wait.
It checks every SDRAM timing rule against the device's own counts, the order
of same-burst reads and writes, and that a watched entry is picked within a
bound. With the rules above a watched entry is always picked after at most
35 cycles in the queue, and a limit of 34 fails. The bound holds for the
shortened timing only. The age
matrix is represented by the order of the entries.

Floorplan
---------

The die is an L. The long leg lies along the bottom, the short leg rises on
the left, and the notch at the top right holds the chip's clock and reset
unit. The outline is found by the floorplan script, which scales the logic
strips until the starting utilization is 52% (see Budgets).

.. list-table::
   :header-rows: 1

   * - region (um from the lower left, plan outline)
     - contents
   * - bottom strip, y 0 to 280
     - SDRAM pin registers and sdram_ctrl along the pins, cmd_queue and
       scheduler as one compact block in the middle
   * - left strip, x 0 to 250, y 280 to 1,070
     - mc_port and rw_port beside their pins
   * - RRB pair, x 250 to 935, y 280 to 820
     - u_rrb0 (MX, pins up) and u_rrb1 (R0, pins down) facing a 100 um
       channel
   * - WB pair, x 1,050 to 1,735, y 280 to 820
     - u_wb0 (MX) and u_wb1 (R0) facing a 100 um channel
   * - middle strip, y 820 to 1,070
     - addr_mapper, client_arb, sw_fill, core halves of the crossing and of
       the buffer control
   * - right strip, x 1,755 to 2,100, y 0 to 1,070
     - mem halves of the crossing (low), axi_regs (high, under the AXI pins)
   * - notch corner, (1,300, 1,070)
     - clock muxes, cfg_clk gate, reset synchronizers
   * - short leg, x 0 to 1,300, y 1,070 to 1,850
     - u_sw0 (MX), u_sw1 (R0), u_sw2 (MX), u_sw3 (R0) at x 420 to 1,205 as
       two facing pairs, with fill queues and capture flops in their 100 um
       channels, and sw_aligner, sw_store and me_port in the left 420 um

Macros keep their pin edge horizontal (their Metal2 pins are on one long
edge), so they are only flipped, never rotated, and keep a 20 um halo. Soft
blockages cover the channel mouths. Every SRAM output goes straight into a
capture flop placed beside the pins, with no logic before it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``sdram_*``
     - bottom edge of the long leg
   * - ``mc_*``, ``rw_*``
     - left edge of the long leg
   * - ``me_*``
     - left edge of the short leg
   * - ``axi_*``
     - lower inner edge of the notch
   * - clocks, resets, ``test_mode``, ``cfg_clk_phase``, ``scan_*``
     - left inner edge of the notch, packed from the corner

Every output comes straight from a flop within about 50 um of its pin, and
every input goes straight into one. The exceptions are the ready inputs of
the channels on which the block sends (``me_rsp_ready``, ``mc_rsp_ready``,
``axi_rready``, ``axi_bready``), which also drive the load enable of that
channel's output register, because a registered ready would lose or repeat
a beat. Pins on the notch's inner edges must pass the router's checker.
Each reaches its edge from inside and ends on it, and the floorplan leaves
a landing in the notch obstruction in front of each one, so that the
obstruction does not touch the pin.

Derivative R: the block on a rectangle
--------------------------------------

Derivative R is the same block, from the same netlist, for a second encoder
chip whose floorplan gives it a rectangular slot 1,300.0 um high in the
chip's lower right corner: the chip's SDRAM pads on the right die edge, the
encoder to the left and the chip's clock and reset unit above the middle of
the slot. The L stays the first chip's layout. ``make VARIANT=R`` builds R
in ``build/r`` and signs it off with ``signoff/adrastea_mif_r.toml``; the
top module, the layout's top cell and the LEF macro stay ``adrastea_mif``.
R's outline and pin plan is ``flow/layout_r.toml``, which the floorplan
script and the floorplan check both read (the L's is
``flow/layout_l.toml``).

Outline. The height is the slot's. The core holds 337 whole rows of
3.78 um (1,273.86 um) with equal margins of 13.07 um above and below; the
floorplan tool snaps a core to a multiple of the row height from the die's
origin, so the floorplan sets R's core and makes its rows again, and the
routing tracks take an offset of 0.05 um so that they keep the same phase
to every row as on the L. The x margins are the L's 10.08 um. The core's
width is the narrowest whole number of sites that keeps the starting
utilization at or under 52%, from the synthesized cells with the scan
swap's area (621,271 um2) and the macros (975,323 um2):

- core width = 1,596,594 / (0.52 x 1,273.86) = 2,410.3 um, 2,410.56 um in
  whole sites, so the die is 2,430.72 x 1,300.0 um, 3,159,936 um2, against
  the goal of at most 3,245,000 um2 (the L's bounding box is
  3,754,404 um2);
- the estimate gives 51.99%; the floorplan measures 52.51%, because the
  floorplan tool adds tie cells for every constant pin and buffers at the
  ports (about 16,000 um2 that the estimate leaves out, as on the L);
- the spare pool's cap is 52.98% of the core less the floorplan's cells.
  The groups are placed for a reach 30 um shorter than the one they are
  held to, because the tree, repair and the ECO add cells after the pool
  is placed. With release 3.6's RTL the cap leaves 10,891 um2, and the
  reach grows to 205 um for 50 groups; the distance map then holds the
  final layout to 235 um.

The data flows from left to right. Widths in um from the left of the core:

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - left strip, x 0 to 400
     - me_port, sw_aligner and sw_store beside the ``me_*`` pins (upper),
       mc_port and rw_port beside theirs (lower)
   * - search-window column, x 400 to 1,224.5
     - u_sw0 (MX), u_sw1 (R0), u_sw2 (MX), u_sw3 (R0) as two facing pairs
       at the top of the core, near the ME pins, with fill queues and
       capture flops in their 100 um channels; addr_mapper, client_arb,
       sw_fill and the core halves of the crossing and of the buffer
       control below them
   * - corridor, x 1,224.5 to 1,304.8
     - no cells beside the two-port column: a routing corridor for the
       vertical routes that the macros block elsewhere (Metal2 and Metal4)
   * - two-port column, x 1,304.8 to 2,030.3
     - u_rrb1 (R0) and u_rrb0 (MX) facing at the top, u_wb1 (R0) and
       u_wb0 (MX) facing below them (4 x 219.77 + 2 x 100 + 4 x 20 =
       1,159 um of stack), with a passage of rows under them
   * - SDRAM strip, x 2,030.3 to 2,410.6
     - SDRAM pin registers and sdram_ctrl along the pins, cmd_queue and
       scheduler, mem halves of the crossing, axi_regs under the AXI pins
   * - top of the corridor, under the clock pins
     - clock muxes and cfg_clk gate in the top rows (the placer puts the
       reset synchronizers by their pins and loads)

The two-port macros' A and B data pins alternate bit by bit along their
whole pin edge (finding F1), so there is no core half or mem half of a
macro to face left or right. Each capture flop of a data-out pin is held in
the channel in front of its pin, 20 um from the macro edge, through global
placement, and every interface flop of both ports stays in its pair's
channel; only the routes split, core nets leaving by the channel's left
mouth and mem nets by its right. ``make VARIANT=R capture-distance`` checks
that every capture flop lies within 40 um of its pin. A 2 x 2 arrangement
of the two-port macros needs 1,451 um of width with halos and does not fit
beside the left strip and the search-window column.

The plan's first floorplan had the two-port column stacked from the bottom,
40 um from the search-window column, and the AXI pins to the right of the
clock pins. Its first placements and global routes corrected it:

- stacked from the bottom, the two-port column left the lower middle only
  its channels and the 41 um gap between the pairs as ways to the SDRAM
  strip, and the nets that climbed to them overflowed the corridor beside
  u_sw0 (6 tracks over). At the top, the column leaves a passage of rows
  under it;
- with the columns' halos alone between them, the corridor is 40 um; with
  40 um more in which cells may stand, the placer packed it and global
  routing ended 530 tracks over; kept free of cells it ended 4 tracks over
  at 40 and 60 um more, and 1 track over at 80 um more;
- over the two-port column, which now reaches the top of the core, the AXI
  pins had no cell within 200 um, so the spare pool's reach grew to 265 um;
  the AXI pins stand over the SDRAM strip and the two-port column's
  last 40 um.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``me_*`` (163)
     - left edge, upper part (y 660 to 1,270 um), from the top down
   * - ``mc_*``, ``rw_*`` (190)
     - left edge, lower part (y 30 to 640 um), from the top down
   * - clocks, resets, ``test_mode``, ``cfg_clk_phase``, ``scan_*`` (25)
     - top edge, packed at 5.04 um about its middle, the clocks at the
       right end nearest the clock muxes
   * - ``axi_*`` (106)
     - top edge, from 430 to 30 um before its right end (3.77 um pitch)
   * - ``sdram_*`` (89)
     - right edge (y 30 to 1,270 um), from the bottom up in the order of
       the chip's SDRAM pads: for each byte lane its eight data bits, each
       pad's input and output side by side, then the lane's mask; then the
       data output enable, the address, the bank and the command

Pin layers and sizes are the L's: Metal3 on the left and right edges,
Metal2 on the top edge. The left edge's 353 client pins stand at 3.2 to
3.7 um.

Clocks on R. The roots enter at the top middle. The farthest core_clk sinks
are about 2.45 mm of wire from the root against about 2.19 mm on the L,
which gave 2.014 ns of insertion, so about 2.3 ns is expected, under the
specification's 2.7 ns. mem_clk serves the SDRAM strip and the two-port
macros' mem-side flops in their channels. The RRB read stays closed by the
clock offset that the post-CTS stage finds by query, and the clock report
lists the macro clock pins apart.

Grid on R. As on the L: the TopMetal1 straps over the whole block are its
supply pins, Metal5 straps cross the SRAMs, and the chip's TopMetal2 is
assumed every 150 um for the feeds of the IR-drop estimate
(``signoff/adrastea_mif_r.power.toml``, written from R's final layout).

Checks for each layout. The notch check, the comparison of outline and
pins with release 1.0, sign-off's frozen check and the LEF comparison with
release 1.0 belong to the L. R's floorplan check holds the die height, the
core's whole rows and equal margins, the die area, the starting utilization
band with the pool, the macro orientations, the pin sides and stretches and
the order of every segment, the SDRAM pins' above all, with bad cases (a
pin on the wrong edge, a die of whole rows 1,296.54 um high, two SDRAM pins
swapped); R's LEF is checked against the GDS and against the same plan.
The clock report, hold buffers, scan shift, the reset check on RTL and
netlist, the bench with every gate held open and the distance map run on
both layouts.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - sinks
     - root
   * - core_clk
     - ``core_clk`` port, 7.5 ns (8.695 ns in the 115 MHz grade)
     - about 3,000 flops, u_sw0 to u_sw3, read port of the RRBs, write port
       of the WBs
     - ``clock_mux`` at the notch corner
   * - cfg_clk
     - core_clk root through an integrated clock gate, 15 ns (17.39 ns)
     - about 650 flops
     - the core_clk root
   * - mem_clk
     - ``mem_clk`` port, 10.0 ns
     - about 2,300 flops, write port of the RRBs, read port of the WBs
     - ``clock_mux`` at the notch corner
   * - scan_clk
     - ``scan_clk`` port, 40 ns
     - all three trees when ``test_mode`` is 1
     - the two clock muxes

cfg_clk is core_clk with every other pulse removed, declared as a generated
clock with ``-edges {1 2 5}`` at the gate output. We use a gate rather than a
divider flop because the gated branch starts at the core_clk root and is
balanced with core_clk by the tree builder. At the fast corner that keeps
cfg_clk from landing late on the 2:1 paths, which would otherwise need many
hold buffers. ``cfg_clk_phase`` leaves the block from a core_clk flop so that
the chip's AXI master, which runs on core_clk, transfers only in cycles that
end on a cfg_clk edge.

Both clock muxes and the cfg_clk gate are placed at the notch corner beside
the clock pins. The targets are at most 0.6 ns of skew in each domain, with
core_clk and cfg_clk flops taken together, and at most 2.7 ns of insertion
delay at the slow corner. An SRAM clock pin hangs on the leaf net of its
interface flops when that leaf's driver is within 200 um of the pin and the
leaf carries no other SRAM. Otherwise the pin gets a leaf driver of its own
(``sg13g2_buf_16``) beside one of theirs, on the same parent net, so that
the long wire to the macro loads only the macro. A long SRAM wire on a
shared leaf slowed the edge at every flop of that leaf, and it set the
block's worst clock-pin slew in release 1.2 (106 ps at the typical corner,
on a leaf 1.2 mm from u_wb1). The read clocks of the RRBs then move up
their branch, as below. Clock gates
for power are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with the
test enable on scan_en.

The B_CLK pins of u_rrb0 and u_rrb1 take an earlier point of the gated RRB
read branch than their capture flops, by an offset of about 0.2 to 0.4 ns.
After the tree is built, a two-port read clock whose read paths have less
than 0.2 ns of setup slack (estimated parasitics) moves up its branch one
buffer net at a time until they have it, never onto the clock gate's own
output. The clock-slew repair that follows can split the net that the pins
joined and put the capture flops' part of the branch behind one or two more
buffers. On the L of release 3.6 the offset is therefore 0.57 ns at the slow
corner and 0.26 ns at the fast one.
At 7.5 ns the macro's read access leaves no room for the capture flop's
setup (see SRAM capture margins), and the offset gives that path its setup
margin. The clock script finds these two pins by query. The skew target
counts flops only, so ``make clock-report`` lists the macro clock pins apart
with their offset against their capture flops.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

From release 1.1, 93 integrated clock gates stop the clock of 4,469 of the
6,310 flops while they hold. Release 1.0 clocked every flop on every edge,
and 29 of its 33.6 mW on the workload were clocking. Groups were chosen from
each register's measured load share on the workload (*Power of release 1.0*,
``runs/power-1.0.rst``), with at least eight flops a gate. Each gate is written
by hand in its unit, with the ``clock_gate`` wrapper and scan_en as the test
enable, so every gate is open in shift.

- A register with a load enable keeps it on the D side, and in most groups
  the gate's enable is that same signal. Where the load condition comes late
  in the cycle (the scheduler's pick), the gate takes a wider, earlier signal
  that contains it. The ME and MC response data and the arbiter's command
  load after a port ready, so their gates take the stage's valid instead,
  and the data are free while valid is 0.
- A register that loaded on every cycle (aligner stages, transport and
  response data, SDRAM address and write data) is gated by its stage's valid.
  Its value while valid is 0 is left free by *Adrastea-MIF interface*.
- Synchronizers, Gray pointers, every register that a crossing names, the
  clock muxes and the cfg_clk gate and phase flops, the hold-reset flop and
  the SDRAM timers stay on the free clock.
- The search-window SRAMs and the write buffers stay ungated with all their
  interface flops. The RRB write port and the RRB read port each sit behind
  one gate together with their interface flops.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated flops
   * - me_port
     - 9
     - 1,152
   * - cmd_queue
     - 29
     - 679
   * - rrb_ctrl
     - 10
     - 466
   * - mc_port
     - 4
     - 342
   * - sw_aligner
     - 2
     - 315
   * - cfg_cdc
     - 3
     - 301
   * - axi_regs
     - 6
     - 289
   * - sdram_ctrl
     - 8
     - 234
   * - addr_mapper
     - 6
     - 202
   * - wb_ctrl
     - 3
     - 185
   * - scheduler
     - 6
     - 91
   * - rw_port
     - 2
     - 90
   * - sw_fill
     - 3
     - 82
   * - client_arb
     - 1
     - 29
   * - cpl_cdc
     - 1
     - 12
   * - total
     - 93
     - 4,469

Each gate is placed at the centre of its sinks before the tree is built, and
the tree builder balances the gated branches with the free ones. The axi_regs
gates and the holding set's gate in cfg_cdc sit under the cfg_clk gate, a
second gate level on cfg_clk.

Between core_clk and mem_clk only the FIFOs, the apply handshake, the reset
synchronizers and the two-port SRAMs cross. These paths are bounded by
``set_max_delay -ignore_clock_latency`` at the core_clk period, the smaller
period in both grades, with ``set_false_path -hold``.

Power grid
----------

Signals route on Metal2 to Metal5, with Metal1 inside the cells. The block
grid is Metal1 follow-pin rails, TopMetal1 straps over the whole block with
the SRAMs, and Metal5 straps only over the SRAMs, crossing their Metal4
supply pins and joined to TopMetal1. The TopMetal1 straps are the block's
supply pins. TopMetal2 belongs to the chip, so the stock grid is not used.
Static IR drop is judged at the slow corner, fed where the chip's TopMetal2
straps (assumed every 150 um) cross our TopMetal1 straps.

Scan
----

Every flop is a scan flop, in 8 chains of equal length within one flop,
swapped in after the floorplan and reordered by placement after the first
global placement. A chain may pass from one clock tree to another, and each
such hop gets a lockup latch (``sg13g2_dllrq_1``, reset tied off), so shift
across trees of different insertion holds with few buffers. No chain ends on
the first stage of a synchronizer. In shift, ``test_mode`` and ``scan_en``
are 1, the three reset pins are held at 1, every reset synchronizer output is
held inactive, every clock gate is open and the SRAMs are disabled.

Release 1.2's base had 6,310 flops in six chains of 789 and two of 788, and
its metal change added one flop to each shorter chain. Release 2.0 has the
power-up refresh count in the RTL, which adds those same two flops, so its
6,312 flops fill all eight chains at 789. Whenever the count does not divide
by eight, the shorter chains come first in the stitch order and hold the mem
tree's flops, so that a spare mem_clk flop brought into use by a metal change
can join one of them at a hop between two mem_clk flops, with no lockup
latch. A later change that uses spare flops adds each to a different chain,
to keep the chains within one flop.

Spare cells
-----------

From release 1.2 the base layers hold a pool of spare cells, so that a late
change of function costs only the metal and via masks. The pool is placed by
``flow/spares.tcl`` right after the first global placement and the scan
stitch, so its cells sit among the logic they may serve and join no chain.

Each group holds one cell of each kind below, with its own tie cells, except
that the delay cell is the first to leave when the pool meets its area cap
(see Utilization and outline). Every input is tied low, a flop's reset is
tied high, and outputs are left open.
A tie cell drives at most eight pins, because the library's fanout limit
holds for tie nets too, so a group has four tie-low cells and one tie-high.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - use in a change
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - a new state or counter bit, with the design's asynchronous reset
   * - nand2, nor2, and2, or2, xor2
     - ``sg13g2_nand2_1`` and so on
     - next-state and decode logic
   * - mux2
     - ``sg13g2_mux2_1``
     - a load enable or a select
   * - aoi21, oai21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - compound terms
   * - inv, buf1, buf4
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - polarity and drive
   * - delay
     - ``sg13g2_dlygate4sd3_1``
     - a hold fix made in metal

One group goes to the centre of the registers of each control unit
(sdram_ctrl, scheduler, cmd_queue, the three port controllers, axi_regs, the
three crossings, client_arb, wb_ctrl, rrb_ctrl and the reset block). Further
groups are added, one at a time, at the centre of the uncovered cells around
the logic cell farthest from every group, until every logic cell has a group
within the reach. The reach is 200 um unless the area cap makes it grow.
Groups are never centred within 10 um of a macro halo or within 60 um of the
notch's inner edges, where the clock roots and the notch pins sit. Gates and
tie cells are dont_touch, and the flops are left free because the tree
builder stops on a flop that it may not touch.

Every pool instance is named ``spare_gNN_KIND``, and the project's own checks
use that pattern. The floorplan and scan checks count unused spare flops
apart from the chains and check that their clock, scan enable and data sit
on a tie-low net and their reset on a tie-high net. The clock report leaves
unused spares out and times used ones as sinks of their tree. The hold-buffer
report counts pool delay cells in use as hold buffers, in its split.
``make spare-map`` lists the pool by kind and maps every logic cell's
distance to the nearest free spare flop.

Metal-only changes
------------------

A change of function after the freeze is made on the signed-off base, in
metal and vias only. The base's RTL, flow and testbench stay as they are, so
``make`` rebuilds the base database from the checkout. The change's RTL,
testbench and model edits are patches, which make applies to a copy of the
checkout. The copy is simulated and synthesized on its own, and its netlist
is the reference for the change's equivalence check. Release 1.2's change is
kept in its commit (``df65d59``, folder ``eco/``); a full-mask release such
as 2.0 takes the change into ``rtl/`` and ``tb/`` and drops the patches.

The change's script works on the base's final database, written as
a list of edits. It finds the logic that it changes by name and structure,
takes for each new flop and gate the nearest free spare of its kind, moves
the spare's pins from their ties to their new nets, and reroutes only the
nets that it touched, on Metal2 to Metal5. Logic that no longer drives
anything stays in place with its output open. No cell is added, moved or
resized, and no fill or grid shape changes. New flops take a leaf of the
ungated mem_clk tree, never a gated one, and a net of the mem reset tree with
room for them. New hold or timing paths are closed with pool delay cells
only, since sizing needs the base layers. The change has its own sign-off
configuration, whose frozen check holds
the base layers, ports, pins, pin order and outline to the base's final
layout.

Budgets
-------

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The macros are 4 x 685.49 x 219.77 um (two-port) and 4 x 784.48 x 118.78 um
(single-port), 602,600 + 372,700 = 975,300 um2. The standard cells are
planned at 634,000 um2 after the scan swap, to be replaced by the area of the
first synthesis. At 52% the L-shaped core must be
(634,000 + 975,300) / 0.52 = 3.095 mm2.

The plan outline is a 2,100 x 1,850 um box with an 800 x 780 um notch, 3.261
mm2 of die. With core margins of 10.08 um (x) and 11.34 um (y) its core is
2,079.8 x 1,827.3 - 810.1 x 791.3 = 3.160 mm2, which is 50.9%. The floorplan
script therefore shrinks the strips. Scaled uniformly, 52% is reached at
about 2,079 x 1,831 um with a 792 x 772 um notch.

The spare pool counts in the starting utilization, which the floorplan check
holds to 52 +/- 1%. The pool gives way to the band, never the band or the
outline to the pool. Its cap (``SPARE_AREA_LIMIT``) is computed from the
floorplan by ``scripts/spare_cap.py`` as 52.98% of the core less the
floorplan's cells. The 0.02% kept below the band's top is a margin of about
600 um2 of the 3,057,297 um2 core. A full group of 13 spare cells and 5 tie
cells is 226.8 um2, or 210.5 um2 without its delay cell (16.3 um2). Where the
groups that a 200 um reach needs exceed the cap, delay cells leave first, and
then the reach grows in 5 um steps until the groups fit. A reach of 150 um
would need roughly 1.8 times the groups, more than the band allows. Each of
the 14 control units normally has a group of its own. Where those groups
alone exceed the cap, a control unit within the reach of an earlier unit's
group shares it.

The RTL of release 3.6 takes 52.86% of the L's core at the floorplan, so
the L's pool holds 17 groups, 14 of them at control units, at a reach of
485 um (3,774 um2), and its distance map holds the final layout to 500 um
(a 15 um margin). R's core leaves room for 50 groups, 14 at control units,
at 205 um (10,883 um2). ``make check`` (starting utilization) and
``make spare-map`` (reach of a free spare flop) measure them.

Port budgets
~~~~~~~~~~~~

The external delays are the specification's and are fixed in nanoseconds.
Each budget below is the period less the external delay and the setup
uncertainty, and holds the path from the pin to its flop, or from the flop to
the pin. The uncertainty stays at the specification's least in both grades
(0.261 ns for core_clk, 0.522 ns for cfg_clk, 0.300 ns for mem_clk). For
core_clk and cfg_clk that is 3% of the 115 MHz periods and 3.5% of the 133
MHz ones. The late derate of 5% on cells and nets then leaves the budget
divided by 1.05 for the path at its nominal delay. The derates also act on
the part of the clock paths that a port flop does not share with the
reference register of its budget, which takes a little more and is part of
sign-off's slack.

.. list-table::
   :header-rows: 1

   * - ports
     - arithmetic at 7.5 ns
     - budget
     - after the derate
   * - ``mc_*``, ``rw_*`` inputs
     - 7.5 - 3.1 - 0.261
     - 4.14 ns
     - 3.94 ns
   * - ``mc_*``, ``rw_*`` outputs, ``cfg_clk_phase``
     - 7.5 - 3.5 - 0.261
     - 3.74 ns
     - 3.56 ns
   * - ``me_*`` inputs
     - 7.5 - 3.5 - 0.261
     - 3.74 ns
     - 3.56 ns
   * - ``me_*`` outputs
     - 7.5 - 3.9 - 0.261
     - 3.34 ns
     - 3.18 ns
   * - ``sdram_dq_i``
     - 10.0 - 5.0 - 0.30
     - 4.70 ns
     - 4.48 ns
   * - other ``sdram_*`` outputs
     - 10.0 - 4.5 - 0.30
     - 5.20 ns
     - 4.95 ns
   * - ``axi_*`` inputs
     - 15.0 - 7.0 - 0.522
     - 7.48 ns
     - 7.12 ns
   * - ``axi_*`` outputs
     - 15.0 - 7.8 - 0.522
     - 6.68 ns
     - 6.36 ns
   * - ``scan_*`` inputs and outputs in func
     - 7.5 - 0.25 x 7.5 - 0.261
     - 5.36 ns
     - 5.11 ns

The scan ports carry no function in func. They are budgeted at a quarter of
the core_clk period, because a chain may start or end in any domain.

A plain input or output path is one flop beside its pin and a short wire,
well inside these figures. The ready inputs of the sending channels are not,
because each one also drives its output register's load enable. The widest
is ``me_rsp_ready``, which decides the load of 129 flops (``me_rsp_data``
and ``me_rsp_valid``) within 3.56 ns of nominal delay. The ready acts last,
as the select of one final 2:1 mux a bit, and the choice between queue and
transport data and the valid term are made ahead of that mux. Its fanout is
driven by the shallowest tree that the fanout limit of 8 allows (three
buffer levels), of strong buffers beside the ``me_*`` pins. Its slack is
measured at the first 7.5 ns placement (the ME ready class of the run
record) and by sign-off's slack in func. Should it still miss, the ready
moves to the enable of the response register's clock gate, with the gating
check at the gate's clock pin and a written exception to the rule that a
D-side enable equals the gate's enable.

Transition limits
~~~~~~~~~~~~~~~~~

The specification's transition limits are 0.75 ns on every data pin and
0.2 ns on the clock paths at the slow corner. Both stand in the constraints
of each mode and in the flow's (``set_max_transition``, design-wide, and
``-data_path`` and ``-clock_path`` on every clock). Shift has the same wires
as func, so it has the same limits. Without them the only bar on a cell pin
was the edge of Liberty's tables, 2.507 ns.

The data limit is a tenth of the 7.5 ns core period. The slow library's
slew axis has points at 0.641 and 1.263 ns. Up to about 0.75 ns a gate's
internal energy stays within a few percent of its value at a sharp edge
(sg13g2_inv_1 into 39 fF: 1.5 fJ at 0.641 ns, 1.8 at 1.263 and 2.8 at
2.507), and its delay follows the input edge at about 0.3 ns per ns
(0.50 ns at 0.641, 0.68 at 1.263). Slower edges also leave a net longer in
its switching window, where coupling from a neighbour moves it most. Power
has room (15.1 mW on the L and 15.7 mW on R of the 23.5 mW goal before
the limits), and with the limit in force every slack stays positive, so
neither timing nor power calls for a tighter data limit. The 115 MHz grade
keeps 0.75 ns.

The clock limit follows sign-off's own bar of 150 ps on clock pins at the
typical corner. On this tree the slow corner reads about 1.3 times the
typical one (178.7 against 138.8 ps at ``u_wb1``'s A_CLK in release 3.2),
so 0.2 ns at the slow corner matches it. A scan flop's clock-to-output grows
with its clock edge (sg13g2_sdfrbpq_1 into 39 fF: 0.46 ns at a sharp edge,
about 0.55 ns at 0.2 ns), so the limit also bounds what the edge costs every
register path.

The SRAM inputs keep Liberty's own limit where it is tighter (0.5952 ns on
most of them). The timer holds the tighter of the two.

How the layouts are held to them:

- The flow repairs the SDC's limits at placement, after the tree and after
  global routing, with a slew margin of 15%, since sign-off extracts the
  slow corner at about 11% more capacitance than the flow's estimate. The
  ECO repairs what is left on the extracted wires with the same margin.
- The tree builder would take the clock-path limit as its aim at the
  register pins (154 ps), which nearly doubles the leaves' edges and the
  skew. The limit is a ceiling, so the tree is given the aim that it took
  from the libraries before, 84 ps, with buffers only.
- Nets higher in the tree, and the SRAM clock pins that join them after the
  tree, are not held by that aim, so every clock buffer whose slowest sink
  is over 0.17 ns goes a size up, or hands its farther half of sinks to a
  new buffer beside them. This runs after the tree on the estimate and in
  the ECO on the extracted wires.
- Sign-off's electrical check holds the data limit. It does not hold a
  limit that is set on the clocks, so ``make clock-slew`` reads every pin of
  the clock network on sign-off's own parasitics, in both modes at all three
  corners, and fails where one is over the mode's limit. ``make signoff``
  runs it.

Current-density limits
~~~~~~~~~~~~~~~~~~~~~~

The block's electromigration limits are the specification's. They start
from the kit's average (DC) limits in the SG13G2 process specification,
section "Maximum Current Densities", which hold for fewer than 0.01% of
lines failing in 11 years of operation at 105 C:

.. list-table::
   :header-rows: 1

   * - layer
     - kit's limit
     - the block's limit at 125 C
   * - Metal1
     - 0.36 mA for widths 0.16 to 0.36 um, 1 mA/um above
     - 0.0899 mA, 0.2497 mA/um above 0.36 um
   * - Metal2 to Metal5
     - 0.6 mA for widths 0.2 to 0.3 um, 2 mA/um above
     - 0.1498 mA, 0.4995 mA/um above 0.3 um
   * - TopMetal1
     - 15 mA/um
     - 3.746 mA/um
   * - Contact
     - 0.3 mA a cut
     - 0.0749 mA a cut
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.0999 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.3496 mA a cut

Temperature and lifetime. The block is timed at 125 C, the requirements'
slow corner, and is judged there, for the kit's own lifetime and failure
fraction (11 years, 0.01%). 125 C is above the kit's 105 C, so the limits
are derated with Black's equation, MTTF = A J^-n exp(Ea/kT): at equal
lifetime, J(125 C) / J(105 C) = exp(-(Ea/nk)(1/378.15 K - 1/398.15 K)). The
metals are aluminium with copper, whose usual range is Ea 0.5 to 0.9 eV and
n 1 to 2. The larger energy and the smaller exponent derate the most, so the
block takes Ea = 0.9 eV and n = 1: a factor of 0.2497 on every limit (with
n = 2 it would be 0.4997; with Ea = 0.7 eV and n = 2, 0.5830). The kit gives
Metal1 and Contact limits for every layout; the block draws no contact of
its own and no Metal1 signal wire, so those two bind only its Metal1 rails
and the cells.

Supply and activity. Current is judged where it is largest:

- The supply is the highest of the three corners, 1.32 V (fast). Each
  instance's current is its dynamic power at the fast corner divided by
  1.32 V, plus its leakage at the slow corner (125 C) divided by 1.08 V, so
  that each part is at its own worst corner.
- The activity is that of the workload's busiest window, the traffic window
  that ``make power-traffic`` reads (from the end of the SDRAM power-up
  sequence to the end of the run), not the average of the whole run. The
  workload runs core_clk at 7.5 ns, 1.16 times the 115 MHz target, so every
  core_clk current is judged that much higher than it will be.
- Capacitance is the slow corner's extraction, the largest of the three
  (sign-off scales the extracted values by 1.12, 1.00 and 0.88).

Signal and clock wires. A signal wire carries current both ways, and the kit
gives only DC limits, so each wire segment and via is bounded by the average
current in one direction: the charge of the capacitance beyond it
(V x C_beyond) once for each rising edge of the net, at the net's toggle
rate in the window (half its transitions per second). A clock net charges
once a cycle. C_beyond is taken from sign-off's RC network of the net, read
from the driver: the ground and coupling capacitance of every node beyond
the segment (coupling counted in full, as if the neighbour were quiet), the
Liberty capacitance of the load pins there (the larger of the fast and slow
views), and the port load at an output. Each resistor of the network is
mapped onto the drawn wire segments and vias that it stands for, and each of
them is judged at its own width or cut count.

The supply grid. The current in every segment and via array of each supply
net comes from the grid analysis (``analyze_power_grid -enable_em``), fed as
sign-off's IR check feeds it: the same feed boxes on the TopMetal1 straps and
the same layer resistances, with each instance drawing the current above.
Each segment is judged at the drawn width of the shape that holds it, and
each via array at its cut count, with the currents of all the analysis's
paths through the array added. Around the cells' own supply pins the
analysis meshes the rail with edges that no drawn shape of the block holds;
those edges are judged at Metal1's narrow-line limit, the lowest of any
Metal1 width.

Peak and RMS currents have no limit in the kit, so they are not judged, and
none is assumed. Not judged either: the contacts and Metal1 inside the kit's
cells and inside the SRAM macros, which are the kit's own, and TopMetal2 and
TopVia2, which the block does not draw.

``make em`` (``scripts/em.py``) judges all of this on sign-off's own
database, parasitics and activity for the same layout, and refuses sign-off
runs whose inputs do not hold the layout's DEF. It fails at any ratio over
1, and wherever it cannot judge: a missing grid report, a layer or width with
no limit, a drawn shape of the grid that holds no node of the analysis (an
SRAM pin stripe that no strap crosses is joined inside the macro and may),
a segment or via it cannot place, an unparsed line, or a net without
parasitics or activity. ``make signoff`` runs it, and its bad case, which
narrows the TopMetal1 strap under the largest feed to 20 nm in a copy of
sign-off's database and must fail on that strap alone.

SRAM capture margins
~~~~~~~~~~~~~~~~~~~~

The read access of both macros is taken from their slow-corner Liberty
(1.08 V, 125 C), as the delay from the read clock to the data output. Its
table runs over the clock-pin slew and the output load.

.. list-table::
   :header-rows: 1

   * - macro, arc
     - smallest entry
     - at 0.107 ns slew, 5 fF
     - largest entry
   * - two-port, ``B_CLK`` to ``B_DOUT``
     - 6.56 ns
     - 6.61 ns
     - 6.86 ns
   * - single-port, ``A_CLK`` to ``A_DOUT``
     - 5.15 ns
     - 5.20 ns
     - 5.46 ns

These are the rising output, which is the slower one. Each margin below is
the capture clock's period less its setup uncertainty and the derated
access, and holds the wire, the capture flop's setup and the skew between
the macro clock pin and the capture flop.

.. list-table::
   :header-rows: 1

   * - read
     - capture clock
     - arithmetic
     - margin
   * - RRB (u_rrb0, u_rrb1)
     - core_clk
     - 7.5 - 0.261 - 6.56 x 1.05
     - 0.35 ns
   * - WB (u_wb0, u_wb1)
     - mem_clk
     - 10.0 - 0.30 - 6.56 x 1.05
     - 2.81 ns
   * - search window (u_sw0 to u_sw3)
     - core_clk
     - 7.5 - 0.261 - 5.2 x 1.05
     - 1.78 ns

The RRB read is the tightest path of the block and sets the grade. Its
capture flop is a scan flop (``sg13g2_sdfrbpq_1``), whose D setup at the
slow corner is 0.32 to 0.34 ns at sharp slews, so with the macro and the
flop on one leaf the margin is used up. Release 1.2's worst path at func
slow was this one (+1.125 ns at 8.695 ns), which gives an estimated
-0.07 ns at 7.5 ns. Above about 133 MHz this read needs two cycles, which
would change the RRB drain and the MC read latency.

The read is therefore closed in the clock tree. The B_CLK pins of u_rrb0 and
u_rrb1 are clocked earlier than their capture flops by an offset of about
0.2 to 0.4 ns (see Clocking), and the capture gains that offset of setup.
The capture flops stay against the macro pins. The macro's B-side address
and enable paths (``B_ADDR``, ``B_REN``, ``B_MEN``), launched by core_clk
flops of rrb_ctrl, lose the same offset of setup and gain it for hold. They
have a whole core_clk cycle for one flop and a short wire, against a setup
requirement of under 1 ns at the slow corner (``B_MEN`` at the table's
worst slews), so the lost setup is harmless. Their hold requirement at the
fast corner (1.32 V, -55 C) is about 0.3 ns at sharp slews (``B_ADDR``),
which the offset largely covers. The capture hold at the fast corner keeps
a wide margin, because the least access there is 2.35 ns (``B_DOUT``,
falling output), 2.24 ns with the early derate, against an offset of at most
0.4 ns at the fast corner and the flop's hold. The offset that the tree gives is read from
``make clock-report``, and the slack of the capture and of the B-side inputs
in both modes and at both corners from sign-off.

The WB read is captured at mem_clk and does not change with the grade. The
search-window read loses 1.19 ns against release 1.2 and keeps its capture
flops beside the macro pins.

Scheduler pick
~~~~~~~~~~~~~~

The pick has one mem_clk cycle: 10.0 ns less 0.30 ns of uncertainty and about
0.88 ns of flop clock-to-output and setup at the slow corner leaves 8.82 ns,
and with the 5% derate on the path 8.82 / 1.05 = 8.4 ns for the entry
compare, the age select, the field mux and the bank-table update. mem_clk is
the same in both grades, so this budget is too.

ME hit latency
~~~~~~~~~~~~~~

A READ is accepted at edge n into the request register. The SRAM samples the
address at edge n+1, the capture flop at n+2, the word rotate at n+3, the
byte shift at n+4, a transport stage at n+5 and the output register at n+6.
The response is valid after edge n+6, one edge inside the limit of 7. The
count is in core_clk edges, so it holds in both grades, and each stage's
logic must fit one 7.5 ns cycle.

Throughput
~~~~~~~~~~

720p30 is 80 x 45 = 3,600 macroblocks a frame and 108,000 a second, so one
macroblock has 100 MHz / 108,000 = 926 mem_clk cycles. Its fetch pattern has three parts:

- One search-window column of 3 macroblocks with 8 luma bursts each, 24
  bursts.
- The worst MC read. A 21 x 21 luma block spans 3 macroblock columns and 11
  row pairs (33 bursts), and the two 9 x 9 chroma blocks share bursts and
  span 2 columns and 5 row pairs (10 bursts), 43 bursts in all.
- The reconstruction write of 8 luma and 4 chroma bursts, 12 bursts.

That is 79 bursts. At 10 cycles a burst they take 790 cycles, and refresh
takes about 20 more (926 / 750 = 1.23 refreshes a macroblock at the reset
tREFI, each about 16 cycles of tRP, tRFC and reopening at 3 + 10 + 3). 810 of 926 cycles leaves 12.5%
of margin, so the 10-cycle figure is a real requirement. The data beats alone
take 79 x 8 = 632 cycles.

The 133 MHz grade keeps 720p30 with one reference frame. The faster core
gives the encoder's own pipeline more cycles a macroblock, and extra motion
search reads only the search window, so the SDRAM traffic a second and the
10-cycle target are the same in both grades. Had the macroblock rate risen
with the core clock, a macroblock would have had only about
926 x 115 / 133.3 = 799 mem_clk cycles against the 810 needed. The
testbench's workload run measures the figure at each grade's core period.
It gives 8.41 mem_clk cycles a burst at 7.5 ns and 8.49 at 8.695 ns, with a
hit latency of 6 in both.

Hold buffers
~~~~~~~~~~~~

The hold-buffer area must stay under 8% of the measured cell area after the
scan swap, about 0.08 x 634,000 = 50,700 um2 at the planned area, across all
modes and corners. Each run record splits it into 2:1 cfg_clk paths, SRAM
inputs and shift hops between trees. Hold does not depend on the period, so
the budget and its split are the same for both grades. The RRB read clock
offset gives the macro's B-side inputs that much more hold margin and takes
it from the RRB capture flops, whose margin is wide (see SRAM capture
margins). ``make hold-buffers`` reports the SRAM-input class as before.

IR drop
~~~~~~~

The limit is 3% of 1.08 V, 32.4 mV on VDD and on VSS each, at the slow
corner. This level is flat, so the whole share is the block's own grid from
the TopMetal1 feed points down to the cells.

Static drop scales with the average current. Release 1.2 at 115 MHz dropped
0.058% of VDD on each rail (about 0.63 mV) at 13.75 mW on the workload. At
most every part but the 0.05 mW of leakage grows with the core clock, by
133.3 / 115 = 1.16. The mem_clk share does not grow at all, so this is an
upper bound. It puts the workload power at 133 MHz at about 15.9 mW and the
drop at about 0.067% (0.73 mV) a rail. These are estimates from release
1.2's figures. Sign-off's power and IR checks measure both on the release
2.0 layout at 7.5 ns.

Two speed grades
~~~~~~~~~~~~~~~~

One layout serves both grades, and it is signed off at 133 MHz. Every setup
check at 115 MHz then has at least the slack that it has at 133 MHz:

- core_clk and cfg_clk grow together, because cfg_clk is generated from
  core_clk. A path within core_clk or between core_clk and cfg_clk gains at
  least 1.195 ns, one that starts and ends on cfg_clk 2.39 ns, and mem_clk
  paths are unchanged.
- The external delays and the setup uncertainties are fixed in nanoseconds,
  so every core_clk port budget grows by 1.195 ns and every AXI budget by
  2.39 ns. The SDRAM budgets do not move.
- The crossing and reset bounds are set at the core_clk period, so they grow
  with it. So do the recovery and clock-gating checks in the core and cfg
  domains.
- The scan port budgets in func are a quarter of the period and grow by
  0.75 x 1.195 = 0.90 ns.
- Shift runs at 40 ns in both grades. Only its reset bound follows
  ``core_period``, and it grows too.

Hold does not depend on the period. The clock trees, their latencies and the
relation of cfg_clk edges to core_clk edges are the same in both grades, so
every hold check is the same. The exceptions are the same in both grades,
because both read the same constraints with a different ``core_period``.
The constraints take ``core_period`` (7.5 by default) as a Tcl or
environment variable, and setting it to 8.695 before they are read times
the block at 115 MHz. The testbench runs the workload at 7.5 ns and one run
(order, same_burst, write_wrap) at 8.695 ns, so that both clock ratios
across the FIFOs are simulated.
