Adrastea-MIF interface
======================

Adrastea-MIF connects three encoder clients on core_clk to one external
32-bit SDR SDRAM on mem_clk. This note gives what is seen at the ports and in
the registers, fully enough to build a testbench and a reference model from.
Bit 0 is the least significant bit, byte 0 of a word lies in bits 7:0, and
every multi-byte quantity is little-endian.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 133 MHz (7.5 ns) in the faster speed grade and 115 MHz
       (8.695 ns) in the other
   * - ``mem_clk``
     - in
     - 1
     - 100 MHz (10.0 ns) SDRAM clock, asynchronous to core_clk
   * - ``scan_clk``
     - in
     - 1
     - 25 MHz test clock, drives every tree when ``test_mode`` is 1
   * - ``core_rst_n``, ``mem_rst_n``, ``cfg_rst_n``
     - in
     - 1
     - asynchronous active-low resets of the core, mem and cfg domains
   * - ``test_mode``
     - in
     - 1
     - 1 selects scan_clk for every tree, opens every clock gate, holds
       every reset synchronizer output inactive and disables the SRAMs;
       0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains; 0 in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - one serial input and output a chain
   * - ``cfg_clk_phase``
     - out
     - 1
     - high in each core_clk cycle that ends on a cfg_clk rising edge

cfg_clk is made inside the block by dropping every other core_clk pulse, so
it runs at half the core_clk frequency, 66.67 MHz (15 ns) in the 133 MHz
grade and 57.5 MHz (17.39 ns) in the 115 MHz grade. Its rising edges coincide
with core_clk rising edges. ``cfg_clk_phase`` is 1 in exactly every second
core_clk cycle while the core domain is out of reset.

The clock gate's enable is cleared through two synchronizer flops, so cfg_clk
stops between whole pulses. cfg_clk and ``cfg_clk_phase`` stop within three
core_clk edges after core_rst_n falls and stay stopped and 0 for the rest of
the core reset. After core_rst_n rises, ``cfg_clk_phase`` rises at the third
core_clk edge and the first cfg_clk rising edge is the fourth. These edge
counts, and the closing of the client ports at a mem reset (see Resets), hold
when the first core_clk edge after the reset edge samples it. A reset edge
inside that edge's setup window, or a first synchronizer flop that goes
metastable, adds one edge.

A core_clk master of the AXI port must change its AXI outputs and sample the
block's AXI outputs only at the core_clk rising edge that ends a cycle in
which ``cfg_clk_phase`` was 1.

Client ports
------------

All three client ports are on core_clk and use valid/ready handshakes. A
transfer happens at a rising edge where valid and ready are both 1. Once
valid is 1 the payload must stay stable and valid must stay 1 until the
transfer. Every port output comes from a register, and ready never depends
combinationally on valid.

The response payloads (``me_rsp_data``, ``mc_rsp_data``, ``mc_rsp_last`` and
``mc_rsp_error``) are defined only while their valid is 1. While valid is 0
they may hold any value, because their registers are clock gated and keep
whatever they held last.

Frames and macroblocks
~~~~~~~~~~~~~~~~~~~~~~

A frame is selected by a 2-bit index, which picks one of four sets of base
rows (registers ``LUMA_BASE0`` to ``LUMA_BASE3`` and ``CHROMA_BASE0`` to
``CHROMA_BASE3``). A macroblock is addressed by its column ``mbx`` and row
``mby``. The luma plane holds 16 by 16 bytes a macroblock. The chroma plane
holds 8 by 8 Cb and 8 by 8 Cr bytes a macroblock, interleaved.

A burst is 32 bytes and holds two rows of one macroblock:

* luma (plane 0): row pair ``p`` (0 to 7) holds pixel rows ``2p`` and
  ``2p+1``. Bytes 0 to 15 are row ``2p``, left to right, and bytes 16 to 31
  are row ``2p+1``.
