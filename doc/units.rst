Unit interfaces
===============

The top level ``adrastea_mif`` only wires units together. This note fixes the
signals that cross between units, so that each unit can be written and
tested on its own. Types are in ``mif_pkg`` (``cmd_t``, ``cpl_t``,
``mem_cfg_t``, ``core_cfg_t``). A signal named ``*_valid`` with a matching
``*_ready`` is a valid/ready handshake with the rules of the client ports.

Clocks and resets
-----------------

``mif_clocks`` gives the tree roots ``core_clk_root``, ``mem_clk_root`` and
the gated ``cfg_clk``, and ``cfg_phase`` (core domain), which is 1 in each
core_clk cycle that ends on a cfg_clk rising edge. ``mif_resets`` gives, for
the core and mem domains, a reset that asserts asynchronously and releases
synchronously, and for the cfg domain resets that assert and release at
core_clk edges:

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``core_reset_n``
     - core
     - core_rst_n, synchronized
   * - ``mem_reset_n``
     - mem
     - mem_rst_n, synchronized
   * - ``cfg_reset_n``
     - cfg
     - cfg_rst_n, synchronized on core_clk and released at a cfg_clk edge;
       held while ``register_reset_n`` owes a clear. AXI channels, DROPPED
       and ``drop_increment``
   * - ``register_reset_n``
     - cfg
     - as ``cfg_reset_n``, but held off while an apply's copy is due
       (``apply_copy_due`` from ``cfg_cdc``); configuration registers and the
       APPLY pulse
   * - ``hold_reset_n``
     - cfg
     - all three resets asserted together, sampled on mem_clk and decided by
       one flop (``hold_q``), then synchronized to cfg_clk; clears the cfg half
       of the holding set and the apply handshake only
   * - ``cross_core_reset_n``, ``cross_mem_reset_n``
     - core, mem
     - crossing reset in each domain
   * - ``cross_core_block``, ``cross_mem_block``
     - core, mem
     - 1 in the cycle before a synchronous assertion of the crossing reset
       and while it is asserted: the core side closes its client ports and
       stops pushing commands, the mem side stops picking commands
   * - ``ports_open``
     - core
     - both sides have released the crossing; client ready outputs are 0
       while it is 0

Every register of a domain uses that domain's reset, except that crossing
state (FIFO pointers, queue entries, buffer slot state, outstanding counts)
uses the crossing reset. Bank state, refresh and the applied configuration
of the mem domain use ``mem_reset_n``.

Every unit with register clock gates takes the top-level ``scan_en`` as the
test enable of its gates, so that they are open in shift. Its gates and
gated clocks stay inside the unit. The exceptions are the RRB ports:
``sdram_ctrl`` drives ``rrb_write_clk`` to the write clock of ``u_rrb0``
and ``u_rrb1``, and ``rrb_ctrl`` drives ``rrb_read_clk`` to their read
clock, so that each SRAM port sits behind the same gate as its interface
flops.

Core side to crossing
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from core units)
     - meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd`` (cmd_t)
     - out, in, out
     - one burst command into the command FIFO (8 entries, Gray pointers)
   * - ``cpl_valid``, ``cpl`` (cpl_t)
     - in, in
     - one completion from the completion FIFO; the core side takes it in
       the cycle it is valid
   * - ``rrb_read_enable``, ``rrb_read_address[8:0]``
     - out
     - read port B of u_rrb0 and u_rrb1 (core_clk), same address for both
   * - ``rrb_read_data[63:0]``
     - in
     - u_rrb1 data in 63:32, u_rrb0 in 31:0, valid after the next core_clk
       edge; captured in a register beside the macros with no logic before it
   * - ``wb_write_enable``, ``wb_write_address[8:0]``, ``wb_write_data[63:0]``
     - out
     - write port A of u_wb0 (31:0) and u_wb1 (63:32), core_clk
   * - ``core_cfg`` (core_cfg_t)
     - in
     - applied copy in the core domain
   * - ``drop_increment``
     - out
     - DROPPED counts one for each cfg_clk edge at which this is 1; it
       changes only at cfg_clk edges (in cycles where ``cfg_phase`` is 1) and
       is on ``cfg_reset_n``, so a core reset never changes it
   * - ``core_cfg_waiting``, ``mc_requests_ahead``, ``rw_requests_ahead``
     - in, out, out
     - a new core copy waits; the MC or RW port still holds requests that
       were queued when it came (or, while the ports are closed after a
       reset, any queued request), which must enter the walker with the old
       copy

