// Write path of the write buffer, from the RW port's data channel to the completion crossing, in a legal environment.
module wb_harness
  import mif_pkg::*;
#(
  parameter int SLOT     = 72,   // slot whose busy flag is watched
  parameter int PROPERTY = 1,    // 1 busy cleared without completion, 2 beat over an uncompleted burst
  parameter bit ORDERED  = 0     // 1 fixes the client and the SDRAM side to one order of events
) (
  // CLIENT AND MAPPER
  input  logic       rw_req_valid,
  input  logic [1:0] rw_req_cols,
  input  logic [4:0] rw_req_pairs,
  input  logic       rw_data_valid,
  input  logic       rw_request_ready,

  // ARBITER
  input  logic       token_choice,

  // SDRAM CONTROLLER
  input  logic       push_choice,
  input  logic       push_write,
  input  logic [6:0] push_tag
);

  // CLOCKS AND RESETS

  // One global tick drives both clocks, core_clk every 3 ticks and mem_clk every 4, which is 133:100
  // within 0.3%. The fixed ratio and phase restrict the environment, so a trace found here is a
  // real one, while a bounded pass holds only for this ratio.
  (* gclk *) logic global_clock;

  logic [3:0] tick = 4'd0;
  logic [3:0] start = 4'd0;
  logic       core_clk;
  logic       mem_clk;
  logic       raw_reset_n;

  always_ff @(posedge global_clock) begin
    tick <= (tick == 4'd11) ? 4'd0 : tick + 4'd1;
    if (start != 4'd15) begin
      start <= start + 4'd1;
    end
  end

  assign core_clk    = (tick == 4'd2) | (tick == 4'd5) | (tick == 4'd8) | (tick == 4'd11);
  assign mem_clk     = (tick == 4'd3) | (tick == 4'd4) | (tick == 4'd7) | (tick == 4'd8) | (tick == 4'd11);
  assign raw_reset_n = start == 4'd15;

  logic core_reset_n;
  logic mem_reset_n;
  logic cfg_reset_n;
  logic hold_reset_n;
  logic hold_mem_reset_n;
  logic cross_core_reset_n;
  logic cross_mem_reset_n;
  logic cross_core_block;
  logic cross_mem_block;
  logic ports_open;

  // The pins' resets are held from the first tick and released once, as at power-up. Every
  // register with a reset is cleared at the first tick, so a longer reset reaches the same state.
  mif_resets u_resets (
    .core_clk_root      (core_clk),
    .mem_clk_root       (mem_clk),
    .cfg_clk            (core_clk),
    .core_rst_n         (raw_reset_n),
    .mem_rst_n          (raw_reset_n),
    .cfg_rst_n          (raw_reset_n),
    .test_mode          (1'b0),
    .core_reset_n       (core_reset_n),
    .mem_reset_n        (mem_reset_n),
    .cfg_reset_n        (cfg_reset_n),
    .hold_reset_n       (hold_reset_n),
    .hold_mem_reset_n   (hold_mem_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .cross_mem_reset_n  (cross_mem_reset_n),
    .cross_core_block   (cross_core_block),
    .cross_mem_block    (cross_mem_block),
    .ports_open         (ports_open)
  );

  logic cfg_phase;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // CLIENT PORT

  // In the ordered case the client sends every beat as soon as it may, except while the watched
  // slot holds a burst and its busy flag has not yet been cleared early. Only there may it pause.
  logic       window;
  logic       req_valid;
  logic [1:0] req_cols;
  logic [4:0] req_pairs;
  logic       data_valid;
  logic       request_ready;

  assign req_valid     = ORDERED ? 1'b1 : rw_req_valid;
  assign req_cols      = ORDERED ? 2'd3 : rw_req_cols;
  assign req_pairs     = ORDERED ? 5'd31 : rw_req_pairs;
  assign data_valid    = ORDERED ? ~window | rw_data_valid : rw_data_valid;
  assign request_ready = ORDERED ? 1'b1 : rw_request_ready;

  logic        rw_req_ready;
  logic        rw_data_ready;
  logic        rw_request_valid;
  logic        rw_beat_valid;
  logic [63:0] rw_beat_data;
  logic        wb_space;
  logic [7:0]  rw_unstarted_bursts;

  rw_port u_rw_port (
    .clk                 (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .cross_core_reset_n  (cross_core_reset_n),
    .cross_core_block    (cross_core_block),
    .ports_open          (ports_open),
    .rw_req_valid        (req_valid),
    .rw_req_ready        (rw_req_ready),
    .rw_req_frame        (2'd0),
    .rw_req_plane        (1'b0),
    .rw_req_mbx          (7'd0),
    .rw_req_mby          (6'd0),
    .rw_req_pair         (3'd0),
    .rw_req_cols         (req_cols),
    .rw_req_pairs        (req_pairs),
    .rw_data_valid       (data_valid),
    .rw_data_ready       (rw_data_ready),
    .rw_data             (64'd0),
    .rw_request_valid    (rw_request_valid),
    .rw_request_ready    (request_ready),
    .rw_request_frame    (),
    .rw_request_plane    (),
    .rw_request_mbx      (),
    .rw_request_mby      (),
    .rw_request_pair     (),
    .rw_request_cols     (),
    .rw_request_pairs    (),
    .rw_beat_valid       (rw_beat_valid),
    .rw_beat_data        (rw_beat_data),
    .wb_space            (wb_space),
    .rw_unstarted_bursts (rw_unstarted_bursts)
  );

  // Valid and payload stay until the transfer, on both channels.
  logic       req_waiting = 1'b0;
  logic [1:0] req_cols_held;
  logic [4:0] req_pairs_held;
  logic       data_waiting = 1'b0;

  always_ff @(posedge core_clk) begin
    req_waiting    <= req_valid & ~rw_req_ready;
    req_cols_held  <= req_cols;
    req_pairs_held <= req_pairs;
    data_waiting   <= data_valid & ~rw_data_ready;
  end

  always_comb begin
    if (req_waiting) begin
      assume (req_valid && req_cols == req_cols_held && req_pairs == req_pairs_held);
    end
    if (data_waiting) begin
      assume (data_valid);
    end
  end

  // WRITE BUFFER CONTROL
  logic       wb_write_enable;
  logic [8:0] wb_write_address;
  logic       cpl_valid;
  cpl_t       cpl;
  logic       wb_token_valid;
  logic       wb_token_skip;
  logic [6:0] wb_token_slot;
  logic       wb_token_take;

  assign wb_token_take = wb_token_valid & (ORDERED | token_choice);

  wb_ctrl u_wb_ctrl (
    .clk                 (core_clk),
    .core_reset_n        (core_reset_n),
    .cross_core_reset_n  (cross_core_reset_n),
    .cfg_reset_n         (core_reset_n),
    .scan_en             (1'b0),
    .cfg_phase           (cfg_phase),
    .rw_beat_valid       (rw_beat_valid),
    .rw_beat_data        (rw_beat_data),
    .rw_data_ready       (rw_data_ready),
    .rw_unstarted_bursts (rw_unstarted_bursts),
    .wb_space            (wb_space),
    .wb_write_enable     (wb_write_enable),
    .wb_write_address    (wb_write_address),
    .wb_write_data       (),
    .cpl_valid           (cpl_valid),
    .cpl                 (cpl),
    .wb_token_valid      (wb_token_valid),
    .wb_token_skip       (wb_token_skip),
    .wb_token_slot       (wb_token_slot),
    .wb_token_take       (wb_token_take),
    .read_waiting        (2'b00),
    .read_taken          (2'b00),
    .writes_ahead        (),
    .drop_increment      ()
  );

  // COMPLETION CROSSING

  // A write completion is pushed only for a slot whose token was taken and whose completion has not
  // been pushed since. Both sides keep a toggle a slot, so the pair differs while a write is owed.
  logic [127:0] taken_toggle = '0;
  logic [127:0] pushed_toggle = '0;
  logic [127:0] owed;

  assign owed = taken_toggle ^ pushed_toggle;

  always_ff @(posedge core_clk) begin
    if (wb_token_take && !wb_token_skip) begin
      taken_toggle[wb_token_slot] <= ~taken_toggle[wb_token_slot];
    end
  end

  // In the ordered case every write completion is pushed as soon as it is owed and the FIFO has
  // room, in token order, except the one of the watched slot, which is withheld for good. The only
  // free choice left is the one mem_clk cycle in which a read completion with the watched tag goes
  // in, ahead of a write, while the watched slot holds a burst.
  logic [6:0] next_write = 7'd0;
  logic       read_pushed = 1'b0;
  logic       ordered_read;
  logic       ordered_write;
  logic       cpl_push;
  cpl_t       cpl_data;
  logic [3:0] cpl_free;
  logic       slot_open = 1'b0;   // watched slot holds a burst whose write completion was not taken

  assign ordered_read  = push_choice && !read_pushed && window && cpl_free != 4'd0;
  assign ordered_write = owed[next_write] && next_write != 7'(SLOT) && cpl_free != 4'd0;

  always_comb begin
    if (ORDERED) begin
      cpl_push = ordered_read | ordered_write;
      cpl_data = '{write: ~ordered_read, tag: ordered_read ? 7'(SLOT) : next_write};
    end else begin
      cpl_push = push_choice;
      cpl_data = '{write: push_write, tag: push_tag};
    end
  end

  always_comb begin
    assume (!cpl_push || cpl_free != 4'd0);
    assume (!(cpl_push && cpl_data.write) || owed[cpl_data.tag]);
  end

  always_ff @(posedge mem_clk) begin
    if (cpl_push && !cross_mem_block && cpl_data.write) begin
      pushed_toggle[cpl_data.tag] <= ~pushed_toggle[cpl_data.tag];
    end
    if (ORDERED && ((cpl_push && cpl_data.write) || (next_write == 7'(SLOT) && owed[SLOT]))) begin
      next_write <= next_write + 7'd1;
    end
    if (ordered_read) begin
      read_pushed <= 1'b1;
    end
  end

  cpl_cdc u_cpl_cdc (
    .mem_clk_root       (mem_clk),
    .cross_mem_reset_n  (cross_mem_reset_n),
    .cross_mem_block    (cross_mem_block),
    .cpl_push           (cpl_push),
    .cpl_data           (cpl_data),
    .cpl_free           (cpl_free),
    .core_clk_root      (core_clk),
    .cross_core_reset_n (cross_core_reset_n),
    .scan_en            (1'b0),
    .cpl_valid          (cpl_valid),
    .cpl                (cpl)
  );

  // WATCHED SLOT
  logic first_beat_watched;
  logic completion_watched;

  assign first_beat_watched = wb_write_enable && wb_write_address == {7'(SLOT), 2'd0};
  assign completion_watched = cpl_valid && cpl.write && cross_core_reset_n && cpl.tag == 7'(SLOT);

  always_ff @(posedge core_clk) begin
    if (first_beat_watched) begin
      slot_open <= 1'b1;
    end else if (completion_watched) begin
      slot_open <= 1'b0;
    end
  end

  // The flags below are taken at each core_clk edge and compared with the state after it.
  logic busy_before = 1'b0;
  logic clear_allowed = 1'b0;
  logic open_before = 1'b0;
  logic overwrite = 1'b0;

  always_ff @(posedge core_clk) begin
    busy_before   <= u_wb_ctrl.busy[SLOT];
    clear_allowed <= completion_watched | ~cross_core_reset_n;
    open_before   <= slot_open;
    overwrite     <= first_beat_watched & slot_open & ~completion_watched;
  end

  logic early_clear;
  logic cleared_early = 1'b0;

  assign early_clear = busy_before && !u_wb_ctrl.busy[SLOT] && !clear_allowed && open_before;
  assign window      = slot_open & ~cleared_early;

  // A violation is kept once seen, so a run that solves only its last tick still covers every tick
  // before it. The trace then shows the first violation, not only the last tick.
  logic violated = 1'b0;
  logic violation;

  assign violation = (PROPERTY == 1) ? early_clear : overwrite;

  always_ff @(posedge global_clock) begin
    if (violation) begin
      violated <= 1'b1;
    end
    if (early_clear) begin
      cleared_early <= 1'b1;
    end
  end

  // PROPERTIES
  always_comb begin
    if (PROPERTY == 1) begin
      busy_cleared_early: assert (!(violated || violation));
    end else begin
      beat_over_open_burst: assert (!(violated || violation));
    end
  end

endmodule
