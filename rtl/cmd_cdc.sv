// Command FIFO from core_clk to mem_clk, eight entries with Gray pointers.
module cmd_cdc
  import mif_pkg::*;
(
  input  logic core_clk_root,
  input  logic cross_core_reset_n,
  input  logic cross_core_block,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  cmd_t cmd,
  input  logic mem_clk_root,
  input  logic cross_mem_reset_n,
  input  logic cross_mem_block,
  output logic queue_valid,
  input  logic queue_ready,
  output cmd_t queue_cmd
);

  // POINTERS
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_core;
  logic [3:0] write_binary_next;
  logic       full;
  logic       push;
  cmd_t       entry [8];
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_mem;
  logic [3:0] read_binary_next;
  logic       empty;
  logic       pop;

  // WRITE SIDE, CORE_CLK
  // Pointers take three stages against two of the reset synchronizer, so a pointer jump from the
  // other side's reset shows no earlier than the cycle in which this side's block is already 1.
  sync_2ff #(.WIDTH(4), .STAGES(3)) u_read_sync (
    .clk     (core_clk_root),
    .reset_n (cross_core_reset_n),
    .d       (read_gray),
    .q       (read_gray_core)
  );

  assign full = write_gray == {~read_gray_core[3:2], read_gray_core[1:0]};
  assign cmd_ready = ~full & ~cross_core_block;
  assign push = cmd_valid & cmd_ready;
  assign write_binary_next = write_binary + 4'd1;

  // The write pointer clears at a clock edge, never between edges, so a core reset that clears the
  // push can still only reach the entry at the pointer, which the mem side has not been told about.
  always_ff @(posedge core_clk_root) begin
    if (!cross_core_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The entries have no reset, and no push is taken while the core side is blocked. The mem side
  // can still read an entry in the cycles before its own crossing reset asserts, and it must find
  // the entry that was written, neither cleared nor overwritten.
  always_ff @(posedge core_clk_root) begin
    if (push) begin
      entry[write_binary[2:0]] <= cmd;
    end
  end

  // READ SIDE, MEM_CLK
  sync_2ff #(.WIDTH(4), .STAGES(3)) u_write_sync (
    .clk     (mem_clk_root),
    .reset_n (cross_mem_reset_n),
    .d       (write_gray),
    .q       (write_gray_mem)
  );

  assign empty = read_gray == write_gray_mem;
  assign queue_valid = ~empty & ~cross_mem_block;
  assign pop = queue_valid & queue_ready;
  assign read_binary_next = read_binary + 4'd1;

  // An entry is read only after its pointer has crossed, so it is stable by then.
  assign queue_cmd = entry[read_binary[2:0]];

  always_ff @(posedge mem_clk_root or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
