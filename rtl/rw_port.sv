// Port registers of the reconstruction write port, with the request queue and the data beat tracking.
module rw_port (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        cross_core_reset_n,
  input  logic        cross_core_block,
  input  logic        ports_open,
  input  logic        core_cfg_waiting,
  output logic        rw_requests_ahead,

  // CLIENT PORT
  input  logic        rw_req_valid,
  output logic        rw_req_ready,
  input  logic [1:0]  rw_req_frame,
  input  logic        rw_req_plane,
  input  logic [6:0]  rw_req_mbx,
  input  logic [5:0]  rw_req_mby,
  input  logic [2:0]  rw_req_pair,
  input  logic [1:0]  rw_req_cols,
  input  logic [4:0]  rw_req_pairs,
  input  logic        rw_data_valid,
  output logic        rw_data_ready,
  input  logic [63:0] rw_data,

  // REQUESTS TO THE MAPPER
  output logic        rw_request_valid,
  input  logic        rw_request_ready,
  output logic [1:0]  rw_request_frame,
  output logic        rw_request_plane,
  output logic [6:0]  rw_request_mbx,
  output logic [5:0]  rw_request_mby,
  output logic [2:0]  rw_request_pair,
  output logic [1:0]  rw_request_cols,
  output logic [4:0]  rw_request_pairs,

  // BEATS TO THE WRITE BUFFER
  output logic        rw_beat_valid,
  output logic [63:0] rw_beat_data,
  input  logic        wb_space,
  output logic [7:0]  rw_unstarted_bursts
);

  typedef struct packed {
    logic [1:0] frame;
    logic       plane;
    logic [6:0] mbx;
    logic [5:0] mby;
    logic [2:0] pair;
    logic [1:0] cols;
    logic [4:0] pairs;
  } request_t;

  // INPUT REGISTERS

  // The input flops load every cycle so that no logic sits between the pins and them. A transfer is
  // recognized one cycle later from the captured valid and the ready that was presented with it.
  // These flops stay on the ungated clock. The data drive the write buffer SRAMs' data pins and
  // must share those SRAMs' clock leaf, and rw_req_ready, the only registered signal that could
  // gate the request fields, is 1 in nearly every cycle of the workload.
  logic        request_input_valid;
  logic        request_input_ready;
  request_t    request_input;
  logic        data_input_valid;
  logic        data_input_ready;
  logic [63:0] data_input;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_input_valid <= 1'b0;
      request_input_ready <= 1'b0;
      request_input       <= '0;
      data_input_valid    <= 1'b0;
      data_input_ready    <= 1'b0;
      data_input          <= '0;
    end else begin
      request_input_valid <= rw_req_valid;
      request_input_ready <= rw_req_ready;
      request_input       <= '{frame: rw_req_frame, plane: rw_req_plane, mbx: rw_req_mbx, mby: rw_req_mby,
                               pair: rw_req_pair, cols: rw_req_cols, pairs: rw_req_pairs};
      data_input_valid    <= rw_data_valid;
      data_input_ready    <= rw_data_ready;
      data_input          <= rw_data;
    end
  end

  logic request_accepted;
  logic beat_accepted;

  assign request_accepted = request_input_valid & request_input_ready;
  assign beat_accepted    = data_input_valid & data_input_ready;

  // REQUEST QUEUE
  request_t   queue [2];
  logic       queue_head;
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       request_clk;

  assign queue_pop = rw_request_valid & rw_request_ready;

  // The queue and the burst counts below load on the same accepted request.
  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_accepted),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
    end else if (request_accepted) begin
      queue[queue_head ^ queue_count[0]] <= request_input;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_head  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(request_accepted) - 2'(queue_pop);
    end
  end

  // REQUESTS AHEAD OF A NEW CONFIGURATION
  // While a new core copy waits, the count stops following the queue and falls with each request
  // that enters the walker. Those requests were accepted with the old copy and are mapped with it.
  logic [1:0] ahead_count;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ahead_count <= 2'd0;
    end else if (!core_cfg_waiting) begin
      ahead_count <= queue_count + 2'(request_accepted) - 2'(queue_pop);
    end else if (queue_pop && ahead_count != 2'd0) begin
      ahead_count <= ahead_count - 2'd1;
    end
  end

  assign rw_requests_ahead = ahead_count != 2'd0;

  assign rw_request_valid = queue_count != 2'd0;
  assign rw_request_frame = queue[queue_head].frame;
  assign rw_request_plane = queue[queue_head].plane;
  assign rw_request_mbx   = queue[queue_head].mbx;
  assign rw_request_mby   = queue[queue_head].mby;
  assign rw_request_pair  = queue[queue_head].pair;
  assign rw_request_cols  = queue[queue_head].cols;
  assign rw_request_pairs = queue[queue_head].pairs;

  // BURST COUNTS OF REQUESTS WAITING FOR DATA

  // Each entry holds the burst count minus one of an accepted request whose first beat has not come.
  // Four entries cover the queue, the input register, the walker and the request that is still
  // being discarded after a mem reset.
  logic [6:0] pending [4];
  logic [1:0] pending_head;
  logic [2:0] pending_count;
  logic [2:0] pending_count_next;
  logic [7:0] request_width;
  logic [7:0] request_height;
  logic [6:0] request_bursts;
  logic       request_start;

  assign request_width   = 8'(request_input.cols) + 8'd1;
  assign request_height  = 8'(request_input.pairs) + 8'd1;
  assign request_bursts  = 7'(request_width * request_height - 8'd1);

  // DATA OF THE CURRENT REQUEST

  // A request becomes current with its first beat. After a crossing reset its remaining beats are
  // still accepted but discarded, because the slots they belonged to are gone.
  logic [9:0] current_remaining;
  logic       discard;
  logic [9:0] remaining_before;
  logic [9:0] remaining_after;

  assign request_start      = (current_remaining == 10'd0) & beat_accepted;
  assign remaining_before   = request_start ? {pending[pending_head] + 8'd1, 2'b00} : current_remaining;
  assign remaining_after    = remaining_before - 10'(beat_accepted);
  assign pending_count_next = pending_count + 3'(request_accepted) - 3'(request_start);

  logic remaining_clk;

  always_ff @(posedge request_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending[0] <= '0;
      pending[1] <= '0;
      pending[2] <= '0;
      pending[3] <= '0;
    end else if (request_accepted) begin
      pending[pending_head + pending_count[1:0]] <= request_bursts;
    end
  end

  // Without an accepted beat the next count equals the present one, so the
  // gate alone holds it.
  clock_gate u_gate_remaining (
    .clk         (clk),
    .enable      (beat_accepted),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      current_remaining <= 10'd0;
    end else begin
      current_remaining <= remaining_after;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending_head  <= 2'd0;
      pending_count <= 3'd0;
      discard       <= 1'b0;
    end else begin
      if (request_start) begin
        pending_head <= pending_head + 2'd1;
      end
      pending_count <= pending_count_next;
      if (remaining_after == 10'd0) begin
        discard <= 1'b0;
      end else if (!cross_core_reset_n) begin
        discard <= 1'b1;
      end
    end
  end

  assign rw_beat_valid       = beat_accepted & ~discard & cross_core_reset_n;
  assign rw_beat_data        = data_input;
  assign rw_unstarted_bursts = discard ? 8'd0 : remaining_before[9:2];

  // READY

  // Both readies assume a transfer at the coming edge whenever they are 1 now, because the pins
  // must not feed logic ahead of their flops. A request pop in this cycle is left out, to keep the
  // arbiter and the mapper off the path to the ready flop.
  logic open;
  logic [2:0] committed;
  logic beats_owed_one;
  logic beats_owed_two;

  assign open           = ports_open & cross_core_reset_n & ~cross_core_block;
  assign committed      = 3'(queue_count) + 3'(request_accepted) + 3'(rw_req_ready);
  assign beats_owed_one = (remaining_after != 10'd0) | (pending_count_next != 3'd0);
  assign beats_owed_two = (remaining_after > 10'd1) | (pending_count_next != 3'd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rw_req_ready  <= 1'b0;
      rw_data_ready <= 1'b0;
    end else begin
      rw_req_ready  <= open & (committed <= 3'd1) & (pending_count_next + 3'(rw_req_ready) <= 3'd3);
      rw_data_ready <= open & wb_space & (rw_data_ready ? beats_owed_two : beats_owed_one);
    end
  end

  // ASSERTIONS
  pending_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(request_accepted && !request_start && pending_count == 3'd4));
  beat_without_request: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(request_start && pending_count == 3'd0));

endmodule