* chroma (plane 1): row pair ``p`` (0 to 3) holds chroma rows ``2p`` and
  ``2p+1``. Bytes 0 to 7 are Cb of row ``2p``, 8 to 15 Cr of row ``2p``,
  16 to 23 Cb of row ``2p+1``, 24 to 31 Cr of row ``2p+1``.

A burst crosses a client port as four 64-bit beats. Beat ``k`` carries bytes
``8k`` to ``8k+7`` of the burst.

Rectangles
~~~~~~~~~~

MC reads and reconstruction writes name a rectangle of bursts with these
fields:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``frame``
     - 2
     - frame index
   * - ``plane``
     - 1
     - 0 luma, 1 chroma
   * - ``mbx``
     - 7
     - macroblock column of the top-left burst, 0 to 127
   * - ``mby``
     - 6
     - macroblock row of the top-left burst, 0 to 63
   * - ``pair``
     - 3
     - row pair of the top-left burst inside its macroblock (luma 0 to 7,
       chroma 0 to 3; for chroma bit 2 is ignored)
   * - ``cols``
     - 2
     - macroblock columns minus 1 (1 to 4 columns)
   * - ``pairs``
     - 5
     - row pairs minus 1 (1 to 32 row pairs)

The rectangle is ``cols+1`` macroblocks wide and ``pairs+1`` row pairs tall.
Row pairs continue into the macroblock below after the last row pair of a
macroblock (7 for luma, 3 for chroma). Bursts are taken in raster order: row
pair by row pair from the top, and within a row pair macroblock column by
column from the left. A request with ``cols = 1`` and ``pairs = 10`` is 22
bursts. The block does not check coordinates against the frame size. A
rectangle that leaves the frame is mapped by the same formulas and reads or
writes whatever those addresses hold. Positions past mbx 127 or mby 63 are
plain integers in the formulas and never wrap (mbx 128 is in group 32).

ME search-window port
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``me_req_valid``, ``me_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``me_req_op``
     - in
     - 2
     - 0 READ, 1 START, 2 ADVANCE, 3 reserved (accepted, no effect, no
       response)
   * - ``me_req_frame``
     - in
     - 2
     - frame index (START)
   * - ``me_req_mbx``, ``me_req_mby``
     - in
     - 7, 6
     - current macroblock (START)
   * - ``me_req_x``
     - in
     - 8
     - window column of the first of 16 pixels, 0 to 128 (READ)
   * - ``me_req_y``
     - in
     - 6
     - window row, 0 to 47 (READ)
   * - ``me_rsp_valid``, ``me_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``me_rsp_data``
     - out
     - 128
     - 16 luma pixels, pixel ``i`` in bits ``8i+7`` to ``8i``

The search window is 144 by 48 luma pixels: nine macroblock columns by three
macroblock rows around the current macroblock. START with macroblock
``(mbx, mby)`` loads window macroblock columns ``mbx-4`` to ``mbx+4`` and rows
``mby-1`` to ``mby+1``, and prefetches column ``mbx+5``. Window pixel
``(x, y)`` is frame pixel ``(16(mbx-4) + x, 16(mby-1) + y)``. A macroblock
column or row outside the frame (below 0, or at or above ``FRAME.MBW`` or
``FRAME.MBH``) is replaced by the nearest one inside it, so the window
repeats the edge macroblocks. ADVANCE moves the window one macroblock to the
right: the prefetched column becomes the rightmost active column, ``mbx``
advances by one, and the next column is prefetched. The frame and ``mby`` of
the last START stay.

READ returns the 16 pixels ``(x, y)`` to ``(x+15, y)`` of the current window
as one response. A READ with ``x`` above 128 or ``y`` above 47 gets one
response with undefined data, and so does a READ before the first START after
a core reset.

