// Two reset domains on one clock, where the cfg flag loads a core counter bit.
module rdc_bad (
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
  logic count;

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

  rdc_core u_core (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .count        (count)
  );

  rdc_cfg u_cfg (
    .clk         (clk),
    .cfg_reset_n (cfg_reset_n),
    .scan_en     (scan_en),
    .count       (count),
    .data_in     (data_in),
    .data_out    (data_out)
  );

endmodule

module rdc_core (
  input  logic clk,
  input  logic core_reset_n,
  output logic count
);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count <= 1'b0;
    end else begin
      count <= ~count;
    end
  end

endmodule

module rdc_cfg (
  input  logic clk,
  input  logic cfg_reset_n,
  input  logic scan_en,
  input  logic count,
  input  logic data_in,
  output logic data_out
);

  logic flag;
  logic count_cfg;
  logic status;
  logic gated_clk;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_count_sync (
    .clk     (clk),
    .reset_n (cfg_reset_n),
    .d       (count),
    .q       (count_cfg)
  );

  // PLANTED CROSSING
  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      flag <= 1'b0;
    end else begin
      flag <= count & data_in;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (flag),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      status <= 1'b0;
    end else begin
      status <= count_cfg;
    end
  end

  assign data_out = status;

endmodule
