// Open-row scheduler that picks one SDRAM command a mem_clk cycle and keeps the bank state and timers.
module scheduler
  import mif_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                                    clk,
  input  logic                                    mem_reset_n,
  input  logic                                    scan_en,
  input  logic                                    cross_mem_block,
  input  mem_cfg_t                                timing,   // copy taken at the last mode load

  // QUEUE
  input  logic [QUEUE_DEPTH-1:0]                  entry_valid,
  input  cmd_t [QUEUE_DEPTH-1:0]                  entry_cmd,
  input  logic [QUEUE_DEPTH-1:0]                  entry_blocked,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
  output logic [QUEUE_DEPTH-1:0]                  issue,

  // CONTROLLER
  input  logic                                    close_request,   // refresh or mode load needs all banks closed
  input  logic                                    completion_room,
  output logic                                    banks_closed,

  // PICK REGISTER
  output logic                                    pick_activate,
  output logic                                    pick_read,
  output logic                                    pick_write,
  output logic                                    pick_precharge,
  output logic [1:0]                              pick_bank,
  output logic [ROW_BITS-1:0]                     pick_row,
  output logic [BURST_COL_BITS-1:0]               pick_col,
  output logic [TAG_BITS-1:0]                     pick_tag
);

  // BANK STATE
  logic [3:0]               bank_open;
  logic [3:0][ROW_BITS-1:0] open_row;
  logic [3:0][3:0]          rcd_count;        // ACTIVATE to column command
  logic [3:0][4:0]          precharge_count;  // tRAS, read and write to PRECHARGE
  logic [3:0][4:0]          activate_count;   // tRC and tRP to the next ACTIVATE
  logic [3:0]               rrd_count;
  logic [2:0]               column_count;     // burst spacing
  logic [3:0]               turnaround_count; // READ to WRITE

  logic [3:0] rcd_done;
  logic [3:0] precharge_done;
  logic [3:0] activate_done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rcd_done[b] = rcd_count[b] == '0;
      precharge_done[b] = precharge_count[b] == '0;
      activate_done[b] = activate_count[b] == '0;
    end
  end

  assign banks_closed = ~|bank_open & (&activate_done);

  // GLOBAL PERMISSIONS
  logic queue_allowed;
  logic read_allowed;
  logic write_allowed;
  logic activate_allowed;

  assign queue_allowed = ~cross_mem_block & ~close_request;
  assign read_allowed = queue_allowed & completion_room & (column_count == '0);
  assign write_allowed = read_allowed & (turnaround_count == '0);
  assign activate_allowed = queue_allowed & (rrd_count == '0);

  // ROW COMPARISON
  logic [QUEUE_DEPTH-1:0] entry_open;
  logic [QUEUE_DEPTH-1:0] row_match;
  logic [QUEUE_DEPTH-1:0] hit;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_open[i] = bank_open[entry_cmd[i].bank];
      row_match[i] = open_row[entry_cmd[i].bank] == entry_cmd[i].row;
      hit[i] = entry_valid[i] & entry_open[i] & row_match[i];
    end
  end

  // OLDER HITS
  // A bank is not precharged while an older entry still hits its open row. Otherwise a younger
  // miss could close the row under an older hit that waits behind hits on other banks.
  logic [QUEUE_DEPTH-1:0] older_hit;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      older_hit[i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        older_hit[i] = older_hit[i]
                     | (entry_older[i][j] & hit[j] & (entry_cmd[j].bank == entry_cmd[i].bank));
      end
    end
  end

  // STARVATION HOLDS
  // Row hits are held while the oldest entry of their bank misses the open row, and reads are held
  // while an older write hit waits only for the turnaround. Otherwise a stream of younger hits or
  // reads restarts the read to PRECHARGE or READ to WRITE time every burst.
  // Both holds are taken from the state of the previous cycle to keep them off the pick path. The
  // cycle before a column command has none itself, and a PRECHARGE, an ACTIVATE or an insertion
  // alone changes no hold that matters, so the rules are kept. The one exception is a tRCD of one
  // cycle, where a write hit made by the last ACTIVATE may let one more read pass.
  logic [3:0]             closing;
  logic [3:0]             closing_q;
  logic [3:0]             rcd_ending;
  logic [QUEUE_DEPTH-1:0] write_waiting;
  logic [QUEUE_DEPTH-1:0] write_waiting_q;
  logic                   turnaround_busy;
  logic [QUEUE_DEPTH-1:0] read_held;

  always_comb begin
    closing = 4'b0000;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i] && entry_open[i] && !row_match[i] && !older_hit[i]) begin
        closing[entry_cmd[i].bank] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rcd_ending[b] = rcd_count[b] <= 4'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_waiting[i] = hit[i] & entry_cmd[i].write & ~entry_blocked[i]
                       & rcd_ending[entry_cmd[i].bank] & ~closing[entry_cmd[i].bank];
    end
  end

  // Both holds are 0 whenever the queue is empty, so they are clocked only while an entry or a set
  // hold is present.
  logic any_entry;
  logic holds_load;
  logic holds_clk;

  assign any_entry = |entry_valid;
  assign holds_load = any_entry | (|closing_q) | (|write_waiting_q);

  clock_gate u_gate_holds (
    .clk         (clk),
    .enable      (holds_load),
    .test_enable (scan_en),
    .gated_clk   (holds_clk)
  );

  always_ff @(posedge holds_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      closing_q <= '0;
      write_waiting_q <= '0;
    end else begin
      closing_q <= closing;
      write_waiting_q <= write_waiting;
    end
  end

  assign turnaround_busy = turnaround_count != '0;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_held[i] = turnaround_busy & ~entry_cmd[i].write & |(entry_older[i] & write_waiting_q);
    end
  end

  // CANDIDATES
  logic [QUEUE_DEPTH-1:0] column_ready;
  logic [QUEUE_DEPTH-1:0] row_ready;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      column_ready[i] = hit[i] & ~entry_blocked[i] & rcd_done[entry_cmd[i].bank]
                      & ~closing_q[entry_cmd[i].bank] & ~read_held[i]
                      & (entry_cmd[i].write ? write_allowed : read_allowed);
      row_ready[i] = (entry_valid[i] & entry_open[i] & ~row_match[i] & ~older_hit[i]
                      & precharge_done[entry_cmd[i].bank] & queue_allowed)
                   | (entry_valid[i] & ~entry_open[i]
                      & activate_done[entry_cmd[i].bank] & activate_allowed);
    end
  end

  // OLDEST CANDIDATE
  logic [QUEUE_DEPTH-1:0] column_win;
  logic [QUEUE_DEPTH-1:0] row_win;
  logic                   any_column;
  logic [QUEUE_DEPTH-1:0] win;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      column_win[i] = column_ready[i] & ~|(entry_older[i] & column_ready);
      row_win[i] = row_ready[i] & ~|(entry_older[i] & row_ready);
    end
  end

  assign any_column = |column_ready;
  assign win = any_column ? column_win : row_win;
  assign issue = any_column ? column_win : '0;

  // CLOSING PRECHARGE
  // Under a close request the lowest open bank whose timers allow it is precharged.
  logic [3:0] close_ready;
  logic [1:0] close_bank;

  assign close_ready = close_request ? bank_open & precharge_done : 4'b0000;

  always_comb begin
    close_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (close_ready[b]) begin
        close_bank = 2'(b);
      end
    end
  end

  // FIELD SELECT
  logic                      next_activate;
  logic                      next_read;
  logic                      next_write;
  logic                      next_precharge;
  logic [1:0]                next_bank;
  logic [ROW_BITS-1:0]       next_row;
  logic [BURST_COL_BITS-1:0] next_col;
  logic [TAG_BITS-1:0]       next_tag;
  logic                      win_open;
  logic                      win_write;

  always_comb begin
    next_bank = '0;
    next_row = '0;
    next_col = '0;
    next_tag = '0;
    win_open = 1'b0;
    win_write = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_bank = next_bank | ({2{win[i]}} & entry_cmd[i].bank);
      next_row = next_row | ({ROW_BITS{win[i]}} & entry_cmd[i].row);
      next_col = next_col | ({BURST_COL_BITS{win[i]}} & entry_cmd[i].col);
      next_tag = next_tag | ({TAG_BITS{win[i]}} & entry_cmd[i].tag);
      win_open = win_open | (win[i] & entry_open[i]);
      win_write = win_write | (win[i] & entry_cmd[i].write);
    end
    if (|close_ready) begin
      next_bank = close_bank;
    end
  end

  assign next_read = any_column & ~win_write;
  assign next_write = any_column & win_write;
  assign next_activate = ~any_column & |row_win & ~win_open;
  assign next_precharge = (~any_column & |row_win & win_open) | (|close_ready);

  // PICK REGISTER
  // pick_tag addresses the write buffer in every cycle, so it stays with the macro's read clock.
  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      pick_activate <= 1'b0;
      pick_read <= 1'b0;
      pick_write <= 1'b0;
      pick_precharge <= 1'b0;
      pick_tag <= '0;
    end else begin
      pick_activate <= next_activate;
      pick_read <= next_read;
      pick_write <= next_write;
      pick_precharge <= next_precharge;
      pick_tag <= next_tag;
    end
  end

  // A command needs a queue entry or a closing precharge, which needs an open bank. Without either
  // the row and column are free, because no pick bit is set. pick_bank must still reach 0, since
  // a mode load takes its bank from this register, so the gate stays open until it does.
  logic pick_load;
  logic pick_clk;

  assign pick_load = any_entry | (close_request & |bank_open) | (|pick_bank);

  clock_gate u_gate_pick (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      pick_bank <= '0;
      pick_row <= '0;
      pick_col <= '0;
    end else begin
      pick_bank <= next_bank;
      pick_row <= next_row;
      pick_col <= next_col;
    end
  end

  // STATE UPDATE
  // Timers count the cycles still to wait, so a rule of distance D loads D - 1.
  logic [3:0][4:0] read_precharge;
  logic [3:0][4:0] write_precharge;
  logic [3:0][4:0] precharge_activate;
  logic [4:0]      write_recovery;
  logic [4:0]      precharge_period;
  logic [3:0]      read_write;

  assign write_recovery = 5'd7 + 5'(timing.twr);
  assign precharge_period = 5'(timing.trp) - 5'd1;
  assign read_write = timing.cl3 ? 4'd11 : 4'd10;

  // A timer that a command reloads with a second rule keeps counting down in that cycle too, so
  // the running count enters the larger-of as one less.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_precharge[b] = precharge_count[b] > 5'd8 ? precharge_count[b] - 5'd1 : 5'd7;
      write_precharge[b] = precharge_count[b] > write_recovery + 5'd1 ? precharge_count[b] - 5'd1 : write_recovery;
      precharge_activate[b] = activate_count[b] > 5'(timing.trp) ? activate_count[b] - 5'd1 : precharge_period;
    end
  end

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      bank_open <= '0;
      rcd_count <= '0;
      precharge_count <= '0;
      activate_count <= '0;
      rrd_count <= '0;
      column_count <= '0;
      turnaround_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (next_bank == 2'(b) && next_activate) begin
          bank_open[b] <= 1'b1;
          rcd_count[b] <= timing.trcd - 4'd1;
          precharge_count[b] <= timing.tras - 5'd1;
          activate_count[b] <= timing.trc - 5'd1;
        end else begin
          if (rcd_count[b] != '0) begin
            rcd_count[b] <= rcd_count[b] - 4'd1;
          end

          if (next_bank == 2'(b) && next_read) begin
            precharge_count[b] <= read_precharge[b];
          end else if (next_bank == 2'(b) && next_write) begin
            precharge_count[b] <= write_precharge[b];
          end else if (!precharge_done[b]) begin
            precharge_count[b] <= precharge_count[b] - 5'd1;
          end

          if (next_bank == 2'(b) && next_precharge) begin
            bank_open[b] <= 1'b0;
            activate_count[b] <= precharge_activate[b];
          end else if (!activate_done[b]) begin
            activate_count[b] <= activate_count[b] - 5'd1;
          end
        end
      end

      if (next_activate) begin
        rrd_count <= timing.trrd - 4'd1;
      end else if (rrd_count != '0) begin
        rrd_count <= rrd_count - 4'd1;
      end

      if (next_read || next_write) begin
        column_count <= 3'd7;
      end else if (column_count != '0) begin
        column_count <= column_count - 3'd1;
      end

      if (next_read) begin
        turnaround_count <= read_write;
      end else if (turnaround_count != '0) begin
        turnaround_count <= turnaround_count - 4'd1;
      end
    end
  end

  // OPEN ROWS
  // An ACTIVATE reaches only a closed bank whose tRC and tRP have run out and needs a queue entry,
  // so these register terms open the gate early, ahead of the pick.
  logic [3:0][ROW_BITS-1:0] open_row_next;

  always_comb begin
    open_row_next = open_row;
    for (int b = 0; b < 4; b++) begin
      if (next_bank == 2'(b) && next_activate) begin
        open_row_next[b] = next_row;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                open_row_load;
    logic                open_row_clk;
    logic [ROW_BITS-1:0] row;

    assign open_row_load = ~bank_open[b] & activate_done[b] & any_entry;

    clock_gate u_gate_open_row (
      .clk         (clk),
      .enable      (open_row_load),
      .test_enable (scan_en),
      .gated_clk   (open_row_clk)
    );

    always_ff @(posedge open_row_clk or negedge mem_reset_n) begin
      if (!mem_reset_n) begin
        row <= '0;
      end else if (open_row_load) begin
        row <= open_row_next[b];
      end
    end

    assign open_row[b] = row;
  end

  // CHECKS
  logic [3:0] next_kind;

  assign next_kind = {next_activate, next_read, next_write, next_precharge};

  assert property (@(posedge clk) disable iff (!mem_reset_n) (next_kind & (next_kind - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!mem_reset_n) !(close_request && (next_activate || next_read || next_write)));

endmodule