``me_req_ready`` is 0 for at least the cycle after every accepted START or
ADVANCE and stays 0 until every active column of the new window is in the
search-window memory, so every accepted READ is a hit. It is also 0 for a
cycle when a fill queue is one word from full, and 0 while the core domain
or the crossing is in reset. With ``me_rsp_ready`` held at 1, the response to
a READ accepted at rising edge ``n`` is valid after edge ``n+6`` and no later
than after edge ``n+7`` (FIGURE ``me_hit_latency_cycles`` is that distance
in cycles, 6 or 7). READs may be accepted in back-to-back cycles, and
responses come in request order. ``me_req_ready`` also falls when the
response path holds as many READs as it can store, so back-pressure on
``me_rsp_ready`` never loses a response.

MC read port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mc_req_valid``, ``mc_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``mc_req_frame``, ``mc_req_plane``, ``mc_req_mbx``, ``mc_req_mby``,
       ``mc_req_pair``, ``mc_req_cols``, ``mc_req_pairs``
     - in
     - 2, 1, 7, 6, 3, 2, 5
     - rectangle (see Rectangles)
   * - ``mc_rsp_valid``, ``mc_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``mc_rsp_data``
     - out
     - 64
     - one beat
   * - ``mc_rsp_last``
     - out
     - 1
     - 1 on the last beat of a request
   * - ``mc_rsp_error``
     - out
     - 1
     - 1 on a beat whose burst was lost to a mem reset; its data is 0

Each accepted request returns ``4 (cols+1)(pairs+1)`` beats, bursts in
raster order and beats in order within a burst, and requests are answered in
the order in which they were accepted. Several requests may be outstanding.

Reconstruction write port
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rw_req_valid``, ``rw_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``rw_req_frame``, ``rw_req_plane``, ``rw_req_mbx``, ``rw_req_mby``,
       ``rw_req_pair``, ``rw_req_cols``, ``rw_req_pairs``
     - in
     - 2, 1, 7, 6, 3, 2, 5
     - rectangle (see Rectangles)
   * - ``rw_data_valid``, ``rw_data_ready``
     - in, out
     - 1
     - data handshake
   * - ``rw_data``
     - in
     - 64
     - one beat

A write request is followed on the data channel by ``4 (cols+1)(pairs+1)``
beats in the same order as MC read beats. Data beats belong to the oldest
accepted write request that still lacks beats. ``rw_data_ready`` is 0 while
no accepted request lacks beats. A second request can be accepted while the
first still takes data. There is no write response: a write is in the SDRAM
once its completion has crossed back, which the client does not see (see
Ordering).

SDRAM interface
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sdram_cke``
     - out
     - 1
     - clock enable, 0 during reset and until the power-up sequence starts
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1
     - command
   * - ``sdram_ba``
     - out
     - 2
     - bank
   * - ``sdram_addr``
     - out
     - 13
     - row, column or mode
   * - ``sdram_dqm``
     - out
     - 4
     - byte masks: 1111 from reset until the power-up sequence ends, 0000
       afterwards (every burst is a whole burst)
   * - ``sdram_dq_o``, ``sdram_dq_oe``
     - out
     - 32, 1
     - write data and its output enable
   * - ``sdram_dq_i``
     - in
     - 32
     - read data

The device is a 512 Mbit x32 SDR SDRAM: 4 banks of 8192 rows of 512 columns
of 32 bits, 2 KB a row in each bank. Every output is registered. The device
samples the outputs at the first mem_clk rising edge after the block drives
them. Commands (cs_n, ras_n, cas_n, we_n):

.. list-table::
   :header-rows: 1

   * - command
     - code
     - address
   * - NOP
     - 0111
     - don't care
   * - ACTIVATE
     - 0011
     - ``ba``, row in ``addr[12:0]``
   * - READ
     - 0101
     - ``ba``, column in ``addr[8:0]``, ``addr[10] = 0`` (no auto precharge)
   * - WRITE
     - 0100
     - as READ
   * - PRECHARGE
     - 0010
     - ``addr[10] = 1`` all banks, else bank ``ba``
   * - AUTO REFRESH
     - 0001
     - don't care
   * - LOAD MODE REGISTER
     - 0000
     - ``ba = 0``, mode in ``addr``

