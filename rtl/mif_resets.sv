// Domain resets, the crossing reset on both sides of core_clk to mem_clk, and the hold reset.
module mif_resets (
  input  logic core_clk_root,
  input  logic mem_clk_root,
  input  logic cfg_clk,
  input  logic cfg_phase,
  input  logic core_rst_n,
  input  logic mem_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic apply_copy_due,
  output logic core_reset_n,
  output logic mem_reset_n,
  output logic cfg_reset_n,
  output logic register_reset_n,
  output logic hold_reset_n,
  output logic hold_mem_reset_n,
  output logic cross_core_reset_n,
  output logic cross_mem_reset_n,
  output logic cross_core_block,
  output logic cross_mem_block,
  output logic ports_open
);

  // DOMAIN RESETS
  reset_sync u_core_sync (
    .clk         (core_clk_root),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_mem_sync (
    .clk         (mem_clk_root),
    .reset_n     (mem_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (mem_reset_n)
  );

  // CFG RESETS
  // The cfg reset is taken on core_clk, which runs through it where cfg_clk may stop, and it asserts
  // and releases only at clock edges. An AXI register then never clears inside the setup window of
  // the apply's copy, nor drop_increment inside that of DROPPED. While an apply's copy is due, the
  // configuration registers keep their values until it is taken, and the AXI channels stay in reset
  // until the registers have been cleared.
  logic cfg_running;
  logic clear_owed;
  logic clear_request;
  logic channels_q;
  logic registers_q;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_cfg_level_sync (
    .clk     (core_clk_root),
    .reset_n (1'b1),
    .d       (cfg_rst_n),
    .q       (cfg_running)
  );

  assign clear_request = ~cfg_running | clear_owed;

  // Both resets are released only at a cfg_clk edge, so the registers see a clock edge while in
  // reset, also in a simulation whose reset is held from power-up without a falling edge.
  always_ff @(posedge core_clk_root) begin
    clear_owed  <= clear_request & apply_copy_due;
    channels_q  <= ~clear_request & (channels_q | cfg_phase);
    registers_q <= ~(clear_request & ~apply_copy_due) & (registers_q | cfg_phase);
  end

  assign cfg_reset_n      = channels_q | test_mode;
  assign register_reset_n = registers_q | test_mode;

  // HOLD RESETS
  // The holding set is cleared only while all three resets are low. The three raw levels are
  // sampled on mem_clk, which runs through every reset, by one synchronizer with no reset of its
  // own, and a single flop decides the hold reset for both domains. Its output is a clean pulse of
  // whole mem_clk cycles: an overlap of at least two mem_clk cycles always gives one, and a shorter
  // overlap gives either a whole pulse, seen by both domains, or none. The mem half of the apply
  // handshake takes the pulse directly; the cfg half takes it through a reset synchronizer, since
  // cfg_clk stops during a core reset. test_mode holds both inactive, so scan shift never resets.
  logic [2:0] resets_low_mem;
  logic       hold_q;
  logic       hold_n;

  sync_2ff #(.WIDTH(3), .STAGES(2)) u_hold_level_sync (
    .clk     (mem_clk_root),
    .reset_n (1'b1),
    .d       ({~core_rst_n, ~mem_rst_n, ~cfg_rst_n}),
    .q       (resets_low_mem)
  );

  always_ff @(posedge mem_clk_root) begin
    hold_q <= &resets_low_mem;
  end

  assign hold_n = ~hold_q | test_mode;
  assign hold_mem_reset_n = hold_n;

  reset_sync u_hold_sync (
    .clk         (cfg_clk),
    .reset_n     (hold_n),
    .test_mode   (test_mode),
    .reset_n_out (hold_reset_n)
  );

  // CROSSING RESET, CORE SIDE
  // A core reset clears the crossing at once. A mem reset arrives through the synchronizer, whose
  // output blocks the core side for one cycle before the crossing reset asserts on the next edge.
  logic mem_running_core;
  logic cross_core_q;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_mem_to_core (
    .clk     (core_clk_root),
    .reset_n (core_reset_n),
    .d       (mem_rst_n),
    .q       (mem_running_core)
  );

  always_ff @(posedge core_clk_root or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cross_core_q <= 1'b0;
    end else begin
      cross_core_q <= mem_running_core;
    end
  end

  assign cross_core_reset_n = cross_core_q | test_mode;
  assign cross_core_block = ~mem_running_core | ~cross_core_q;

  // CROSSING RESET, MEM SIDE
  logic core_running_mem;
  logic cross_mem_q;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_core_to_mem (
    .clk     (mem_clk_root),
    .reset_n (mem_reset_n),
    .d       (core_rst_n),
    .q       (core_running_mem)
  );

  always_ff @(posedge mem_clk_root or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      cross_mem_q <= 1'b0;
    end else begin
      cross_mem_q <= core_running_mem;
    end
  end

  assign cross_mem_reset_n = cross_mem_q | test_mode;
  assign cross_mem_block = ~core_running_mem | ~cross_mem_q;

  // PORTS OPEN
  // The client ports open once the mem side's release of the crossing has reached the core side.
  logic mem_released_core;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_release_to_core (
    .clk     (core_clk_root),
    .reset_n (cross_core_reset_n),
    .d       (cross_mem_q),
    .q       (mem_released_core)
  );

  always_ff @(posedge core_clk_root or negedge cross_core_reset_n) begin
    if (!cross_core_reset_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= mem_released_core & ~cross_core_block;
    end
  end

endmodule
