// Search-window state and the burst requests that fill its columns.
module sw_fill
  import mif_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  core_cfg_t   core_cfg,

  input  logic        window_start,
  input  logic        window_advance,
  input  logic [1:0]  start_frame,
  input  logic [6:0]  start_mbx,
  input  logic [5:0]  start_mby,
  output logic        window_complete,
  output logic [3:0]  window_base,

  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [ROW_BITS-1:0] fill_row_base,
  output logic [3:0]  fill_row_stride,
  output logic [6:0]  fill_mbx,
  output logic [5:0]  fill_mby,
  output logic [2:0]  fill_pair,
  input  logic        fill_beat_valid,
  output logic        fill_beat_ready,
  input  logic [63:0] fill_beat_data,
  input  logic        fill_lost,

  output logic        fill_write_valid,
  output logic [1:0]  fill_write_sram,
  output logic [7:0]  fill_write_address,
  output logic [63:0] fill_write_data,
  input  logic [3:0]  fill_queue_full
);

  // Window columns 0 to 8 are active and 9 is the prefetch column. Column
  // pointers run from 0 to 10, where 10 means past the prefetch column.
  // Bursts of a column are numbered 8 j + p for macroblock row j and row
  // pair p.
  localparam logic [3:0] COLUMNS = 4'd10;
  localparam logic [3:0] ACTIVE_COLUMNS = 4'd9;
  localparam logic [4:0] LAST_BURST = 5'd23;

  // WINDOW STATE
  // A window keeps the luma base row and frame size of its START for every fill, those of its
  // ADVANCEs included, so an apply in between cannot mix two frames in one window.
  logic [ROW_BITS-1:0] row_base;
  logic signed [7:0] left_column;     // mbx - 4
  logic signed [6:0] top_row;         // mby - 1
  logic [6:0]        frame_width;
  logic [5:0]        frame_height;
  logic [3:0]        base;
  logic              window_load;
  logic              window_clk;

  assign window_load = window_start | window_advance;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      row_base <= '0;
      left_column <= '0;
      top_row <= '0;
      frame_width <= '0;
      frame_height <= '0;
    end else if (window_load) begin
      if (window_start) begin
        row_base <= core_cfg.luma_base[start_frame];
        left_column <= $signed({1'b0, start_mbx}) - 8'sd4;
        top_row <= $signed({1'b0, start_mby}) - 7'sd1;
        frame_width <= core_cfg.mbw;
        frame_height <= core_cfg.mbh;
      end else if (left_column != 8'sd127) begin
        // Past column 127 every window column clamps to the frame edge, so
        // the count stops there instead of wrapping.
        left_column <= left_column + 8'sd1;
      end
    end
  end

  // The base stays on the ungated clock because it feeds the SRAM read
  // address, whose launching flops share the SRAM clock leaf.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      base <= '0;
    end else if (window_advance && !window_start) begin
      base <= (base == COLUMNS - 4'd1) ? 4'd0 : base + 4'd1;
    end
  end

  assign window_base = base;

  assign fill_row_base   = row_base;
  assign fill_row_stride = 4'((8'(frame_width) + 8'd15) >> 4);

  // REQUEST AND RETURN POINTERS
  logic [3:0] request_column;
  logic [4:0] request_burst;
  logic [3:0] return_column;
  logic [4:0] return_burst;
  logic [1:0] return_beat;
  logic [6:0] outstanding;    // requested bursts of this window not yet arrived
  logic [6:0] stale;          // requested bursts of an earlier window not yet arrived

  // Out of reset there is no window to fetch, and READs before the first
  // START are taken with undefined data so that the port can open.
  assign window_complete = return_column >= ACTIVE_COLUMNS;

  // REQUEST COORDINATES
  logic signed [8:0] column_sum;
  logic signed [7:0] row_sum;
  logic [6:0]        request_mbx;
  logic [5:0]        request_mby;

  assign column_sum = 9'(left_column) + $signed({5'd0, request_column});
  assign row_sum = 8'(top_row) + $signed({6'd0, request_burst[4:3]});

  always_comb begin
    if (column_sum < 0) begin
      request_mbx = '0;
    end else if (column_sum >= $signed({2'b00, frame_width})) begin
      request_mbx = frame_width - 7'd1;
    end else begin
      request_mbx = column_sum[6:0];
    end
    if (row_sum < 0) begin
      request_mby = '0;
    end else if (row_sum >= $signed({2'b00, frame_height})) begin
      request_mby = frame_height - 6'd1;
    end else begin
      request_mby = row_sum[5:0];
    end
  end

  // REQUEST REGISTER
  logic request_transfer;
  logic request_load;
  logic request_clk;

  assign request_transfer = fill_valid & fill_ready;
  assign request_load = (~fill_valid | fill_ready)
                      & (request_column != COLUMNS)
                      & ~window_start
                      & ~window_advance
                      & ~fill_lost;

  // A request still held at a START or a loss is withdrawn, so a request
  // never outlives its window and takes the window's base row and stride
  // as they are. The loss rewinds the request pointers over it.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_valid <= 1'b0;
    end else if (request_load) begin
      fill_valid <= 1'b1;
    end else if (request_transfer || window_start || fill_lost) begin
      fill_valid <= 1'b0;
    end
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_mbx <= '0;
      fill_mby <= '0;
      fill_pair <= '0;
    end else if (request_load) begin
      fill_mbx <= request_mbx;
      fill_mby <= request_mby;
      fill_pair <= request_burst[2:0];
    end
  end

  // BEAT DESTINATION
  logic       draining;
  logic [4:0] return_sum;
  logic [3:0] return_physical;
  logic [5:0] beat_row;
  logic       beat_transfer;
  logic       burst_done;

  assign draining = stale != 7'd0;
  assign return_sum = {1'b0, return_column} + {1'b0, base};
  assign return_physical = (return_sum >= 5'(COLUMNS)) ? 4'(return_sum - 5'(COLUMNS)) : return_sum[3:0];
  assign beat_row = {return_burst, return_beat[1]};

  assign fill_write_sram = {return_physical[0], return_beat[0]};
  assign fill_write_address = {beat_row, 2'b00} + {2'b00, beat_row} + {5'd0, return_physical[3:1]};
  assign fill_write_data = fill_beat_data;

  assign fill_beat_ready = draining | ~fill_queue_full[fill_write_sram];
  assign beat_transfer = fill_beat_valid & fill_beat_ready;
  assign fill_write_valid = beat_transfer & ~draining;
  assign burst_done = beat_transfer & (return_beat == 2'd3);

  // POINTER UPDATE
  // Events of one cycle apply in this order: request and arrival, loss of
  // the outstanding bursts, START, ADVANCE.
  logic [3:0] request_column_next;
  logic [4:0] request_burst_next;
  logic [3:0] return_column_next;
  logic [4:0] return_burst_next;
  logic [1:0] return_beat_next;
  logic [6:0] outstanding_next;
  logic [6:0] stale_next;

  always_comb begin
    request_column_next = request_column;
    request_burst_next = request_burst;
    return_column_next = return_column;
    return_burst_next = return_burst;
    return_beat_next = return_beat;
    outstanding_next = outstanding;
    stale_next = stale;

    if (request_load) begin
      if (request_burst == LAST_BURST) begin
        request_burst_next = '0;
        request_column_next = request_column + 4'd1;
      end else begin
        request_burst_next = request_burst + 5'd1;
      end
    end

    if (request_transfer) begin
      outstanding_next = outstanding_next + 7'd1;
    end

    if (beat_transfer) begin
      return_beat_next = return_beat + 2'd1;
    end

    if (burst_done) begin
      if (draining) begin
        stale_next = stale_next - 7'd1;
      end else begin
        outstanding_next = outstanding_next - 7'd1;
        if (return_burst == LAST_BURST) begin
          return_burst_next = '0;
          return_column_next = return_column + 4'd1;
        end else begin
          return_burst_next = return_burst + 5'd1;
        end
      end
    end

    if (fill_lost) begin
      request_column_next = return_column_next;
      request_burst_next = return_burst_next;
      return_beat_next = '0;
      outstanding_next = '0;
      stale_next = '0;
    end

    if (window_start) begin
      request_column_next = '0;
      request_burst_next = '0;
      return_column_next = '0;
      return_burst_next = '0;
      stale_next = stale_next + outstanding_next;
      outstanding_next = '0;
    end

    // ADVANCE is only accepted with columns 0 to 8 complete, so both
    // pointers are at 9 or 10 here.
    if (window_advance) begin
      request_column_next = request_column_next - 4'd1;
      return_column_next = return_column_next - 4'd1;
    end
  end

  // Every next value equals the present one unless one of these events
  // happens, so the gate alone holds the pointers, with no enable on the
  // D side to lengthen the stale count path.
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = request_load
                      | request_transfer
                      | beat_transfer
                      | fill_lost
                      | window_start
                      | window_advance;

  clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_column <= COLUMNS;
      request_burst <= '0;
      return_column <= COLUMNS;
      return_burst <= '0;
      return_beat <= '0;
      outstanding <= '0;
      stale <= '0;
    end else begin
      request_column <= request_column_next;
      request_burst <= request_burst_next;
      return_column <= return_column_next;
      return_burst <= return_burst_next;
      return_beat <= return_beat_next;
      outstanding <= outstanding_next;
      stale <= stale_next;
    end
  end

  // CHECKS
  advance_complete: assert property (@(posedge clk) disable iff (!core_reset_n)
    !window_advance || window_complete);

  beat_expected: assert property (@(posedge clk) disable iff (!core_reset_n)
    !beat_transfer || outstanding != 7'd0 || stale != 7'd0);

endmodule