Bursts are 8 words. The mode register is loaded with burst length 8
(``addr[2:0] = 011``), sequential type (``addr[3] = 0``), CAS latency 2 or 3
in ``addr[6:4]``, and 0 in every other bit. Columns of READ and WRITE are
multiples of 8.

Read timing: for a READ sampled by the device at edge ``T`` with CAS latency
``CL``, the device drives word ``i`` so that the block's input register on
``sdram_dq_i`` captures it at edge ``T+CL+i`` (i = 0 to 7). Write timing: for
a WRITE sampled at edge ``T``, the device samples word ``i`` from
``sdram_dq_o`` at edge ``T+i``, and ``sdram_dq_oe`` is 1 for exactly those
eight edges. While ``sdram_dq_oe`` is 0, ``sdram_dq_o`` may hold any value.
Likewise ``sdram_ba`` and ``sdram_addr`` may hold any value with a command
whose address is don't care.

Timing rules, in mem_clk cycles between the edges at which the device
samples the commands (values from the applied ``TIMING0`` and ``TIMING1``):

.. list-table::
   :header-rows: 1

   * - rule
     - from
     - to
     - least distance
   * - tRCD
     - ACTIVATE
     - READ or WRITE, same bank
     - tRCD
   * - tRAS
     - ACTIVATE
     - PRECHARGE, same bank
     - tRAS
   * - tRC
     - ACTIVATE
     - ACTIVATE, same bank
     - tRC
   * - tRRD
     - ACTIVATE
     - ACTIVATE, other bank
     - tRRD
   * - tRP
     - PRECHARGE
     - ACTIVATE, same bank, and AUTO REFRESH or LOAD MODE REGISTER after
       the PRECHARGE of any bank
     - tRP
   * - read to precharge
     - READ
     - PRECHARGE, same bank
     - 8
   * - tWR
     - WRITE
     - PRECHARGE, same bank
     - 8 + tWR
   * - burst
     - READ or WRITE
     - READ or WRITE
     - 8
   * - turnaround
     - READ
     - WRITE
     - 9 + CL
   * - tRFC
     - AUTO REFRESH
     - any command but NOP
     - tRFC
   * - tMRD
     - LOAD MODE REGISTER
     - any command but NOP
     - 2

READ and WRITE go only to an open bank and ACTIVATE only to a closed one.
AUTO REFRESH and LOAD MODE REGISTER are issued only with every bank closed.
Two AUTO REFRESH commands are never more than ``tREFI + 1`` cycles apart once
the power-up sequence has ended, except that a refresh may wait for the burst
in progress, the precharges it needs and tRC after the last ACTIVATE, at most
``max(16 + max(tRAS, 8 + tWR) + tRP, tRC)`` cycles more (29 cycles at the
reset values). The one cycle over ``tREFI`` is the cycle in which the
sequencer leaves normal operation to close the banks, which it takes even
when every bank is already closed, so a part's refresh interval should be
programmed at least one cycle short of its own limit. A configuration reload
also issues one AUTO REFRESH after the mode register is loaded, and the
interval restarts there.

The controller wastes no cycle on a command that waits for a single timing
rule. When nothing else is queued and no refresh or apply is due, the device
samples an ACTIVATE that waits for tRP or tRC in exactly the first cycle the
rule allows, and any other such command at most 2 cycles after the rule's
least distance has passed. On the encoder's fetch pattern (the workload run of the testbench)
the block moves one burst per at most 10 mem_clk cycles.

