// Port registers of the MC read port, with the request queue and the response skid buffer.
module mc_port (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        cross_core_reset_n,
  input  logic        cross_core_block,
  input  logic        ports_open,
  input  logic        core_cfg_waiting,
  output logic        mc_requests_ahead,

  // CLIENT PORT
  input  logic        mc_req_valid,
  output logic        mc_req_ready,
  input  logic [1:0]  mc_req_frame,
  input  logic        mc_req_plane,
  input  logic [6:0]  mc_req_mbx,
  input  logic [5:0]  mc_req_mby,
  input  logic [2:0]  mc_req_pair,
  input  logic [1:0]  mc_req_cols,
  input  logic [4:0]  mc_req_pairs,
  output logic        mc_rsp_valid,
  input  logic        mc_rsp_ready,
  output logic [63:0] mc_rsp_data,
  output logic        mc_rsp_last,
  output logic        mc_rsp_error,

  // REQUESTS TO THE MAPPER
  output logic        mc_request_valid,
  input  logic        mc_request_ready,
  output logic [1:0]  mc_request_frame,
  output logic        mc_request_plane,
  output logic [6:0]  mc_request_mbx,
  output logic [5:0]  mc_request_mby,
  output logic [2:0]  mc_request_pair,
  output logic [1:0]  mc_request_cols,
  output logic [4:0]  mc_request_pairs,
  output logic        mc_request_error,

  // BEATS FROM THE RRB DRAIN
  input  logic        mc_beat_valid,
  input  logic [63:0] mc_beat_data,
  input  logic        mc_beat_last,
  input  logic        mc_beat_error,
  output logic        mc_beat_taken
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

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        error;
  } beat_t;

  // REQUEST INPUT REGISTER

  // The input flops load every cycle so that no logic sits between the pins and them. A transfer is
  // recognized one cycle later from the captured valid and the ready that was presented with it.
  // The request fields matter only after a cycle with mc_req_ready high, so the registered ready
  // gates them and the pins never reach a gate enable.
  logic     input_valid;
  logic     input_ready;
  request_t input_request;
  logic     input_clk;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= mc_req_valid;
      input_ready <= mc_req_ready;
    end
  end

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (mc_req_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_request <= '0;
    end else begin
      input_request <= '{frame: mc_req_frame, plane: mc_req_plane, mbx: mc_req_mbx, mby: mc_req_mby,
                         pair: mc_req_pair, cols: mc_req_cols, pairs: mc_req_pairs};
    end
  end

  logic accepted;
  assign accepted = input_valid & input_ready;

  // REQUEST QUEUE
  request_t   queue [2];
  logic [1:0] queue_error;   // accepted before the ports closed for a mem reset
  logic       queue_head;
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       queue_clk;
  logic       closed;

  assign queue_pop = mc_request_valid & mc_request_ready;
  assign closed    = ~(ports_open & cross_core_reset_n);

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
    end else if (accepted) begin
      queue[queue_head ^ queue_count[0]] <= input_request;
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
      queue_count <= queue_count + 2'(accepted) - 2'(queue_pop);
    end
  end

  // Every request that waits here while the ports are closed was accepted before a mem reset, so all
  // of its bursts end in error, also those mapped after the ports have opened again.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_error <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (accepted && 1'(queue_head ^ queue_count[0]) == 1'(entry)) begin
          queue_error[entry] <= closed;
        end else if (closed) begin
          queue_error[entry] <= 1'b1;
        end
      end
    end
  end

  assign mc_request_error = queue_error[queue_head];

  // REQUESTS AHEAD OF A NEW CONFIGURATION
  // While a new core copy waits, the count stops following the queue and falls with each request
  // that enters the walker. Those requests were accepted with the old copy and are mapped with it.
  logic [1:0] ahead_count;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ahead_count <= 2'd0;
    end else if (!core_cfg_waiting) begin
      ahead_count <= queue_count + 2'(accepted) - 2'(queue_pop);
    end else if (queue_pop && ahead_count != 2'd0) begin
      ahead_count <= ahead_count - 2'd1;
    end
  end

  assign mc_requests_ahead = ahead_count != 2'd0;

  assign mc_request_valid = queue_count != 2'd0;
  assign mc_request_frame = queue[queue_head].frame;
  assign mc_request_plane = queue[queue_head].plane;
  assign mc_request_mbx   = queue[queue_head].mbx;
  assign mc_request_mby   = queue[queue_head].mby;
  assign mc_request_pair  = queue[queue_head].pair;
  assign mc_request_cols  = queue[queue_head].cols;
  assign mc_request_pairs = queue[queue_head].pairs;

  // REQUEST READY

  // Ready is raised only if the queue still has room after every request that can already be in
  // flight: the one in the input register, one at the coming edge and one at the edge after. A pop
  // in this cycle is left out, to keep the arbiter and the mapper off the path to the ready flop.
  logic       open;
  logic [2:0] committed;
  logic       request_ready_next;

  assign open = ports_open & cross_core_reset_n & ~cross_core_block;
  assign committed = 3'(queue_count) + 3'(accepted) + 3'(mc_req_ready);
  assign request_ready_next = open & (committed <= 3'd1);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_req_ready <= 1'b0;
    end else begin
      mc_req_ready <= request_ready_next;
    end
  end

  // RESPONSE SKID BUFFER

  // Three entries behind the output register make the four beats that rrb_ctrl may have under way
  // (its credit count), so the drain runs at one beat a cycle while mc_rsp_ready stays 1. Every beat
  // is written into the buffer, also when it passes straight on to the output register, so that
  // mc_rsp_ready reaches only the output register and the read side.
  beat_t      skid [3];
  logic [1:0] skid_read;
  logic [1:0] skid_write;
  logic [1:0] skid_count;
  logic       skid_empty;
  logic       output_load;
  logic       skid_pop;
  beat_t      incoming;
  beat_t      skid_head;

  assign incoming    = '{data: mc_beat_data, last: mc_beat_last, error: mc_beat_error};
  assign skid_empty  = skid_count == 2'd0;
  assign skid_head   = (skid_read == 2'd0) ? skid[0] : (skid_read == 2'd1) ? skid[1] : skid[2];
  assign output_load = mc_rsp_ready | ~mc_rsp_valid;
  assign skid_pop    = output_load & (~skid_empty | mc_beat_valid);

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  logic skid_clk;
  logic response_pending;
  logic response_clk;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (mc_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid[2] <= '0;
    end else if (mc_beat_valid) begin
      skid[skid_write] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      skid_read  <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (mc_beat_valid) begin
        skid_write <= next_index(skid_write);
      end
      if (skid_pop) begin
        skid_read <= next_index(skid_read);
      end
      skid_count <= skid_count + 2'(mc_beat_valid) - 2'(skid_pop);
    end
  end

  // RESPONSE OUTPUT REGISTER

  // The beat gate opens only while a beat is waiting, so that mc_rsp_ready stays off the gate
  // enable. The beat fields then hold, rather than take the idle drain word, while mc_rsp_valid is 0.
  assign response_pending = mc_beat_valid | ~skid_empty;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_rsp_valid <= 1'b0;
    end else if (output_load) begin
      mc_rsp_valid <= response_pending;
    end
  end

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_pending),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_rsp_data  <= '0;
      mc_rsp_last  <= 1'b0;
      mc_rsp_error <= 1'b0;
    end else if (output_load) begin
      mc_rsp_data  <= skid_empty ? incoming.data : skid_head.data;
      mc_rsp_last  <= skid_empty ? incoming.last : skid_head.last;
      mc_rsp_error <= skid_empty ? incoming.error : skid_head.error;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mc_beat_taken <= 1'b0;
    end else begin
      mc_beat_taken <= mc_rsp_valid & mc_rsp_ready;
    end
  end

  // ASSERTIONS
  skid_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(mc_beat_valid && !skid_pop && skid_count == 2'd3));
  queue_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(accepted && !queue_pop && queue_count == 2'd2));

endmodule
