// Core, cfg and hold resets on one clock, with a gate, a latch and a memory that cross them.
module rdc_good (
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic data_in,
  output logic data_out
);

  logic core_reset_n;
  logic cfg_reset_n;
  logic hold_n;
  logic hold_reset_n;
  logic count;
  logic value;

  reset_sync u_core_sync (
    .clk         (clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_cfg_sync (
    .clk         (clk),
    .reset_n     (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  // HOLD RESET
  // level has no reset of its own, so the hold reset traces back to it.
  logic level;

  always_ff @(posedge clk) begin
    level <= data_in;
  end

  assign hold_n = ~level;

  reset_sync u_hold_sync (
    .clk         (clk),
    .reset_n     (hold_n),
    .test_mode   (test_mode),
    .reset_n_out (hold_reset_n)
  );

  // CORE AND CFG UNITS
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count <= 1'b0;
    end else begin
      count <= ~count;
    end
  end

  rdc_good_cfg u_cfg (
    .clk         (clk),
    .cfg_reset_n (cfg_reset_n),
    .count       (count),
    .data_in     (data_in),
    .value       (value)
  );

  logic copy;

  always_ff @(posedge clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      copy <= 1'b0;
    end else begin
      copy <= value;
    end
  end

  // MIXED GATE
  // One gate clocks a core flop and a cfg flop, so neither reset clears all it clocks.
  logic mixed_clk;
  logic core_copy;
  logic cfg_copy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (count),
    .test_enable (test_mode),
    .gated_clk   (mixed_clk)
  );

  always_ff @(posedge mixed_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_copy <= 1'b0;
    end else begin
      core_copy <= count;
    end
  end

  always_ff @(posedge mixed_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      cfg_copy <= 1'b0;
    end else begin
      cfg_copy <= value;
    end
  end

endmodule

module rdc_good_cfg (
  input  logic clk,
  input  logic cfg_reset_n,
  input  logic count,
  input  logic data_in,
  output logic value
);

  logic count_cfg;

  for (genvar bit_index = 0; bit_index < 1; bit_index++) begin : g_sync
    sync_2ff #(.WIDTH(1), .STAGES(2)) u_count_sync (
      .clk     (clk),
      .reset_n (cfg_reset_n),
      .d       (count),
      .q       (count_cfg)
    );
  end

  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      value <= 1'b0;
    end else begin
      value <= data_in ^ count_cfg;
    end
  end

endmodule
