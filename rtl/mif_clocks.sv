// Clock tree roots, the divided cfg_clk and its phase.
module mif_clocks (
  input  logic core_clk,
  input  logic mem_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  output logic core_clk_root,
  output logic mem_clk_root,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic cfg_clk_phase
);

  // TREE ROOTS
  clock_mux u_core_mux (
    .clk         (core_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk_root)
  );

  clock_mux u_mem_mux (
    .clk         (mem_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (mem_clk_root)
  );

  // CFG_CLK ENABLE
  // The enable has no asynchronous reset. It is cleared through its D input from a synchronized
  // copy of core_rst_n, so cfg_clk stops only between whole pulses and cfg_clk_phase stays in step
  // with it. The synchronizer has no reset of its own for the same reason.
  logic core_running;
  logic cfg_enable;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_run_sync (
    .clk     (core_clk_root),
    .reset_n (1'b1),
    .d       (core_rst_n),
    .q       (core_running)
  );

  always_ff @(posedge core_clk_root) begin
    cfg_enable <= core_running & ~cfg_enable;
  end

  clock_gate u_cfg_gate (
    .clk         (core_clk_root),
    .enable      (cfg_enable),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  // PHASE
  // A copy of the enable for the port and the core units, so the gate's enable net stays short.
  always_ff @(posedge core_clk_root) begin
    cfg_clk_phase <= core_running & ~cfg_enable;
  end

  assign cfg_phase = cfg_clk_phase;

endmodule
