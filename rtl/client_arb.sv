// Arbiter that gives each burst its buffer slot and pushes one command a cycle toward the crossing.
module client_arb
  import mif_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      scan_en,
  input  logic                      cross_core_reset_n,
  input  logic                      cross_core_block,
  input  logic                      ports_open,

  // BURSTS FROM THE MAPPER
  input  logic                      mc_burst_valid,
  output logic                      mc_burst_ready,
  input  logic [1:0]                mc_burst_bank,
  input  logic [ROW_BITS-1:0]       mc_burst_row,
  input  logic [BURST_COL_BITS-1:0] mc_burst_col,
  input  logic                      mc_burst_last,
  input  logic                      mc_burst_error,
  input  logic                      rw_burst_valid,
  output logic                      rw_burst_ready,
  input  logic [1:0]                rw_burst_bank,
  input  logic [ROW_BITS-1:0]       rw_burst_row,
  input  logic [BURST_COL_BITS-1:0] rw_burst_col,
  input  logic                      fill_burst_valid,
  output logic                      fill_burst_ready,
  input  logic [1:0]                fill_burst_bank,
  input  logic [ROW_BITS-1:0]       fill_burst_row,
  input  logic [BURST_COL_BITS-1:0] fill_burst_col,

  // RRB SLOTS
  input  logic                      mc_slot_free,
  input  logic [5:0]                mc_slot,
  output logic                      mc_allocate,
  output logic                      mc_allocate_error,
  output logic                      mc_allocate_last,
  input  logic                      fill_slot_free,
  input  logic [5:0]                fill_slot,
  output logic                      fill_allocate,

  // WB SLOTS
  input  logic                      wb_token_valid,
  input  logic                      wb_token_skip,
  input  logic [6:0]                wb_token_slot,
  output logic                      wb_token_take,
  output logic [1:0]                read_waiting,
  output logic [1:0]                read_taken,
  input  logic [1:0]                writes_ahead,

  // COMMANDS
  output logic                      cmd_valid,
  input  logic                      cmd_ready,
  output cmd_t                      cmd
);

  // SELECTION

  // A read waits for every write burst whose data were complete when it arrived here, even while the
  // RW walker has not yet produced that burst's address, so a read that reaches the arbiter after the
  // write's last beat can never pass it. Writes completed later wait behind the read.
  logic command_valid;
  logic push_allowed;
  logic load;
  logic write_go;
  logic skip_go;
  logic mc_want;
  logic fill_want;
  logic mc_error;
  logic mc_clear;
  logic fill_clear;
  logic read_turn;
  logic mc_go;
  logic fill_go;
  logic mc_error_go;
  logic prefer_fill;

  assign push_allowed = ports_open & cross_core_reset_n & ~cross_core_block;
  assign load         = push_allowed & (~command_valid | cmd_ready);
  assign mc_want      = mc_burst_valid & mc_slot_free;
  assign fill_want    = fill_burst_valid & fill_slot_free;
  assign mc_error     = ~(ports_open & cross_core_reset_n) | mc_burst_error;
  assign mc_clear     = mc_want & ~mc_error & ~writes_ahead[0];
  assign fill_clear   = fill_want & ~writes_ahead[1];
  assign read_turn    = mc_clear | fill_clear;
  assign write_go     = load & wb_token_valid & ~wb_token_skip & rw_burst_valid & ~read_turn;
  assign skip_go      = wb_token_valid & wb_token_skip & rw_burst_valid;
  assign mc_go        = load & mc_clear & (~fill_clear | ~prefer_fill);
  assign fill_go      = load & fill_clear & (~mc_clear | prefer_fill);

  assign read_waiting = {fill_want, mc_want & ~mc_error};
  assign read_taken   = {fill_go, mc_go};

  // MC bursts met while the crossing is down or not yet reopened, and every later burst of a request
  // accepted before that, get a slot that is already done with error and send no command, so
  // accepted MC requests still end with mc_rsp_last.
  assign mc_error_go = mc_error & mc_want;

  assign mc_burst_ready    = mc_go | mc_error_go;
  assign rw_burst_ready    = write_go | skip_go;
  assign fill_burst_ready  = fill_go;
  assign wb_token_take     = write_go | skip_go;
  assign mc_allocate       = mc_go | mc_error_go;
  assign mc_allocate_error = mc_error_go;
  assign mc_allocate_last  = mc_burst_last;
  assign fill_allocate     = fill_go;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      prefer_fill <= 1'b0;
    end else if (mc_go) begin
      prefer_fill <= 1'b1;
    end else if (fill_go) begin
      prefer_fill <= 1'b0;
    end
  end

  // COMMAND REGISTER
  logic command_take;
  logic command_clk;

  assign command_take = write_go | mc_go | fill_go;

  // The crossing reset clears a command that was not pushed. Its slot is then handled like any
  // other outstanding one by rrb_ctrl or wb_ctrl.
  always_ff @(posedge clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      command_valid <= 1'b0;
    end else if (load) begin
      command_valid <= command_take;
    end
  end

  // The fields are clocked only when a command is taken. A load without one leaves command_valid
  // at 0, so the fields keep their old value instead of the MC burst's, and nothing reads them then.
  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      cmd <= '0;
    end else if (load) begin
      if (write_go) begin
        cmd <= '{write: 1'b1, bank: rw_burst_bank, row: rw_burst_row, col: rw_burst_col, tag: wb_token_slot};
      end else if (fill_go) begin
        cmd <= '{write: 1'b0, bank: fill_burst_bank, row: fill_burst_row, col: fill_burst_col,
                 tag: {1'b1, fill_slot}};
      end else begin
        cmd <= '{write: 1'b0, bank: mc_burst_bank, row: mc_burst_row, col: mc_burst_col,
                 tag: {1'b0, mc_slot}};
      end
    end
  end

  assign cmd_valid = command_valid & push_allowed;

endmodule
