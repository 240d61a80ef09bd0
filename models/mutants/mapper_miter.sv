// Address mapper against its copy with the plane register of the RW walker left without reset.
module mapper_miter
  import mif_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      cross_core_reset_n,
  input  logic                      ports_open,
  input  core_cfg_t                 core_cfg,
  input  logic                      mc_request_valid,
  input  logic [1:0]                mc_request_frame,
  input  logic                      mc_request_plane,
  input  logic [6:0]                mc_request_mbx,
  input  logic [5:0]                mc_request_mby,
  input  logic [2:0]                mc_request_pair,
  input  logic [1:0]                mc_request_cols,
  input  logic [4:0]                mc_request_pairs,
  input  logic                      mc_request_error,
  input  logic                      rw_request_valid,
  input  logic [1:0]                rw_request_frame,
  input  logic                      rw_request_plane,
  input  logic [6:0]                rw_request_mbx,
  input  logic [5:0]                rw_request_mby,
  input  logic [2:0]                rw_request_pair,
  input  logic [1:0]                rw_request_cols,
  input  logic [4:0]                rw_request_pairs,
  input  logic                      fill_valid,
  input  logic [ROW_BITS-1:0]       fill_row_base,
  input  logic [3:0]                fill_row_stride,
  input  logic [6:0]                fill_mbx,
  input  logic [5:0]                fill_mby,
  input  logic [2:0]                fill_pair,
  input  logic                      mc_burst_ready,
  input  logic                      rw_burst_ready,
  input  logic                      fill_burst_ready
);

  typedef struct packed {
    logic                      mc_request_ready;
    logic                      rw_request_ready;
    logic                      fill_ready;
    logic                      mc_burst_valid;
    logic [1:0]                mc_burst_bank;
    logic [ROW_BITS-1:0]       mc_burst_row;
    logic [BURST_COL_BITS-1:0] mc_burst_col;
    logic                      mc_burst_last;
    logic                      mc_burst_error;
    logic                      rw_burst_valid;
    logic [1:0]                rw_burst_bank;
    logic [ROW_BITS-1:0]       rw_burst_row;
    logic [BURST_COL_BITS-1:0] rw_burst_col;
    logic                      fill_burst_valid;
    logic [1:0]                fill_burst_bank;
    logic [ROW_BITS-1:0]       fill_burst_row;
    logic [BURST_COL_BITS-1:0] fill_burst_col;
  } mapper_out_t;

  mapper_out_t original;
  mapper_out_t mutant;

  addr_mapper u_original (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .ports_open         (ports_open),
    .core_cfg           (core_cfg),
    .mc_request_valid   (mc_request_valid),
    .mc_request_ready   (original.mc_request_ready),
    .mc_request_frame   (mc_request_frame),
    .mc_request_plane   (mc_request_plane),
    .mc_request_mbx     (mc_request_mbx),
    .mc_request_mby     (mc_request_mby),
    .mc_request_pair    (mc_request_pair),
    .mc_request_cols    (mc_request_cols),
    .mc_request_pairs   (mc_request_pairs),
    .mc_request_error   (mc_request_error),
    .rw_request_valid   (rw_request_valid),
    .rw_request_ready   (original.rw_request_ready),
    .rw_request_frame   (rw_request_frame),
    .rw_request_plane   (rw_request_plane),
    .rw_request_mbx     (rw_request_mbx),
    .rw_request_mby     (rw_request_mby),
    .rw_request_pair    (rw_request_pair),
    .rw_request_cols    (rw_request_cols),
    .rw_request_pairs   (rw_request_pairs),
    .fill_valid         (fill_valid),
    .fill_ready         (original.fill_ready),
    .fill_row_base      (fill_row_base),
    .fill_row_stride    (fill_row_stride),
    .fill_mbx           (fill_mbx),
    .fill_mby           (fill_mby),
    .fill_pair          (fill_pair),
    .mc_burst_valid     (original.mc_burst_valid),
    .mc_burst_ready     (mc_burst_ready),
    .mc_burst_bank      (original.mc_burst_bank),
    .mc_burst_row       (original.mc_burst_row),
    .mc_burst_col       (original.mc_burst_col),
    .mc_burst_last      (original.mc_burst_last),
    .mc_burst_error     (original.mc_burst_error),
    .rw_burst_valid     (original.rw_burst_valid),
    .rw_burst_ready     (rw_burst_ready),
    .rw_burst_bank      (original.rw_burst_bank),
    .rw_burst_row       (original.rw_burst_row),
    .rw_burst_col       (original.rw_burst_col),
    .fill_burst_valid   (original.fill_burst_valid),
    .fill_burst_ready   (fill_burst_ready),
    .fill_burst_bank    (original.fill_burst_bank),
    .fill_burst_row     (original.fill_burst_row),
    .fill_burst_col     (original.fill_burst_col)
  );

  addr_mapper_mutant u_mutant (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .cross_core_reset_n (cross_core_reset_n),
    .ports_open         (ports_open),
    .core_cfg           (core_cfg),
    .mc_request_valid   (mc_request_valid),
    .mc_request_ready   (mutant.mc_request_ready),
    .mc_request_frame   (mc_request_frame),
    .mc_request_plane   (mc_request_plane),
    .mc_request_mbx     (mc_request_mbx),
    .mc_request_mby     (mc_request_mby),
    .mc_request_pair    (mc_request_pair),
    .mc_request_cols    (mc_request_cols),
    .mc_request_pairs   (mc_request_pairs),
    .mc_request_error   (mc_request_error),
    .rw_request_valid   (rw_request_valid),
    .rw_request_ready   (mutant.rw_request_ready),
    .rw_request_frame   (rw_request_frame),
    .rw_request_plane   (rw_request_plane),
    .rw_request_mbx     (rw_request_mbx),
    .rw_request_mby     (rw_request_mby),
    .rw_request_pair    (rw_request_pair),
    .rw_request_cols    (rw_request_cols),
    .rw_request_pairs   (rw_request_pairs),
    .fill_valid         (fill_valid),
    .fill_ready         (mutant.fill_ready),
    .fill_row_base      (fill_row_base),
    .fill_row_stride    (fill_row_stride),
    .fill_mbx           (fill_mbx),
    .fill_mby           (fill_mby),
    .fill_pair          (fill_pair),
    .mc_burst_valid     (mutant.mc_burst_valid),
    .mc_burst_ready     (mc_burst_ready),
    .mc_burst_bank      (mutant.mc_burst_bank),
    .mc_burst_row       (mutant.mc_burst_row),
    .mc_burst_col       (mutant.mc_burst_col),
    .mc_burst_last      (mutant.mc_burst_last),
    .mc_burst_error     (mutant.mc_burst_error),
    .rw_burst_valid     (mutant.rw_burst_valid),
    .rw_burst_ready     (rw_burst_ready),
    .rw_burst_bank      (mutant.rw_burst_bank),
    .rw_burst_row       (mutant.rw_burst_row),
    .rw_burst_col       (mutant.rw_burst_col),
    .fill_burst_valid   (mutant.fill_burst_valid),
    .fill_burst_ready   (fill_burst_ready),
    .fill_burst_bank    (mutant.fill_burst_bank),
    .fill_burst_row     (mutant.fill_burst_row),
    .fill_burst_col     (mutant.fill_burst_col)
  );

  // START IN RESET
  // Both resets are low in the first cycle, which leaves only the unreset register free.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!core_reset_n && !cross_core_reset_n);
    end
  end

  // PORTS
  always_comb begin
    assert (original == mutant);
  end

endmodule
