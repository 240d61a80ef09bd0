// Reference-frame memory interface of the encoder: client ports, SDRAM controller and search window.
module adrastea_mif
  import mif_pkg::*;
#(
  parameter int QUEUE_DEPTH = 14
) (
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         cfg_clk_phase,
  input  logic         me_req_valid,
  output logic         me_req_ready,
  input  logic [1:0]   me_req_op,
  input  logic [1:0]   me_req_frame,
  input  logic [6:0]   me_req_mbx,
  input  logic [5:0]   me_req_mby,
  input  logic [7:0]   me_req_x,
  input  logic [5:0]   me_req_y,
  output logic         me_rsp_valid,
  input  logic         me_rsp_ready,
  output logic [127:0] me_rsp_data,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [1:0]   mc_req_frame,
  input  logic         mc_req_plane,
  input  logic [6:0]   mc_req_mbx,
  input  logic [5:0]   mc_req_mby,
  input  logic [2:0]   mc_req_pair,
  input  logic [1:0]   mc_req_cols,
  input  logic [4:0]   mc_req_pairs,
  output logic         mc_rsp_valid,
  input  logic         mc_rsp_ready,
  output logic [63:0]  mc_rsp_data,
  output logic         mc_rsp_last,
  output logic         mc_rsp_error,
  input  logic         rw_req_valid,
  output logic         rw_req_ready,
  input  logic [1:0]   rw_req_frame,
  input  logic         rw_req_plane,
  input  logic [6:0]   rw_req_mbx,
  input  logic [5:0]   rw_req_mby,
  input  logic [2:0]   rw_req_pair,
  input  logic [1:0]   rw_req_cols,
  input  logic [4:0]   rw_req_pairs,
  input  logic         rw_data_valid,
  output logic         rw_data_ready,
  input  logic [63:0]  rw_data,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_addr,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_o,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_i,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic mem_clk_root;
  logic cfg_clk;
  logic cfg_phase;
  logic core_reset_n;
  logic mem_reset_n;
  logic cfg_reset_n;
  logic register_reset_n;
  logic apply_copy_due;
  logic hold_reset_n;
  logic hold_mem_reset_n;
  logic cross_core_reset_n;
  logic cross_mem_reset_n;
  logic cross_core_block;
  logic cross_mem_block;
  logic ports_open;

  mif_clocks u_clocks (
    .core_clk      (core_clk),
    .mem_clk       (mem_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .core_clk_root (core_clk_root),
    .mem_clk_root  (mem_clk_root),
    .cfg_clk       (cfg_clk),
    .cfg_phase     (cfg_phase),
    .cfg_clk_phase (cfg_clk_phase)
  );

  mif_resets u_resets (
    .core_clk_root      (core_clk_root),
    .mem_clk_root       (mem_clk_root),
    .cfg_clk            (cfg_clk),
    .cfg_phase          (cfg_phase),
    .core_rst_n         (core_rst_n),
    .mem_rst_n          (mem_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .apply_copy_due     (apply_copy_due),
    .core_reset_n       (core_reset_n),
    .mem_reset_n        (mem_reset_n),
    .cfg_reset_n        (cfg_reset_n),
    .register_reset_n   (register_reset_n),
    .hold_reset_n       (hold_reset_n),
    .hold_mem_reset_n   (hold_mem_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .cross_mem_reset_n  (cross_mem_reset_n),
    .cross_core_block   (cross_core_block),
    .cross_mem_block    (cross_mem_block),
    .ports_open         (ports_open)
  );

  // Scan chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // CONFIGURATION
  mem_cfg_t  register_mem_cfg;
  core_cfg_t register_core_cfg;
  mem_cfg_t  mem_cfg;
  core_cfg_t core_cfg;
  logic      apply_write;
  logic      apply_pending;
  logic      mem_cfg_valid;
  logic      mem_cfg_new;
  logic      sdram_ready;
  logic      drop_increment;
  logic      core_cfg_waiting;
  logic      mc_requests_ahead;
  logic      rw_requests_ahead;

  axi_regs u_axi_regs (
    .cfg_clk           (cfg_clk),
    .cfg_reset_n       (cfg_reset_n),
    .register_reset_n  (register_reset_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .register_mem_cfg  (register_mem_cfg),
    .register_core_cfg (register_core_cfg),
    .apply_write       (apply_write),
    .apply_pending     (apply_pending),
    .sdram_ready       (sdram_ready),
    .ports_open        (ports_open),
    .drop_increment    (drop_increment)
  );

  cfg_cdc u_cfg_cdc (
    .cfg_clk           (cfg_clk),
    .hold_reset_n      (hold_reset_n),
    .scan_en           (scan_en),
    .apply_write       (apply_write),
    .register_mem_cfg  (register_mem_cfg),
    .register_core_cfg (register_core_cfg),
    .apply_pending     (apply_pending),
    .apply_copy_due    (apply_copy_due),
    .mem_clk_root      (mem_clk_root),
    .mem_reset_n       (mem_reset_n),
    .hold_mem_reset_n  (hold_mem_reset_n),
    .mem_cfg           (mem_cfg),
    .mem_cfg_valid     (mem_cfg_valid),
    .mem_cfg_new       (mem_cfg_new),
    .core_clk_root     (core_clk_root),
    .core_reset_n      (core_reset_n),
    .ports_open        (ports_open),
    .requests_ahead    (mc_requests_ahead | rw_requests_ahead),
    .core_cfg          (core_cfg),
    .core_cfg_waiting  (core_cfg_waiting)
  );

  // CROSSING
  logic       cmd_valid;
  logic       cmd_ready;
  cmd_t       cmd;
  logic       queue_valid;
  logic       queue_ready;
  cmd_t       queue_cmd;
  logic       cpl_push;
  cpl_t       cpl_data;
  logic [3:0] cpl_free;
  logic       cpl_valid;
  cpl_t       cpl;

  cmd_cdc u_cmd_cdc (
    .core_clk_root      (core_clk_root),
    .cross_core_reset_n (cross_core_reset_n),
    .cross_core_block   (cross_core_block),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd                (cmd),
    .mem_clk_root       (mem_clk_root),
    .cross_mem_reset_n  (cross_mem_reset_n),
    .cross_mem_block    (cross_mem_block),
    .queue_valid        (queue_valid),
    .queue_ready        (queue_ready),
    .queue_cmd          (queue_cmd)
  );

  cpl_cdc u_cpl_cdc (
    .mem_clk_root       (mem_clk_root),
    .cross_mem_reset_n  (cross_mem_reset_n),
    .cross_mem_block    (cross_mem_block),
    .cpl_push           (cpl_push),
    .cpl_data           (cpl_data),
    .cpl_free           (cpl_free),
    .core_clk_root      (core_clk_root),
    .cross_core_reset_n (cross_core_reset_n),
    .scan_en            (scan_en),
    .cpl_valid          (cpl_valid),
    .cpl                (cpl)
  );

  // BUFFERS
  logic        rrb_write_clk;
  logic [1:0]  rrb_write_enable;
  logic [8:0]  rrb_write_address;
  logic [31:0] rrb_write_data;
  logic        rrb_read_clk;
  logic        rrb_read_enable;
  logic [8:0]  rrb_read_address;
  logic [63:0] rrb_read_data;
  logic        wb_write_enable;
  logic [8:0]  wb_write_address;
  logic [63:0] wb_write_data;
  logic        wb_read_enable;
  logic [8:0]  wb_read_address;
  logic [63:0] wb_read_data;

  sram_2p_512x32 u_rrb0 (
    .write_clk     (rrb_write_clk),
    .write_enable  (rrb_write_enable[0]),
    .write_address (rrb_write_address),
    .write_data    (rrb_write_data),
    .read_clk      (rrb_read_clk),
    .read_enable   (rrb_read_enable),
    .read_address  (rrb_read_address),
    .read_data     (rrb_read_data[31:0]),
    .test_mode     (test_mode)
  );

  sram_2p_512x32 u_rrb1 (
    .write_clk     (rrb_write_clk),
    .write_enable  (rrb_write_enable[1]),
    .write_address (rrb_write_address),
    .write_data    (rrb_write_data),
    .read_clk      (rrb_read_clk),
    .read_enable   (rrb_read_enable),
    .read_address  (rrb_read_address),
    .read_data     (rrb_read_data[63:32]),
    .test_mode     (test_mode)
  );

  sram_2p_512x32 u_wb0 (
    .write_clk     (core_clk_root),
    .write_enable  (wb_write_enable),
    .write_address (wb_write_address),
    .write_data    (wb_write_data[31:0]),
    .read_clk      (mem_clk_root),
    .read_enable   (wb_read_enable),
    .read_address  (wb_read_address),
    .read_data     (wb_read_data[31:0]),
    .test_mode     (test_mode)
  );

  sram_2p_512x32 u_wb1 (
    .write_clk     (core_clk_root),
    .write_enable  (wb_write_enable),
    .write_address (wb_write_address),
    .write_data    (wb_write_data[63:32]),
    .read_clk      (mem_clk_root),
    .read_enable   (wb_read_enable),
    .read_address  (wb_read_address),
    .read_data     (wb_read_data[63:32]),
    .test_mode     (test_mode)
  );

  // MEM SIDE
  logic [QUEUE_DEPTH-1:0]                  entry_valid;
  cmd_t [QUEUE_DEPTH-1:0]                  entry_cmd;
  logic [QUEUE_DEPTH-1:0]                  entry_blocked;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
  logic [QUEUE_DEPTH-1:0]                  issue;
  mem_cfg_t                                timing;
  logic                                    close_request;
  logic                                    completion_room;
  logic                                    banks_closed;
  logic                                    pick_activate;
  logic                                    pick_read;
  logic                                    pick_write;
  logic                                    pick_precharge;
  logic [1:0]                              pick_bank;
  logic [ROW_BITS-1:0]                     pick_row;
  logic [BURST_COL_BITS-1:0]               pick_col;
  logic [TAG_BITS-1:0]                     pick_tag;

  cmd_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd_queue (
    .clk               (mem_clk_root),
    .cross_mem_reset_n (cross_mem_reset_n),
    .scan_en           (scan_en),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_cmd         (queue_cmd),
    .entry_valid       (entry_valid),
    .entry_cmd         (entry_cmd),
    .entry_blocked     (entry_blocked),
    .entry_older       (entry_older),
    .issue             (issue)
  );

  scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk             (mem_clk_root),
    .mem_reset_n     (mem_reset_n),
    .scan_en         (scan_en),
    .cross_mem_block (cross_mem_block),
    .timing          (timing),
    .entry_valid     (entry_valid),
    .entry_cmd       (entry_cmd),
    .entry_blocked   (entry_blocked),
    .entry_older     (entry_older),
    .issue           (issue),
    .close_request   (close_request),
    .completion_room (completion_room),
    .banks_closed    (banks_closed),
    .pick_activate   (pick_activate),
    .pick_read       (pick_read),
    .pick_write      (pick_write),
    .pick_precharge  (pick_precharge),
    .pick_bank       (pick_bank),
    .pick_row        (pick_row),
    .pick_col        (pick_col),
    .pick_tag        (pick_tag)
  );

  sdram_ctrl u_sdram_ctrl (
    .clk               (mem_clk_root),
    .mem_reset_n       (mem_reset_n),
    .cross_mem_reset_n (cross_mem_reset_n),
    .scan_en           (scan_en),
    .mem_cfg           (mem_cfg),
    .mem_cfg_valid     (mem_cfg_valid),
    .mem_cfg_new       (mem_cfg_new),
    .sdram_ready       (sdram_ready),
    .pick_activate     (pick_activate),
    .pick_read         (pick_read),
    .pick_write        (pick_write),
    .pick_precharge    (pick_precharge),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_col          (pick_col),
    .pick_tag          (pick_tag),
    .banks_closed      (banks_closed),
    .close_request     (close_request),
    .completion_room   (completion_room),
    .timing            (timing),
    .cpl_free          (cpl_free),
    .cpl_push          (cpl_push),
    .cpl_data          (cpl_data),
    .rrb_write_clk     (rrb_write_clk),
    .rrb_write_enable  (rrb_write_enable),
    .rrb_write_address (rrb_write_address),
    .rrb_write_data    (rrb_write_data),
    .wb_read_enable    (wb_read_enable),
    .wb_read_address   (wb_read_address),
    .wb_read_data      (wb_read_data),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_addr        (sdram_addr),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_o        (sdram_dq_o),
    .sdram_dq_oe       (sdram_dq_oe),
    .sdram_dq_i        (sdram_dq_i)
  );

  // CLIENT PORTS
  logic                      mc_request_valid;
  logic                      mc_request_ready;
  logic [1:0]                mc_request_frame;
  logic                      mc_request_plane;
  logic [6:0]                mc_request_mbx;
  logic [5:0]                mc_request_mby;
  logic [2:0]                mc_request_pair;
  logic [1:0]                mc_request_cols;
  logic [4:0]                mc_request_pairs;
  logic                      mc_request_error;
  logic                      mc_beat_valid;
  logic [63:0]               mc_beat_data;
  logic                      mc_beat_last;
  logic                      mc_beat_error;
  logic                      mc_beat_taken;
  logic                      rw_request_valid;
  logic                      rw_request_ready;
  logic [1:0]                rw_request_frame;
  logic                      rw_request_plane;
  logic [6:0]                rw_request_mbx;
  logic [5:0]                rw_request_mby;
  logic [2:0]                rw_request_pair;
  logic [1:0]                rw_request_cols;
  logic [4:0]                rw_request_pairs;
  logic                      rw_beat_valid;
  logic [63:0]               rw_beat_data;
  logic                      wb_space;
  logic [7:0]                rw_unstarted_bursts;

  mc_port u_mc_port (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .cross_core_reset_n (cross_core_reset_n),
    .cross_core_block   (cross_core_block),
    .ports_open         (ports_open),
    .core_cfg_waiting   (core_cfg_waiting),
    .mc_requests_ahead  (mc_requests_ahead),
    .mc_req_valid       (mc_req_valid),
    .mc_req_ready       (mc_req_ready),
    .mc_req_frame       (mc_req_frame),
    .mc_req_plane       (mc_req_plane),
    .mc_req_mbx         (mc_req_mbx),
    .mc_req_mby         (mc_req_mby),
    .mc_req_pair        (mc_req_pair),
    .mc_req_cols        (mc_req_cols),
    .mc_req_pairs       (mc_req_pairs),
    .mc_rsp_valid       (mc_rsp_valid),
    .mc_rsp_ready       (mc_rsp_ready),
    .mc_rsp_data        (mc_rsp_data),
    .mc_rsp_last        (mc_rsp_last),
    .mc_rsp_error       (mc_rsp_error),
    .mc_request_valid   (mc_request_valid),
    .mc_request_ready   (mc_request_ready),
    .mc_request_frame   (mc_request_frame),
    .mc_request_plane   (mc_request_plane),
    .mc_request_mbx     (mc_request_mbx),
    .mc_request_mby     (mc_request_mby),
    .mc_request_pair    (mc_request_pair),
    .mc_request_cols    (mc_request_cols),
    .mc_request_pairs   (mc_request_pairs),
    .mc_request_error   (mc_request_error),
    .mc_beat_valid      (mc_beat_valid),
    .mc_beat_data       (mc_beat_data),
    .mc_beat_last       (mc_beat_last),
    .mc_beat_error      (mc_beat_error),
    .mc_beat_taken      (mc_beat_taken)
  );

  rw_port u_rw_port (
    .clk                 (core_clk_root),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .cross_core_reset_n  (cross_core_reset_n),
    .cross_core_block    (cross_core_block),
    .ports_open          (ports_open),
    .core_cfg_waiting    (core_cfg_waiting),
    .rw_requests_ahead   (rw_requests_ahead),
    .rw_req_valid        (rw_req_valid),
    .rw_req_ready        (rw_req_ready),
    .rw_req_frame        (rw_req_frame),
    .rw_req_plane        (rw_req_plane),
    .rw_req_mbx          (rw_req_mbx),
    .rw_req_mby          (rw_req_mby),
    .rw_req_pair         (rw_req_pair),
    .rw_req_cols         (rw_req_cols),
    .rw_req_pairs        (rw_req_pairs),
    .rw_data_valid       (rw_data_valid),
    .rw_data_ready       (rw_data_ready),
    .rw_data             (rw_data),
    .rw_request_valid    (rw_request_valid),
    .rw_request_ready    (rw_request_ready),
    .rw_request_frame    (rw_request_frame),
    .rw_request_plane    (rw_request_plane),
    .rw_request_mbx      (rw_request_mbx),
    .rw_request_mby      (rw_request_mby),
    .rw_request_pair     (rw_request_pair),
    .rw_request_cols     (rw_request_cols),
    .rw_request_pairs    (rw_request_pairs),
    .rw_beat_valid       (rw_beat_valid),
    .rw_beat_data        (rw_beat_data),
    .wb_space            (wb_space),
    .rw_unstarted_bursts (rw_unstarted_bursts)
  );

  // MAPPING AND ARBITRATION
  logic                      fill_valid;
  logic                      fill_ready;
  logic [ROW_BITS-1:0]       fill_row_base;
  logic [3:0]                fill_row_stride;
  logic [6:0]                fill_mbx;
  logic [5:0]                fill_mby;
  logic [2:0]                fill_pair;
  logic                      mc_burst_valid;
  logic                      mc_burst_ready;
  logic [1:0]                mc_burst_bank;
  logic [ROW_BITS-1:0]       mc_burst_row;
  logic [BURST_COL_BITS-1:0] mc_burst_col;
  logic                      mc_burst_last;
  logic                      mc_burst_error;
  logic                      rw_burst_valid;
  logic                      rw_burst_ready;
  logic [1:0]                rw_burst_bank;
  logic [ROW_BITS-1:0]       rw_burst_row;
  logic [BURST_COL_BITS-1:0] rw_burst_col;
  logic                      fill_burst_valid;
  logic                      fill_burst_ready;
  logic [1:0]                fill_burst_bank;
  logic [ROW_BITS-1:0]       fill_burst_row;
  logic [BURST_COL_BITS-1:0] fill_burst_col;
  logic                      mc_slot_free;
  logic [5:0]                mc_slot;
  logic                      mc_allocate;
  logic                      mc_allocate_error;
  logic                      mc_allocate_last;
  logic                      fill_slot_free;
  logic [5:0]                fill_slot;
  logic                      fill_allocate;
  logic                      wb_token_valid;
  logic                      wb_token_skip;
  logic [6:0]                wb_token_slot;
  logic [1:0]                read_waiting;
  logic [1:0]                read_taken;
  logic [1:0]                writes_ahead;
  logic                      wb_token_take;

  addr_mapper u_addr_mapper (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .scan_en            (scan_en),
    .ports_open         (ports_open),
    .core_cfg           (core_cfg),
    .mc_request_valid   (mc_request_valid),
    .mc_request_ready   (mc_request_ready),
    .mc_request_frame   (mc_request_frame),
    .mc_request_plane   (mc_request_plane),
    .mc_request_mbx     (mc_request_mbx),
    .mc_request_mby     (mc_request_mby),
    .mc_request_pair    (mc_request_pair),
    .mc_request_cols    (mc_request_cols),
    .mc_request_pairs   (mc_request_pairs),
    .mc_request_error   (mc_request_error),
    .rw_request_valid   (rw_request_valid),
    .rw_request_ready   (rw_request_ready),
    .rw_request_frame   (rw_request_frame),
    .rw_request_plane   (rw_request_plane),
    .rw_request_mbx     (rw_request_mbx),
    .rw_request_mby     (rw_request_mby),
    .rw_request_pair    (rw_request_pair),
    .rw_request_cols    (rw_request_cols),
    .rw_request_pairs   (rw_request_pairs),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_row_base      (fill_row_base),
    .fill_row_stride    (fill_row_stride),
    .fill_mbx           (fill_mbx),
    .fill_mby           (fill_mby),
    .fill_pair          (fill_pair),
    .mc_burst_valid     (mc_burst_valid),
    .mc_burst_ready     (mc_burst_ready),
    .mc_burst_bank      (mc_burst_bank),
    .mc_burst_row       (mc_burst_row),
    .mc_burst_col       (mc_burst_col),
    .mc_burst_last      (mc_burst_last),
    .mc_burst_error     (mc_burst_error),
    .rw_burst_valid     (rw_burst_valid),
    .rw_burst_ready     (rw_burst_ready),
    .rw_burst_bank      (rw_burst_bank),
    .rw_burst_row       (rw_burst_row),
    .rw_burst_col       (rw_burst_col),
    .fill_burst_valid   (fill_burst_valid),
    .fill_burst_ready   (fill_burst_ready),
    .fill_burst_bank    (fill_burst_bank),
    .fill_burst_row     (fill_burst_row),
    .fill_burst_col     (fill_burst_col)
  );

  client_arb u_client_arb (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .cross_core_reset_n (cross_core_reset_n),
    .cross_core_block   (cross_core_block),
    .ports_open         (ports_open),
    .mc_burst_valid     (mc_burst_valid),
    .mc_burst_ready     (mc_burst_ready),
    .mc_burst_bank      (mc_burst_bank),
    .mc_burst_row       (mc_burst_row),
    .mc_burst_col       (mc_burst_col),
    .mc_burst_last      (mc_burst_last),
    .mc_burst_error     (mc_burst_error),
    .rw_burst_valid     (rw_burst_valid),
    .rw_burst_ready     (rw_burst_ready),
    .rw_burst_bank      (rw_burst_bank),
    .rw_burst_row       (rw_burst_row),
    .rw_burst_col       (rw_burst_col),
    .fill_burst_valid   (fill_burst_valid),
    .fill_burst_ready   (fill_burst_ready),
    .fill_burst_bank    (fill_burst_bank),
    .fill_burst_row     (fill_burst_row),
    .fill_burst_col     (fill_burst_col),
    .mc_slot_free       (mc_slot_free),
    .mc_slot            (mc_slot),
    .mc_allocate        (mc_allocate),
    .mc_allocate_error  (mc_allocate_error),
    .mc_allocate_last   (mc_allocate_last),
    .fill_slot_free     (fill_slot_free),
    .fill_slot          (fill_slot),
    .fill_allocate      (fill_allocate),
    .wb_token_valid     (wb_token_valid),
    .wb_token_skip      (wb_token_skip),
    .wb_token_slot      (wb_token_slot),
    .read_waiting       (read_waiting),
    .read_taken         (read_taken),
    .writes_ahead       (writes_ahead),
    .wb_token_take      (wb_token_take),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd                (cmd)
  );

  logic        fill_beat_valid;
  logic        fill_beat_ready;
  logic [63:0] fill_beat_data;
  logic        fill_lost;

  rrb_ctrl u_rrb_ctrl (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .scan_en            (scan_en),
    .cpl_valid          (cpl_valid),
    .cpl                (cpl),
    .mc_slot_free       (mc_slot_free),
    .mc_slot            (mc_slot),
    .mc_allocate        (mc_allocate),
    .mc_allocate_error  (mc_allocate_error),
    .mc_allocate_last   (mc_allocate_last),
    .fill_slot_free     (fill_slot_free),
    .fill_slot          (fill_slot),
    .fill_allocate      (fill_allocate),
    .rrb_read_clk       (rrb_read_clk),
    .rrb_read_enable    (rrb_read_enable),
    .rrb_read_address   (rrb_read_address),
    .rrb_read_data      (rrb_read_data),
    .mc_beat_valid      (mc_beat_valid),
    .mc_beat_data       (mc_beat_data),
    .mc_beat_last       (mc_beat_last),
    .mc_beat_error      (mc_beat_error),
    .mc_beat_taken      (mc_beat_taken),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_ready    (fill_beat_ready),
    .fill_beat_data     (fill_beat_data),
    .fill_lost          (fill_lost)
  );

  wb_ctrl u_wb_ctrl (
    .clk                 (core_clk_root),
    .core_reset_n        (core_reset_n),
    .cross_core_reset_n  (cross_core_reset_n),
    .cfg_reset_n         (cfg_reset_n),
    .scan_en             (scan_en),
    .cfg_phase           (cfg_phase),
    .rw_beat_valid       (rw_beat_valid),
    .rw_beat_data        (rw_beat_data),
    .rw_data_ready       (rw_data_ready),
    .rw_unstarted_bursts (rw_unstarted_bursts),
    .wb_space            (wb_space),
    .wb_write_enable     (wb_write_enable),
    .wb_write_address    (wb_write_address),
    .wb_write_data       (wb_write_data),
    .cpl_valid           (cpl_valid),
    .cpl                 (cpl),
    .wb_token_valid      (wb_token_valid),
    .wb_token_skip       (wb_token_skip),
    .wb_token_slot       (wb_token_slot),
    .read_waiting        (read_waiting),
    .read_taken          (read_taken),
    .writes_ahead        (writes_ahead),
    .wb_token_take       (wb_token_take),
    .drop_increment      (drop_increment)
  );

  // SEARCH WINDOW
  logic             read_valid;
  logic [7:0]       read_x;
  logic [5:0]       read_y;
  logic             window_start;
  logic             window_advance;
  logic [1:0]       start_frame;
  logic [6:0]       start_mbx;
  logic [5:0]       start_mby;
  logic             window_complete;
  logic [3:0]       window_base;
  logic             fill_stall;
  logic             fill_write_valid;
  logic [1:0]       fill_write_sram;
  logic [7:0]       fill_write_address;
  logic [63:0]      fill_write_data;
  logic [3:0]       fill_queue_full;
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][7:0]  sram_address;
  logic [3:0][63:0] sram_write_data;
  logic [3:0][63:0] sram_read_data;
  logic             sram_read_valid;
  logic [1:0]       sram_read_first;
  logic [2:0]       sram_read_shift;
  logic             aligned_valid;
  logic [127:0]     aligned_data;

  me_port u_me_port (
    .clk             (core_clk_root),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .me_req_valid    (me_req_valid),
    .me_req_ready    (me_req_ready),
    .me_req_op       (me_req_op),
    .me_req_frame    (me_req_frame),
    .me_req_mbx      (me_req_mbx),
    .me_req_mby      (me_req_mby),
    .me_req_x        (me_req_x),
    .me_req_y        (me_req_y),
    .me_rsp_valid    (me_rsp_valid),
    .me_rsp_ready    (me_rsp_ready),
    .me_rsp_data     (me_rsp_data),
    .read_valid      (read_valid),
    .read_x          (read_x),
    .read_y          (read_y),
    .window_start    (window_start),
    .window_advance  (window_advance),
    .start_frame     (start_frame),
    .start_mbx       (start_mbx),
    .start_mby       (start_mby),
    .window_complete (window_complete),
    .fill_stall      (fill_stall),
    .aligned_valid   (aligned_valid),
    .aligned_data    (aligned_data)
  );

  sw_fill u_sw_fill (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .core_cfg           (core_cfg),
    .window_start       (window_start),
    .window_advance     (window_advance),
    .start_frame        (start_frame),
    .start_mbx          (start_mbx),
    .start_mby          (start_mby),
    .window_complete    (window_complete),
    .window_base        (window_base),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_row_base      (fill_row_base),
    .fill_row_stride    (fill_row_stride),
    .fill_mbx           (fill_mbx),
    .fill_mby           (fill_mby),
    .fill_pair          (fill_pair),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_ready    (fill_beat_ready),
    .fill_beat_data     (fill_beat_data),
    .fill_lost          (fill_lost),
    .fill_write_valid   (fill_write_valid),
    .fill_write_sram    (fill_write_sram),
    .fill_write_address (fill_write_address),
    .fill_write_data    (fill_write_data),
    .fill_queue_full    (fill_queue_full)
  );

  sw_store u_sw_store (
    .clk                (core_clk_root),
    .core_reset_n       (core_reset_n),
    .read_valid         (read_valid),
    .read_x             (read_x),
    .read_y             (read_y),
    .window_base        (window_base),
    .fill_write_valid   (fill_write_valid),
    .fill_write_sram    (fill_write_sram),
    .fill_write_address (fill_write_address),
    .fill_write_data    (fill_write_data),
    .fill_queue_full    (fill_queue_full),
    .fill_stall         (fill_stall),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_read_valid    (sram_read_valid),
    .sram_read_first    (sram_read_first),
    .sram_read_shift    (sram_read_shift)
  );

  sram_1p_256x64 u_sw0 (
    .clk        (core_clk_root),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0]),
    .test_mode  (test_mode)
  );

  sram_1p_256x64 u_sw1 (
    .clk        (core_clk_root),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1]),
    .test_mode  (test_mode)
  );

  sram_1p_256x64 u_sw2 (
    .clk        (core_clk_root),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2]),
    .test_mode  (test_mode)
  );

  sram_1p_256x64 u_sw3 (
    .clk        (core_clk_root),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3]),
    .test_mode  (test_mode)
  );

  sw_aligner u_sw_aligner (
    .clk             (core_clk_root),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .sram_read_data  (sram_read_data),
    .sram_read_valid (sram_read_valid),
    .sram_read_first (sram_read_first),
    .sram_read_shift (sram_read_shift),
    .aligned_valid   (aligned_valid),
    .aligned_data    (aligned_data)
  );

endmodule