Power-up sequence: after a mem reset the block holds ``sdram_cke`` at 0 and
the command at NOP until the mem domain has an applied configuration. The
configuration reaches the mem domain on cfg_clk, so the sequence starts only
once the core domain is also out of reset. The block then raises
``sdram_cke`` and issues PRECHARGE all banks ``INIT.WAIT + 3`` cycles later,
then eight AUTO REFRESH commands ``tRFC`` apart and LOAD MODE REGISTER, with
no other command between them. ``sdram_dqm`` falls two cycles after the LOAD
MODE REGISTER, before any other command, and the sequence ends there. The
refresh interval starts at the last of the eight refreshes. An apply written
during the sequence is loaded either by its LOAD MODE REGISTER or by a reload
right after it. An apply after the power-up sequence closes every open bank
once the burst in progress ends, loads the mode register again and resumes.
Applies whose copies reach the mem domain before one such mode load are all
served by that load, and only the last takes effect.

Address map
-----------

A macroblock group is the set of macroblocks that fills one SDRAM row. The
luma group is 4 by 2 macroblocks (8 times 256 bytes), the chroma group 4 by 4
macroblocks (16 times 128 bytes). With ``S = ceil(MBW / 16)`` rows a group
row:

.. list-table::
   :header-rows: 1

   * - field
     - luma
     - chroma
   * - group ``gx``, ``gy``
     - ``mbx / 4``, ``mby / 2``
     - ``mbx / 4``, ``mby / 4``
   * - bank
     - ``(gx + 2 gy) mod 4``
     - ``(gx + 2 gy) mod 4``
   * - row
     - ``LUMA_BASEf + gy S + gx / 4``, modulo 8192
     - ``CHROMA_BASEf + gy S + gx / 4``, modulo 8192
   * - macroblock slot ``m``
     - ``4 (mby mod 2) + mbx mod 4``
     - ``4 (mby mod 4) + mbx mod 4``
   * - column
     - ``64 m + 8 p``
     - ``32 m + 8 p``

All divisions round down. Neighbouring groups across or down are in
different banks, so the next group's row can be opened while a burst of the
current one runs. Word ``w`` (0 to 7) of a burst holds bytes ``4w`` to
``4w+3``.

AXI4-Lite registers
-------------------

The register block is an AXI4-Lite slave on cfg_clk with 12-bit addresses and
32-bit data. Address bits 1:0 are ignored, so an access acts on the register
of its word address. ``axi_wstrb`` selects the bytes written. Each channel
takes one transfer at a time: a write needs both address and data and answers
on B, a read answers on R. An unused address reads 0 and answers DECERR (11)
on both channels; every other access answers OKAY (00). Registers and bits
that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset value
   * - 0x000
     - CTRL
     - W, reads 0
     - 0 APPLY: writing 1 starts an apply, ignored while one is pending
     - 0
   * - 0x004
     - STATUS
     - R
     - 0 APPLY_PENDING, 1 SDRAM_READY (power-up done), 2 CROSSING_RESET
       (the crossing is held in reset)
     - 0
   * - 0x008
     - DROPPED
     - R, W clears
     - 15:0 write bursts dropped by mem resets, saturating. Any write
       clears it, whatever its data and strobes
     - 0
   * - 0x010
     - TIMING0
     - RW
     - 0 CL3 (1 CAS latency 3, 0 CAS latency 2), 7:4 tRCD, 11:8 tRP,
       16:12 tRAS, 21:17 tRC, 25:22 tRRD, 29:26 tWR
     - tRCD 3, tRP 3, tRAS 7, tRC 10, tRRD 2, tWR 2, CL3 1
   * - 0x014
     - TIMING1
     - RW
     - 6:0 tRFC, 31:16 tREFI
     - tRFC 10, tREFI 750
   * - 0x018
     - INIT
     - RW
     - 15:0 WAIT, NOP cycles after CKE rises
     - 20000
   * - 0x01C
     - FRAME
     - RW
     - 6:0 MBW (macroblock columns), 13:8 MBH (macroblock rows)
     - MBW 80, MBH 45
   * - 0x020 + 4f
     - LUMA_BASEf
     - RW
     - 12:0 first row of the luma plane of frame f
     - 256 f
   * - 0x030 + 4f
     - CHROMA_BASEf
     - RW
     - 12:0 first row of the chroma plane of frame f
     - 256 f + 128

