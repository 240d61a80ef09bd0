// Scheduler and SDRAM controller against their copy whose tRCD copy is loaded by the rule of the
// CLOSING state in every state.
module controller_miter
  import mif_pkg::*;
#(
  parameter int QUEUE_DEPTH = 14,
  parameter bit COMPARE_TIMING = 0
) (
  input  logic                                    clk,
  input  logic                                    mem_reset_n,
  input  logic                                    cross_mem_reset_n,
  input  logic                                    cross_mem_block,
  input  logic                                    config_load,
  input  mem_cfg_t                                config_hold,
  input  logic [QUEUE_DEPTH-1:0]                  entry_valid,
  input  cmd_t [QUEUE_DEPTH-1:0]                  entry_cmd,
  input  logic [QUEUE_DEPTH-1:0]                  entry_blocked,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
  input  logic [3:0]                              cpl_free,
  input  logic [63:0]                             wb_read_data,
  input  logic [31:0]                             sdram_dq_i
);

  // CONFIGURATION
  // As the mem half of cfg_cdc: a new set arrives with mem_cfg_new in the next cycle, and a mem
  // reset returns the reset values. The load and the holding set are free.
  mem_cfg_t mem_cfg;
  logic     mem_cfg_valid;
  logic     mem_cfg_new;

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mem_cfg <= MEM_CFG_RESET;
      mem_cfg_valid <= 1'b0;
      mem_cfg_new <= 1'b0;
    end else begin
      mem_cfg_new <= config_load;
      if (config_load) begin
        mem_cfg <= config_hold;
        mem_cfg_valid <= 1'b1;
      end
    end
  end

  typedef struct packed {
    logic [QUEUE_DEPTH-1:0] issue;
    logic                   sdram_ready;
    logic                   cpl_push;
    cpl_t                   cpl_data;
    logic [1:0]             rrb_write_enable;
    logic [8:0]             rrb_write_address;
    logic [31:0]            rrb_write_data;
    logic                   wb_read_enable;
    logic [8:0]             wb_read_address;
    logic                   sdram_cke;
    logic                   sdram_cs_n;
    logic                   sdram_ras_n;
    logic                   sdram_cas_n;
    logic                   sdram_we_n;
    logic [1:0]             sdram_ba;
    logic [12:0]            sdram_addr;
    logic [3:0]             sdram_dqm;
    logic [31:0]            sdram_dq_o;
    logic                   sdram_dq_oe;
    mem_cfg_t               timing;
  } controller_out_t;

  controller_out_t original;
  controller_out_t mutant;

  // ORIGINAL
  logic                      original_close_request;
  logic                      original_completion_room;
  logic                      original_banks_closed;
  logic                      original_pick_activate;
  logic                      original_pick_read;
  logic                      original_pick_write;
  logic                      original_pick_precharge;
  logic [1:0]                original_pick_bank;
  logic [ROW_BITS-1:0]       original_pick_row;
  logic [BURST_COL_BITS-1:0] original_pick_col;
  logic [TAG_BITS-1:0]       original_pick_tag;

  scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_original_scheduler (
    .clk             (clk),
    .mem_reset_n     (mem_reset_n),
    .scan_en         (1'b0),
    .cross_mem_block (cross_mem_block),
    .timing          (original.timing),
    .entry_valid     (entry_valid),
    .entry_cmd       (entry_cmd),
    .entry_blocked   (entry_blocked),
    .entry_older     (entry_older),
    .issue           (original.issue),
    .close_request   (original_close_request),
    .completion_room (original_completion_room),
    .banks_closed    (original_banks_closed),
    .pick_activate   (original_pick_activate),
    .pick_read       (original_pick_read),
    .pick_write      (original_pick_write),
    .pick_precharge  (original_pick_precharge),
    .pick_bank       (original_pick_bank),
    .pick_row        (original_pick_row),
    .pick_col        (original_pick_col),
    .pick_tag        (original_pick_tag)
  );

  sdram_ctrl u_original_controller (
    .clk               (clk),
    .mem_reset_n       (mem_reset_n),
    .cross_mem_reset_n (cross_mem_reset_n),
    .scan_en           (1'b0),
    .mem_cfg           (mem_cfg),
    .mem_cfg_valid     (mem_cfg_valid),
    .mem_cfg_new       (mem_cfg_new),
    .sdram_ready       (original.sdram_ready),
    .pick_activate     (original_pick_activate),
    .pick_read         (original_pick_read),
    .pick_write        (original_pick_write),
    .pick_precharge    (original_pick_precharge),
    .pick_bank         (original_pick_bank),
    .pick_row          (original_pick_row),
    .pick_col          (original_pick_col),
    .pick_tag          (original_pick_tag),
    .banks_closed      (original_banks_closed),
    .close_request     (original_close_request),
    .completion_room   (original_completion_room),
    .timing            (original.timing),
    .cpl_free          (cpl_free),
    .cpl_push          (original.cpl_push),
    .cpl_data          (original.cpl_data),
    .rrb_write_enable  (original.rrb_write_enable),
    .rrb_write_address (original.rrb_write_address),
    .rrb_write_data    (original.rrb_write_data),
    .wb_read_enable    (original.wb_read_enable),
    .wb_read_address   (original.wb_read_address),
    .wb_read_data      (wb_read_data),
    .sdram_cke         (original.sdram_cke),
    .sdram_cs_n        (original.sdram_cs_n),
    .sdram_ras_n       (original.sdram_ras_n),
    .sdram_cas_n       (original.sdram_cas_n),
    .sdram_we_n        (original.sdram_we_n),
    .sdram_ba          (original.sdram_ba),
    .sdram_addr        (original.sdram_addr),
    .sdram_dqm         (original.sdram_dqm),
    .sdram_dq_o        (original.sdram_dq_o),
    .sdram_dq_oe       (original.sdram_dq_oe),
    .sdram_dq_i        (sdram_dq_i)
  );

  // MUTANT
  logic                      mutant_close_request;
  logic                      mutant_completion_room;
  logic                      mutant_banks_closed;
  logic                      mutant_pick_activate;
  logic                      mutant_pick_read;
  logic                      mutant_pick_write;
  logic                      mutant_pick_precharge;
  logic [1:0]                mutant_pick_bank;
  logic [ROW_BITS-1:0]       mutant_pick_row;
  logic [BURST_COL_BITS-1:0] mutant_pick_col;
  logic [TAG_BITS-1:0]       mutant_pick_tag;

  scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_mutant_scheduler (
    .clk             (clk),
    .mem_reset_n     (mem_reset_n),
    .scan_en         (1'b0),
    .cross_mem_block (cross_mem_block),
    .timing          (mutant.timing),
    .entry_valid     (entry_valid),
    .entry_cmd       (entry_cmd),
    .entry_blocked   (entry_blocked),
    .entry_older     (entry_older),
    .issue           (mutant.issue),
    .close_request   (mutant_close_request),
    .completion_room (mutant_completion_room),
    .banks_closed    (mutant_banks_closed),
    .pick_activate   (mutant_pick_activate),
    .pick_read       (mutant_pick_read),
    .pick_write      (mutant_pick_write),
    .pick_precharge  (mutant_pick_precharge),
    .pick_bank       (mutant_pick_bank),
    .pick_row        (mutant_pick_row),
    .pick_col        (mutant_pick_col),
    .pick_tag        (mutant_pick_tag)
  );

  sdram_ctrl_mutant u_mutant_controller (
    .clk               (clk),
    .mem_reset_n       (mem_reset_n),
    .cross_mem_reset_n (cross_mem_reset_n),
    .scan_en           (1'b0),
    .mem_cfg           (mem_cfg),
    .mem_cfg_valid     (mem_cfg_valid),
    .mem_cfg_new       (mem_cfg_new),
    .sdram_ready       (mutant.sdram_ready),
    .pick_activate     (mutant_pick_activate),
    .pick_read         (mutant_pick_read),
    .pick_write        (mutant_pick_write),
    .pick_precharge    (mutant_pick_precharge),
    .pick_bank         (mutant_pick_bank),
    .pick_row          (mutant_pick_row),
    .pick_col          (mutant_pick_col),
    .pick_tag          (mutant_pick_tag),
    .banks_closed      (mutant_banks_closed),
    .close_request     (mutant_close_request),
    .completion_room   (mutant_completion_room),
    .timing            (mutant.timing),
    .cpl_free          (cpl_free),
    .cpl_push          (mutant.cpl_push),
    .cpl_data          (mutant.cpl_data),
    .rrb_write_enable  (mutant.rrb_write_enable),
    .rrb_write_address (mutant.rrb_write_address),
    .rrb_write_data    (mutant.rrb_write_data),
    .wb_read_enable    (mutant.wb_read_enable),
    .wb_read_address   (mutant.wb_read_address),
    .wb_read_data      (wb_read_data),
    .sdram_cke         (mutant.sdram_cke),
    .sdram_cs_n        (mutant.sdram_cs_n),
    .sdram_ras_n       (mutant.sdram_ras_n),
    .sdram_cas_n       (mutant.sdram_cas_n),
    .sdram_we_n        (mutant.sdram_we_n),
    .sdram_ba          (mutant.sdram_ba),
    .sdram_addr        (mutant.sdram_addr),
    .sdram_dqm         (mutant.sdram_dqm),
    .sdram_dq_o        (mutant.sdram_dq_o),
    .sdram_dq_oe       (mutant.sdram_dq_oe),
    .sdram_dq_i        (sdram_dq_i)
  );

  // START IN RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!mem_reset_n && !cross_mem_reset_n);
    end
  end

  // INDUCTION STRENGTHENING
  // Every register outside the tRCD copy, the bank timers that it loads and the write hold taken
  // from them is equal in both halves. Those differ only while a mode load is due or the banks are
  // being closed for it. The conditions are asserted as one, so that together they are inductive.
  logic halves_equal;
  logic sequencer_reachable;
  logic ports_equal;

  always_comb begin
    halves_equal = 1'b1;
    halves_equal &= u_original_controller.state == u_mutant_controller.state;
    halves_equal &= u_original_controller.wait_count == u_mutant_controller.wait_count;
    halves_equal &= u_original_controller.power_refreshes == u_mutant_controller.power_refreshes;
    halves_equal &= u_original_controller.refresh_count == u_mutant_controller.refresh_count;
    halves_equal &= u_original_controller.config_stale == u_mutant_controller.config_stale;
    halves_equal &= u_original_controller.close_request == u_mutant_controller.close_request;
    halves_equal &= u_original_controller.mode_cl3 == u_mutant_controller.mode_cl3;
    halves_equal &= u_original_controller.timing_trp == u_mutant_controller.timing_trp;
    halves_equal &= u_original_controller.timing_tras == u_mutant_controller.timing_tras;
    halves_equal &= u_original_controller.timing_trc == u_mutant_controller.timing_trc;
    halves_equal &= u_original_controller.timing_trrd == u_mutant_controller.timing_trrd;
    halves_equal &= u_original_controller.timing_twr == u_mutant_controller.timing_twr;
    halves_equal &= u_original_controller.timing_trfc == u_mutant_controller.timing_trfc;
    halves_equal &= u_original_controller.timing_trefi == u_mutant_controller.timing_trefi;
    halves_equal &= u_original_controller.sdram_ready == u_mutant_controller.sdram_ready;
    halves_equal &= u_original_controller.maint_precharge_all == u_mutant_controller.maint_precharge_all;
    halves_equal &= u_original_controller.maint_refresh == u_mutant_controller.maint_refresh;
    halves_equal &= u_original_controller.maint_load_mode == u_mutant_controller.maint_load_mode;
    halves_equal &= u_original_controller.stage_a_command == u_mutant_controller.stage_a_command;
    halves_equal &= u_original_controller.stage_a_bank == u_mutant_controller.stage_a_bank;
    halves_equal &= u_original_controller.stage_a_address == u_mutant_controller.stage_a_address;
    halves_equal &= u_original_controller.stage_a_tag == u_mutant_controller.stage_a_tag;
    halves_equal &= u_original_controller.stage_b_command == u_mutant_controller.stage_b_command;
    halves_equal &= u_original_controller.stage_b_bank == u_mutant_controller.stage_b_bank;
    halves_equal &= u_original_controller.stage_b_address == u_mutant_controller.stage_b_address;
    halves_equal &= u_original_controller.stage_b_tag == u_mutant_controller.stage_b_tag;
    halves_equal &= u_original_controller.sdram_cke == u_mutant_controller.sdram_cke;
    halves_equal &= u_original_controller.sdram_cs_n == u_mutant_controller.sdram_cs_n;
    halves_equal &= u_original_controller.sdram_ras_n == u_mutant_controller.sdram_ras_n;
    halves_equal &= u_original_controller.sdram_cas_n == u_mutant_controller.sdram_cas_n;
    halves_equal &= u_original_controller.sdram_we_n == u_mutant_controller.sdram_we_n;
    halves_equal &= u_original_controller.sdram_ba == u_mutant_controller.sdram_ba;
    halves_equal &= u_original_controller.sdram_addr == u_mutant_controller.sdram_addr;
    halves_equal &= u_original_controller.sdram_dqm == u_mutant_controller.sdram_dqm;
    halves_equal &= u_original_controller.stage_a_live == u_mutant_controller.stage_a_live;
    halves_equal &= u_original_controller.stage_b_live == u_mutant_controller.stage_b_live;
    halves_equal &= u_original_controller.write_active == u_mutant_controller.write_active;
    halves_equal &= u_original_controller.write_step == u_mutant_controller.write_step;
    halves_equal &= u_original_controller.write_tag == u_mutant_controller.write_tag;
    halves_equal &= u_original_controller.write_capture == u_mutant_controller.write_capture;
    halves_equal &= u_original_controller.write_live == u_mutant_controller.write_live;
    halves_equal &= u_original_controller.beat_active == u_mutant_controller.beat_active;
    halves_equal &= u_original_controller.beat == u_mutant_controller.beat;
    halves_equal &= u_original_controller.sdram_dq_o == u_mutant_controller.sdram_dq_o;
    halves_equal &= u_original_controller.sdram_dq_oe == u_mutant_controller.sdram_dq_oe;
    halves_equal &= u_original_controller.rrb_write_data == u_mutant_controller.rrb_write_data;
    halves_equal &= u_original_controller.latency_active == u_mutant_controller.latency_active;
    halves_equal &= u_original_controller.latency_count == u_mutant_controller.latency_count;
    halves_equal &= u_original_controller.latency_tag == u_mutant_controller.latency_tag;
    halves_equal &= u_original_controller.read_active == u_mutant_controller.read_active;
    halves_equal &= u_original_controller.read_word == u_mutant_controller.read_word;
    halves_equal &= u_original_controller.read_tag == u_mutant_controller.read_tag;
    halves_equal &= u_original_controller.latency_live == u_mutant_controller.latency_live;
    halves_equal &= u_original_controller.read_live == u_mutant_controller.read_live;
    halves_equal &= u_original_controller.read_finish == u_mutant_controller.read_finish;
    halves_equal &= u_original_controller.rrb_write_enable == u_mutant_controller.rrb_write_enable;
    halves_equal &= u_original_controller.rrb_write_address == u_mutant_controller.rrb_write_address;
    halves_equal &= u_original_controller.write_delay == u_mutant_controller.write_delay;
    halves_equal &= u_original_controller.write_delay_tag[0] == u_mutant_controller.write_delay_tag[0];
    halves_equal &= u_original_controller.write_delay_tag[1] == u_mutant_controller.write_delay_tag[1];
    halves_equal &= u_original_controller.write_held == u_mutant_controller.write_held;
    halves_equal &= u_original_controller.write_held_tag == u_mutant_controller.write_held_tag;
    halves_equal &= u_original_controller.cpl_push == u_mutant_controller.cpl_push;
    halves_equal &= u_original_controller.cpl_data == u_mutant_controller.cpl_data;
    halves_equal &= u_original_controller.outstanding == u_mutant_controller.outstanding;
    halves_equal &= u_original_controller.completion_room == u_mutant_controller.completion_room;
    halves_equal &= u_original_scheduler.closing_q == u_mutant_scheduler.closing_q;
    halves_equal &= u_original_scheduler.pick_activate == u_mutant_scheduler.pick_activate;
    halves_equal &= u_original_scheduler.pick_read == u_mutant_scheduler.pick_read;
    halves_equal &= u_original_scheduler.pick_write == u_mutant_scheduler.pick_write;
    halves_equal &= u_original_scheduler.pick_precharge == u_mutant_scheduler.pick_precharge;
    halves_equal &= u_original_scheduler.pick_bank == u_mutant_scheduler.pick_bank;
    halves_equal &= u_original_scheduler.pick_row == u_mutant_scheduler.pick_row;
    halves_equal &= u_original_scheduler.pick_col == u_mutant_scheduler.pick_col;
    halves_equal &= u_original_scheduler.pick_tag == u_mutant_scheduler.pick_tag;
    halves_equal &= u_original_scheduler.bank_open == u_mutant_scheduler.bank_open;
    halves_equal &= u_original_scheduler.open_row == u_mutant_scheduler.open_row;
    halves_equal &= u_original_scheduler.precharge_count == u_mutant_scheduler.precharge_count;
    halves_equal &= u_original_scheduler.activate_count == u_mutant_scheduler.activate_count;
    halves_equal &= u_original_scheduler.rrd_count == u_mutant_scheduler.rrd_count;
    halves_equal &= u_original_scheduler.column_count == u_mutant_scheduler.column_count;
    halves_equal &= u_original_scheduler.turnaround_count == u_mutant_scheduler.turnaround_count;
    halves_equal &= u_original_controller.timing_trcd == u_mutant_controller.timing_trcd
                  || u_original_controller.config_stale;
    for (int b = 0; b < 4; b++) begin
      halves_equal &= u_original_scheduler.rcd_count[b] == u_mutant_scheduler.rcd_count[b]
                    || u_original_controller.close_request || !u_original_scheduler.bank_open[b];
    end
    halves_equal &= u_original_scheduler.write_waiting_q == u_mutant_scheduler.write_waiting_q
                  || u_original_controller.close_request;
  end

  // Only RUN drops the close request, the power-up keeps every bank closed, and a configuration
  // that becomes valid is also new, so it is stale until the power-up loads it.
  always_comb begin
    sequencer_reachable = u_original_controller.state <= 3'd6;
    sequencer_reachable &= u_original_controller.close_request || u_original_controller.state == 3'd5;
    if (u_original_controller.state == 3'd0) begin
      sequencer_reachable &= !mem_cfg_valid || mem_cfg_new;
    end
    if (u_original_controller.state >= 3'd1 && u_original_controller.state <= 3'd3) begin
      sequencer_reachable &= u_original_controller.config_stale;
    end
    if (u_original_controller.state <= 3'd4) begin
      sequencer_reachable &= u_original_scheduler.bank_open == '0 && u_original_scheduler.activate_count == '0;
    end
  end

  // PORTS
  // The timing copy feeds only the scheduler, so it is compared only in the check run that must fail.
  controller_out_t seen_original;
  controller_out_t seen_mutant;

  always_comb begin
    seen_original = original;
    seen_mutant = mutant;
    if (!COMPARE_TIMING) begin
      seen_original.timing = '0;
      seen_mutant.timing = '0;
    end
    ports_equal = seen_original == seen_mutant;
    assert (ports_equal && halves_equal && sequencer_reachable);
  end

endmodule
