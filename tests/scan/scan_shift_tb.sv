// Shifts a stimulus file through the eight scan chains and records scan_out every cycle.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;  // scan_clk at 40 ns
  localparam real SETTLE = 100.0;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  // Only the clock, the test controls and the chains are driven. Every other
  // input is left unknown, so that no shift path can depend on it. The reset
  // ports are held inactive, because they still reset the synchronizer flops
  // in shift.
  adrastea_mif dut (
    .core_clk(1'b0), .mem_clk(1'b0), .scan_clk(scan_clk),
    .core_rst_n(1'b1), .mem_rst_n(1'b1), .cfg_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cfg_clk_phase(),
    .me_req_valid(1'bx), .me_req_ready(), .me_req_op(2'bx), .me_req_frame(2'bx),
    .me_req_mbx(7'bx), .me_req_mby(6'bx), .me_req_x(8'bx), .me_req_y(6'bx),
    .me_rsp_valid(), .me_rsp_ready(1'bx), .me_rsp_data(),
    .mc_req_valid(1'bx), .mc_req_ready(), .mc_req_frame(2'bx), .mc_req_plane(1'bx),
    .mc_req_mbx(7'bx), .mc_req_mby(6'bx), .mc_req_pair(3'bx), .mc_req_cols(2'bx), .mc_req_pairs(5'bx),
    .mc_rsp_valid(), .mc_rsp_ready(1'bx), .mc_rsp_data(), .mc_rsp_last(), .mc_rsp_error(),
    .rw_req_valid(1'bx), .rw_req_ready(), .rw_req_frame(2'bx), .rw_req_plane(1'bx),
    .rw_req_mbx(7'bx), .rw_req_mby(6'bx), .rw_req_pair(3'bx), .rw_req_cols(2'bx), .rw_req_pairs(5'bx),
    .rw_data_valid(1'bx), .rw_data_ready(), .rw_data(64'bx),
    .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(), .sdram_ba(),
    .sdram_addr(), .sdram_dqm(), .sdram_dq_o(), .sdram_dq_oe(), .sdram_dq_i(32'bx),
    .axi_awvalid(1'bx), .axi_awready(), .axi_awaddr(12'bx),
    .axi_wvalid(1'bx), .axi_wready(), .axi_wdata(32'bx), .axi_wstrb(4'bx),
    .axi_bvalid(), .axi_bready(1'bx), .axi_bresp(),
    .axi_arvalid(1'bx), .axi_arready(), .axi_araddr(12'bx),
    .axi_rvalid(), .axi_rready(1'bx), .axi_rdata(), .axi_rresp()
  );

  string stimulus_file;
  string response_file;
  int stimulus;
  int response;
  int cycles = 0;
  logic [7:0] bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan shift: +stimulus=FILE and +response=FILE are required");
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0)
      $fatal(1, "scan shift: cannot open %s or %s", stimulus_file, response_file);

    // SHIFT
    // scan_out is sampled in the low phase, half a period after the edge that
    // moved the chain, and scan_in changes at the same time.
    #(SETTLE);
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = bits;
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      cycles++;
    end
    $fdisplay(response, "%b", scan_out);
    $fclose(stimulus);
    $fclose(response);
    $display("SCAN SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