A slot of 32 bytes occupies four consecutive addresses ``4 tag`` to
``4 tag + 3`` of a buffer pair. RRB slots 0 to 63 serve MC reads, 64 to 127
search-window fills. WB slots 0 to 127 serve writes.

Crossing to mem side
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from mem units)
     - meaning
   * - ``queue_valid``, ``queue_ready``, ``queue_cmd`` (cmd_t)
     - in, out, in
     - head of the command FIFO; ``queue_ready`` pops it
   * - ``cpl_push``, ``cpl_data`` (cpl_t)
     - out
     - one completion into the completion FIFO
   * - ``cpl_free[3:0]``
     - in
     - free entries of the completion FIFO as seen from the mem side (never
       more than the truth); the mem side never has more completions under
       way than this
   * - ``rrb_write_enable[1:0]``, ``rrb_write_address[8:0]``,
       ``rrb_write_data[31:0]``
     - out
     - write port A of u_rrb0 (bit 0) and u_rrb1 (bit 1), mem_clk; burst
       word ``2k`` goes to u_rrb0 and ``2k+1`` to u_rrb1 at address
       ``4 tag + k``
   * - ``wb_read_enable``, ``wb_read_address[8:0]``
     - out
     - read port B of u_wb0 and u_wb1, mem_clk
   * - ``wb_read_data[63:0]``
     - in
     - u_wb1 in 63:32, u_wb0 in 31:0, valid after the next mem_clk edge
       (6.6 ns access at the slow corner)
   * - ``mem_cfg`` (mem_cfg_t), ``mem_cfg_valid``, ``mem_cfg_new``
     - in
     - applied copy in the mem domain, 1 once a copy has been loaded since
       the mem reset, and a one-cycle pulse at each load
   * - ``sdram_ready``
     - out
     - power-up sequence done (mem domain; read as STATUS.SDRAM_READY)

A completion is pushed for a read burst after its last word has been
written into the RRB, and for a write burst after its last word has been
read from the WB. A burst that was on the pins when the crossing reset
asserted finishes on the pins with no RRB write and no completion.

Core units
----------

``mc_port`` and ``rw_port`` hold the port registers and skid buffers.
``addr_mapper`` turns rectangles into bursts (bank, row, burst column) with
the formulas of the interface note. ``client_arb`` takes one burst a cycle
from MC, RW or search-window fill, gives it a slot (``rrb_ctrl`` for reads,
``wb_ctrl`` for writes, a write burst only once its four beats are in the
WB) and pushes the command. ``wb_ctrl`` marks the WB fill pointer when reads
wait and none is marked, and the mark covers the reads waiting then
(``writes_ahead``). A covered read waits until every write burst before the
mark has been commanded, and a read that arrives later goes only with no
complete write pending or under the next mark, so that the ordering rule of
the interface note holds; a read that is clear goes ahead of later writes. MC
bursts of a request accepted before the ports closed for a mem reset
(``mc_request_error``, ``mc_burst_error``) take an error slot with no
command. ``rrb_ctrl`` keeps per slot a
done bit, an error bit and a last-of-request bit, sets done on a completion,
and drains each ring in order to its client.