Timing fields count mem_clk cycles and must be at least 1. tREFI must be at
least tRFC, and INIT.WAIT at least ``max(tRFC, tRAS, 8 + tWR)``, so that the
sequence after a mem reset keeps the rules of the commands issued before it.
The registers do not act until applied. An apply copies every register into a
holding set and hands it to the core domain (base rows and frame size, used
by the address mapper) and the mem domain (SDRAM timing and CAS latency).
APPLY_PENDING is 1 from the write of APPLY until both domains have loaded the
copy. The core domain loads it only once every client request accepted
before the apply reached the core domain has started its mapping, so an MC
request held behind ``mc_rsp_ready`` at 0, or a write request kept through a
mem reset, keeps APPLY_PENDING at 1 until it starts. The first
configuration after the three resets is the reset values, applied without a
write of APPLY.

Ordering
--------

Where requests can meet on one address or resource, the outcome is this.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write to one burst, both queued
     - executed in the order in which their commands entered the queue,
       so a READ that entered after the WRITE returns the written data
   * - two writes to one burst
     - executed in queue order, the later data stays
   * - MC read after a reconstruction write of the same burst
     - an MC request accepted 8 or more core_clk cycles after the last data
       beat of the write's burst returns the written data; nearer than that
       the order is free
   * - search-window fill after a reconstruction write
     - as the MC read, counted from the START or ADVANCE that caused the fill
   * - reads against a stream of writes
     - a read burst (MC or fill) waits only for the write bursts whose data
       were complete when it became ready to issue, or, if a read of the
       other client was already waiting then, when that read went. A write
       client sending at full rate does not hold reads back
   * - MC read and search-window fill on one bank
     - the scheduler orders them; each client still receives its own data in
       its own request order
   * - refresh against a burst
     - a burst on the pins always completes; refresh waits for it, then
       closes the open banks and refreshes; queued commands wait
   * - apply against traffic
     - legal at any time. Queued and later commands use the new SDRAM timing
       after the banks are closed and the mode register is reloaded. Every
       client request is mapped with one set of base rows and frame size. An
       MC or RW request uses the set in force when it was accepted, and a
       search window's fills, including those that its later ADVANCEs cause,
       use the luma base row and frame size in force at its START. A request
       accepted while APPLY_PENDING is 1 may get either set, and one accepted
       after APPLY_PENDING has read 0 gets the new set. A FRAME change may be
       applied only while no client request is outstanding, and the search
       window needs a new START after it
   * - START or ADVANCE against READ
     - a READ accepted before the START or ADVANCE reads the old window;
       READs cannot be accepted again until the new window is complete
   * - ADVANCE while the prefetch column is incomplete
     - accepted; ready stays 0 until that column is complete
   * - MC request accepted while another is still returning
     - answered after it, beats never interleave

Across an apply, each SDRAM timing rule takes its distance from the set in
force when the rule's first command was sampled, and the set in force changes
at the apply's LOAD MODE REGISTER, which waits for the old tRFC and tRP. An
AUTO REFRESH issued just before the apply takes effect is followed by no
other command for the old tRFC, and the one after the mode load by none for
the new tRFC. The refresh interval that ends at the apply's AUTO REFRESH is
held to the old tREFI and the old set's allowance, plus the new tRP and 1
cycle for the mode load.

Resets
------

core_rst_n and mem_rst_n assert asynchronously and are released through a
synchronizer in their own domain. cfg_rst_n is synchronized on core_clk and
acts at core_clk edges. The crossing between core_clk and mem_clk (both
FIFOs, the command queue and the slot state of both buffers) is reset
whenever core_rst_n or mem_rst_n is asserted. In the domain whose own reset
is asserted the crossing reset asserts at once. In the other domain it is
asserted synchronously after that domain has stopped picking commands and
closed its client ports, so no transfer is seen by one side only. The client
ports reopen only after both sides have released the crossing.

