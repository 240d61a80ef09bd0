// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_rst_n;
  logic mem_rst_n;
  logic cfg_rst_n;

  wire [7:0] scan_out;
  wire cfg_clk_phase;
  wire me_req_ready;
  wire me_rsp_valid;
  wire [127:0] me_rsp_data;
  wire mc_req_ready;
  wire mc_rsp_valid;
  wire [63:0] mc_rsp_data;
  wire mc_rsp_last;
  wire mc_rsp_error;
  wire rw_req_ready;
  wire rw_data_ready;
  wire sdram_cke;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_addr;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq_o;
  wire sdram_dq_oe;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  always #4.3475 core_clk = ~core_clk;
  always #5.0 mem_clk = ~mem_clk;

  // Every input but the clocks and resets is left unknown, so that only the
  // reset can make the control outputs known.
  adrastea_mif dut (
    .core_clk(core_clk), .mem_clk(mem_clk), .scan_clk(1'b0),
    .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n), .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'bx), .scan_out(scan_out),
    .cfg_clk_phase(cfg_clk_phase),
    .me_req_valid(1'b0), .me_req_ready(me_req_ready), .me_req_op(2'bx), .me_req_frame(2'bx),
    .me_req_mbx(7'bx), .me_req_mby(6'bx), .me_req_x(8'bx), .me_req_y(6'bx),
    .me_rsp_valid(me_rsp_valid), .me_rsp_ready(1'bx), .me_rsp_data(me_rsp_data),
    .mc_req_valid(1'b0), .mc_req_ready(mc_req_ready), .mc_req_frame(2'bx), .mc_req_plane(1'bx),
    .mc_req_mbx(7'bx), .mc_req_mby(6'bx), .mc_req_pair(3'bx), .mc_req_cols(2'bx), .mc_req_pairs(5'bx),
    .mc_rsp_valid(mc_rsp_valid), .mc_rsp_ready(1'bx), .mc_rsp_data(mc_rsp_data),
    .mc_rsp_last(mc_rsp_last), .mc_rsp_error(mc_rsp_error),
    .rw_req_valid(1'b0), .rw_req_ready(rw_req_ready), .rw_req_frame(2'bx), .rw_req_plane(1'bx),
    .rw_req_mbx(7'bx), .rw_req_mby(6'bx), .rw_req_pair(3'bx), .rw_req_cols(2'bx), .rw_req_pairs(5'bx),
    .rw_data_valid(1'b0), .rw_data_ready(rw_data_ready), .rw_data(64'bx),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
    .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_i(32'bx),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(12'bx),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'bx), .axi_wstrb(4'bx),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(12'bx),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp)
  );

  // CONTROL OUTPUTS
  wire [19:0] control = {cfg_clk_phase, me_req_ready, me_rsp_valid, mc_req_ready, mc_rsp_valid,
                         mc_rsp_last, rw_req_ready, rw_data_ready, sdram_cke, sdram_cs_n,
                         sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe, axi_awready,
                         axi_wready, axi_bvalid, axi_arready, axi_rvalid, mc_rsp_error};
  wire [3:0] masks = sdram_dqm;
  string names [20] = '{"cfg_clk_phase", "me_req_ready", "me_rsp_valid", "mc_req_ready", "mc_rsp_valid",
                        "mc_rsp_last", "rw_req_ready", "rw_data_ready", "sdram_cke", "sdram_cs_n",
                        "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_dq_oe", "axi_awready",
                        "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "mc_rsp_error"};

  int checked = 0;
  int unknown = 0;
  logic [19:0] control_seen_unknown = '0;
  logic masks_seen_unknown = 1'b0;

  initial begin
    // The resets fall after time 0 so that the asynchronous clears see an
    // edge. The longest reset of the specification is 16 mem_clk cycles.
    #1;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #199;
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) begin
      @(negedge core_clk);
      checked++;
      if ($isunknown(control) || $isunknown(masks)) begin
        unknown++;
        if (unknown <= 5) $display("unknown control output at %0t: %b %b", $time, control, masks);
        for (int bit_index = 0; bit_index < 20; bit_index++)
          if ($isunknown(control[bit_index])) control_seen_unknown[bit_index] = 1'b1;
        if ($isunknown(masks)) masks_seen_unknown = 1'b1;
      end
    end
    foreach (names[i])
      if (control_seen_unknown[19 - i]) $display("unknown %s", names[i]);
    if (masks_seen_unknown) $display("unknown sdram_dqm");
    if (unknown == 0 && checked == 400) $display("RESET X CHECK PASS: %0d cycles, 24 control bits known", checked);
    else $display("RESET X CHECK FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule
