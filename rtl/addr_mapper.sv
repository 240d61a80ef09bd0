// Walkers that turn MC and RW rectangles and fill bursts into SDRAM bank, row and burst column.
module addr_mapper
  import mif_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      cross_core_reset_n,
  input  logic                      scan_en,
  input  logic                      ports_open,
  input  core_cfg_t                 core_cfg,

  // MC REQUESTS
  input  logic                      mc_request_valid,
  output logic                      mc_request_ready,
  input  logic [1:0]                mc_request_frame,
  input  logic                      mc_request_plane,
  input  logic [6:0]                mc_request_mbx,
  input  logic [5:0]                mc_request_mby,
  input  logic [2:0]                mc_request_pair,
  input  logic [1:0]                mc_request_cols,
  input  logic [4:0]                mc_request_pairs,
  input  logic                      mc_request_error,

  // RW REQUESTS
  input  logic                      rw_request_valid,
  output logic                      rw_request_ready,
  input  logic [1:0]                rw_request_frame,
  input  logic                      rw_request_plane,
  input  logic [6:0]                rw_request_mbx,
  input  logic [5:0]                rw_request_mby,
  input  logic [2:0]                rw_request_pair,
  input  logic [1:0]                rw_request_cols,
  input  logic [4:0]                rw_request_pairs,

  // FILL REQUESTS
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [ROW_BITS-1:0]       fill_row_base,
  input  logic [3:0]                fill_row_stride,
  input  logic [6:0]                fill_mbx,
  input  logic [5:0]                fill_mby,
  input  logic [2:0]                fill_pair,

  // BURSTS
  output logic                      mc_burst_valid,
  input  logic                      mc_burst_ready,
  output logic [1:0]                mc_burst_bank,
  output logic [ROW_BITS-1:0]       mc_burst_row,
  output logic [BURST_COL_BITS-1:0] mc_burst_col,
  output logic                      mc_burst_last,
  output logic                      mc_burst_error,
  output logic                      rw_burst_valid,
  input  logic                      rw_burst_ready,
  output logic [1:0]                rw_burst_bank,
  output logic [ROW_BITS-1:0]       rw_burst_row,
  output logic [BURST_COL_BITS-1:0] rw_burst_col,
  output logic                      fill_burst_valid,
  input  logic                      fill_burst_ready,
  output logic [1:0]                fill_burst_bank,
  output logic [ROW_BITS-1:0]       fill_burst_row,
  output logic [BURST_COL_BITS-1:0] fill_burst_col
);

  typedef struct packed {
    logic [1:0]                bank;
    logic [ROW_BITS-1:0]       row;
    logic [BURST_COL_BITS-1:0] col;
  } burst_t;

  // ADDRESS MAP

  // Rectangles may run past the frame, so a walker holds mbx and mby one bit wider than the port
  // fields (mbx up to 130, mby up to 71), and the formulas apply unchanged.
  function automatic burst_t map_burst(input logic plane, input logic [ROW_BITS-1:0] base,
                                       input logic [3:0] stride, input logic [7:0] mbx,
                                       input logic [6:0] mby, input logic [2:0] pair);
    logic [5:0] group_x;
    logic [5:0] group_y;
    burst_t     burst;
    group_x    = mbx[7:2];
    group_y    = plane ? {1'b0, mby[6:2]} : mby[6:1];
    burst.bank = {group_x[1] ^ group_y[0], group_x[0]};
    burst.row  = base + ROW_BITS'(group_y) * ROW_BITS'(stride) + ROW_BITS'(group_x[5:2]);
    burst.col  = plane ? {mby[1:0], mbx[1:0], pair[1:0]} : {mby[0], mbx[1:0], pair};
    return burst;
  endfunction

  // Rows of a group row, S = ceil(MBW / 16)
  logic [3:0] stride;

  assign stride = 4'((8'(core_cfg.mbw) + 8'd15) >> 4);

  // RECTANGLE WALKERS

  // Walker 0 serves MC and walker 1 RW. Each has a position stage that steps through the rectangle
  // and an output stage that holds the mapped burst. A new request loads in the cycle its
  // predecessor's last burst moves to the output, so requests follow each other without a gap.
  logic [1:0]                request_valid;
  logic [1:0]                request_ready;
  logic [1:0][1:0]           request_frame;
  logic [1:0]                request_plane;
  logic [1:0][6:0]           request_mbx;
  logic [1:0][5:0]           request_mby;
  logic [1:0][2:0]           request_pair;
  logic [1:0][1:0]           request_cols;
  logic [1:0][4:0]           request_pairs;
  logic [1:0]                burst_valid;
  logic [1:0]                burst_ready;
  burst_t [1:0]              burst;
  logic [1:0]                position_last;
  logic [1:0]                position_take;

  assign request_valid = {rw_request_valid, mc_request_valid};
  assign request_frame = {rw_request_frame, mc_request_frame};
  assign request_plane = {rw_request_plane, mc_request_plane};
  assign request_mbx   = {rw_request_mbx, mc_request_mbx};
  assign request_mby   = {rw_request_mby, mc_request_mby};
  assign request_pair  = {rw_request_pair, mc_request_pair};
  assign request_cols  = {rw_request_cols, mc_request_cols};
  assign request_pairs = {rw_request_pairs, mc_request_pairs};
  assign burst_ready   = {rw_burst_ready, mc_burst_ready};

  assign mc_request_ready = request_ready[0];
  assign rw_request_ready = request_ready[1];

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    logic                position_valid;
    logic                plane;
    logic [ROW_BITS-1:0] base;
    logic [3:0]          walk_stride;
    logic [7:0]          mbx;
    logic [6:0]          mby;
    logic [2:0]          pair;
    logic [6:0]          start_mbx;
    logic [1:0]          column;
    logic [1:0]          cols;
    logic [4:0]          pairs_left;
    logic                row_end;
    logic                pair_end;
    logic                load;
    logic                position_load;
    logic                position_clk;
    logic                burst_clk;
    burst_t              mapped;

    assign row_end                = column == cols;
    assign pair_end               = plane ? (pair[1:0] == 2'd3) : (pair == 3'd7);
    assign position_last[walker]  = row_end & (pairs_left == 5'd0);
    assign position_take[walker]  = ~burst_valid[walker] | burst_ready[walker];
    assign request_ready[walker]  = ~position_valid | (position_last[walker] & position_take[walker]);
    assign load                   = request_valid[walker] & request_ready[walker];

    // The position moves only with a request waiting or a rectangle in progress. Both are register
    // outputs, which keeps the arbiter's ready off the gate's enable.
    assign position_load = request_valid[walker] | position_valid;

    clock_gate u_gate_position (
      .clk         (clk),
      .enable      (position_load),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        position_valid <= 1'b0;
        plane          <= 1'b0;
        base           <= '0;
        walk_stride    <= 4'd0;
        mbx            <= 8'd0;
        mby            <= 7'd0;
        pair           <= 3'd0;
        start_mbx      <= 7'd0;
        column         <= 2'd0;
        cols           <= 2'd0;
        pairs_left     <= 5'd0;
      end else if (position_load) begin
        if (load) begin
          position_valid <= 1'b1;
          plane          <= request_plane[walker];
          base           <= request_plane[walker] ? core_cfg.chroma_base[request_frame[walker]]
                                                  : core_cfg.luma_base[request_frame[walker]];
          walk_stride    <= stride;
          mbx            <= {1'b0, request_mbx[walker]};
          mby            <= {1'b0, request_mby[walker]};
          pair           <= request_plane[walker] ? {1'b0, request_pair[walker][1:0]} : request_pair[walker];
          start_mbx      <= request_mbx[walker];
          column         <= 2'd0;
          cols           <= request_cols[walker];
          pairs_left     <= request_pairs[walker];
        end else if (position_valid && position_take[walker]) begin
          if (position_last[walker]) begin
            position_valid <= 1'b0;
          end
          if (row_end) begin
            column     <= 2'd0;
            mbx        <= {1'b0, start_mbx};
            pairs_left <= pairs_left - 5'd1;
            if (pair_end) begin
              pair <= 3'd0;
              mby  <= mby + 7'd1;
            end else begin
              pair <= pair + 3'd1;
            end
          end else begin
            column <= column + 2'd1;
            mbx    <= mbx + 8'd1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        burst_valid[walker] <= 1'b0;
      end else if (position_take[walker]) begin
        burst_valid[walker] <= position_valid;
      end
    end

    // The burst fields load only from a valid position and are free while burst_valid is 0.
    clock_gate u_gate_burst (
      .clk         (clk),
      .enable      (position_valid),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        mapped <= '0;
      end else if (position_take[walker]) begin
        mapped <= map_burst(plane, base, walk_stride, mbx, mby, pair);
      end
    end

    assign burst[walker] = mapped;
  end

  // MC REQUEST END AND ERROR
  // An MC request accepted before the ports closed for a mem reset gets error bursts, also those that
  // wait in the walker until the ports have opened again.
  logic closed;
  logic mc_load;
  logic mc_position_error;

  assign closed  = ~(ports_open & cross_core_reset_n);
  assign mc_load = request_valid[0] & request_ready[0];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_position_error <= 1'b0;
    end else if (mc_load) begin
      mc_position_error <= mc_request_error | closed;
    end else if (closed) begin
      mc_position_error <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_burst_last  <= 1'b0;
      mc_burst_error <= 1'b0;
    end else if (position_take[0]) begin
      mc_burst_last  <= position_last[0];
      mc_burst_error <= mc_position_error | closed;
    end else if (closed) begin
      mc_burst_error <= 1'b1;
    end
  end

  assign mc_burst_valid = burst_valid[0];
  assign mc_burst_bank  = burst[0].bank;
  assign mc_burst_row   = burst[0].row;
  assign mc_burst_col   = burst[0].col;
  assign rw_burst_valid = burst_valid[1];
  assign rw_burst_bank  = burst[1].bank;
  assign rw_burst_row   = burst[1].row;
  assign rw_burst_col   = burst[1].col;

  // FILL WALKER

  // A fill request is one luma burst, with the base row and stride of its window. Its stages are emptied by the crossing reset, because sw_fill
  // takes fill_lost as the loss of every burst it has requested and not fully received.
  logic                fill_position_valid;
  logic [ROW_BITS-1:0] fill_base;
  logic [3:0]          fill_stride;
  logic [6:0]          fill_position_mbx;
  logic [5:0]          fill_position_mby;
  logic [2:0]          fill_position_pair;
  logic                fill_take;
  logic                fill_accept;
  burst_t              fill_burst;
  logic                fill_request_clk;
  logic                fill_burst_clk;

  assign fill_take   = ~fill_burst_valid | fill_burst_ready;
  assign fill_ready  = ports_open & cross_core_reset_n & (~fill_position_valid | fill_take);
  assign fill_accept = fill_valid & fill_ready;

  always_ff @(posedge clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      fill_position_valid <= 1'b0;
    end else if (fill_accept) begin
      fill_position_valid <= 1'b1;
    end else if (fill_take) begin
      fill_position_valid <= 1'b0;
    end
  end

  // fill_valid is a register of sw_fill, so this gate opens for every request that may be taken.
  clock_gate u_gate_fill_request (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_request_clk)
  );

  always_ff @(posedge fill_request_clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      fill_base           <= '0;
      fill_stride         <= 4'd0;
      fill_position_mbx   <= 7'd0;
      fill_position_mby   <= 6'd0;
      fill_position_pair  <= 3'd0;
    end else if (fill_valid) begin
      if (fill_ready) begin
        fill_base           <= fill_row_base;
        fill_stride         <= fill_row_stride;
        fill_position_mbx   <= fill_mbx;
        fill_position_mby   <= fill_mby;
        fill_position_pair  <= fill_pair;
      end
    end
  end

  always_ff @(posedge clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      fill_burst_valid <= 1'b0;
    end else if (fill_take) begin
      fill_burst_valid <= fill_position_valid;
    end
  end

  clock_gate u_gate_fill_burst (
    .clk         (clk),
    .enable      (fill_position_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_burst_clk)
  );

  always_ff @(posedge fill_burst_clk or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      fill_burst <= '0;
    end else if (fill_take) begin
      fill_burst <= map_burst(1'b0, fill_base, fill_stride, {1'b0, fill_position_mbx},
                              {1'b0, fill_position_mby}, fill_position_pair);
    end
  end

  assign fill_burst_bank = fill_burst.bank;
  assign fill_burst_row  = fill_burst.row;
  assign fill_burst_col  = fill_burst.col;

endmodule