The holding set of the last applied configuration is cleared to the reset
values only when all three resets are asserted at once. Any single reset
reloads its domain's applied copy from the holding set at release.

mem_clk must run while any reset is asserted, because the three reset levels
are sampled on it to decide a clear of the holding set. core_clk must run
while cfg_rst_n is asserted, because the cfg reset is taken on its edges.
When all three resets overlap for at least 2 mem_clk cycles, the holding set
is cleared. A shorter overlap either clears the whole holding set, as seen by
both the mem and the cfg side, or leaves all of it, so the applied
configuration after the resets is either every reset value or every value
applied before them, never a mixture, and a later apply completes.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - core_rst_n
     - cfg_clk stops between whole pulses and ``cfg_clk_phase`` stays 0.
       Every core register, the client ports and every queued command are
       cleared. The mem domain keeps its bank state, refresh timing and
       applied configuration. A burst on the SDRAM pins completes with its
       buffer write and completion suppressed. The AXI registers keep their
       values. At release the mapper reloads the applied base rows.
   * - mem_rst_n
     - Every accepted MC request still completes: beats of bursts that had
       not returned come with ``mc_rsp_error`` = 1 and data 0, up to and
       including ``mc_rsp_last``. Write bursts accepted on the data channel
       whose completion had not returned are dropped and counted in DROPPED,
       and so are the remaining bursts of a write request that was taking
       data. A core reset that overlaps the mem reset may lose this count.
       The search window refetches the bursts that had not arrived, after the
       power-up sequence, and the rest of the window stays valid. After
       release the mem domain reloads the applied configuration and runs the
       power-up sequence. The request channels and the write data channel
       close within four core_clk cycles of mem_rst_n falling (no transfer at
       the fifth core_clk rising edge after the fall or later, until the
       release). ME responses, and MC responses with their error beats, may
       come during the reset. A request accepted in those cycles is answered
       by the same rules as one accepted before the fall. An MC request ends
       in error beats. A write request whose data had started on the data
       channel when the ports closed is dropped and counted from its first
       burst whose completion had not returned, and one with no data accepted
       by then keeps its place and is written after the release, like any
       write request that had not yet started taking data. A write burst cut
       short on the pins leaves that burst's SDRAM contents undefined until
       it is written again.
   * - cfg_rst_n
     - The AXI registers return to their reset values and the AXI channels go
       idle two to three core_clk cycles after cfg_rst_n falls. While an
       apply's copy is due (from the cfg_clk edge after the APPLY write's
       handshake until the holding set has taken it), the configuration
       registers are cleared only once the copy is taken, and the AXI
       channels stay idle until then. A reset that acts at that edge or
       earlier cancels the write, with no B response and no apply, and one
       that acts later leaves the apply whole even if it cuts the B
       response, so every APPLY write answered OKAY is applied as written.
       The reset is released at a cfg_clk edge. Every applied copy, the holding set and any apply in
       progress are kept. Traffic continues.

The minimum reset lengths below cover the synchronizers, the crossing
handshake and the clock restart at the slowest clock. They are counted in
cycles of the reset's own clock and are the same in both speed grades.

.. list-table::
   :header-rows: 1

   * - reset
     - least asserted time
   * - core_rst_n
     - 16 core_clk cycles
   * - mem_rst_n
     - 16 mem_clk cycles
   * - cfg_rst_n
     - 16 core_clk cycles (8 cfg_clk cycles)

After a reset ends, the first transfer on a client port may be attempted in
the next core_clk cycle: ready rises as soon as the port can take it. An AXI
access may be attempted in the first cfg_clk cycle after cfg_rst_n rises.