Between the mapper side and the search window:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from sw_fill)
     - meaning
   * - ``fill_valid``, ``fill_ready``
     - out, in
     - one luma burst request
   * - ``fill_row_base[12:0]``, ``fill_row_stride[3:0]``, ``fill_mbx[6:0]``,
       ``fill_mby[5:0]``, ``fill_pair[2:0]``
     - out
     - the burst (macroblock coordinates already clamped into the frame), with
       the luma base row and row stride of its window's START; a request still
       held at a START or a loss is withdrawn
   * - ``fill_beat_valid``, ``fill_beat_ready``, ``fill_beat_data[63:0]``
     - in, out, in
     - drained beats of fill bursts, four a burst, in request order
   * - ``fill_lost``
     - in
     - one-cycle pulse when the crossing reset asserts in the core domain:
       every requested burst whose four beats have not all been delivered
       is lost and must be requested again

Search-window memories
----------------------

Each of u_sw0 to u_sw3 (``sram_1p_256x64``) takes ``enable``, ``write``,
``address[7:0]``, ``write_data[63:0]`` and gives ``read_data[63:0]`` after
the next core_clk edge (5.2 ns access at the slow corner). Word ``w`` (0 to
19) of window row ``y`` lies in u_sw(``w mod 4``) at address ``5y + w/4``.
The ring of ten 16-pixel columns maps window column ``c`` to physical column
``(c + base) mod 10``, where ``base`` advances by one at each ADVANCE.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_2p_512x32``
     - ``write_clk``, ``write_enable``, ``write_address[8:0]``,
       ``write_data[31:0]``, ``read_clk``, ``read_enable``,
       ``read_address[8:0]``, ``read_data[31:0]``, ``test_mode``; port A of
       the macro writes, port B reads
   * - ``sram_1p_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``, ``test_mode``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk`` (cell
       sg13g2_slgcp_1 as ``u_cell``)
   * - ``clock_mux``
     - ``clk``, ``test_clk``, ``select_test``, ``clk_out`` (cell
       sg13g2_mux2_2 as ``u_cell``)
   * - ``sync_2ff``
     - ``clk``, ``reset_n``, ``d``, ``q``; parameters ``WIDTH`` and
       ``STAGES`` (default 2)
   * - ``reset_sync``
     - ``clk``, ``reset_n`` (asynchronous in), ``test_mode``, ``reset_n_out``

Each macro is ``u_macro`` inside its wrapper, with the BIST inputs tied
off, A_DLY and B_DLY tied to 1, the bit masks all ones, and MEN held at 0
while ``test_mode`` is 1.

Spare cells and metal changes
-----------------------------

The spare pool belongs to no unit. Its 45 groups are placed by the layout
flow after the first global placement, and every instance is named
``spare_gNN_KIND`` (``KIND`` one of flop, nand2, nor2, and2, or2, xor2, mux2,
aoi21, oai21, inv, buf1, buf4, delay, and the tie cells tielo, tielo_a to
tielo_c and tiehi). The group's tie nets are ``spare_gNN_low`` (and
``_low_a`` to ``_low_c``) and ``spare_gNN_high``.

.. list-table::
   :header-rows: 1

   * - spare
     - unused
     - in use
   * - flop (``sg13g2_sdfrbpq_1``)
     - D, SCD, SCE and CLK on a tie-low net, RESET_B on the tie-high net,
       Q open
     - CLK on a leaf of the tree that its logic uses, RESET_B on a net of
       that domain's reset tree, SCE on the scan_en tree, SCD and Q in a
       scan chain
   * - gate
     - every input on a tie-low net, output open
     - inputs and output on functional nets, no pin left on a tie net

A change of function never edits a unit's RTL in place. The unit's new RTL
is a patch (``eco/sdram_ctrl.patch`` in release 1.2's commit), applied
to a copy, and the layout change copies the changed registers' next-state
logic onto spares. In release 1.2 the second-refresh flag of sdram_ctrl
becomes bit 0 of ``power_refreshes[2:0]``, and bits 1 and 2 are two spare
flops on the sequence registers' ungated mem_clk leaf. The flops keep their
instance names, so in the layout bit 0 is still
``u_sdram_ctrl.second_refresh$_DFFE_PP0P_`` and bits 1 and 2 are spare
flops. ``runs/release-1.2.rst`` lists each spare that the change used.
