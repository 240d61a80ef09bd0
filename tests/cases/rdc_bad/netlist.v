module rdc_bad(clk, core_rst_n, cfg_rst_n, test_mode, scan_en, data_in, data_out);
  input clk;
  input core_rst_n;
  input cfg_rst_n;
  input test_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire one;
  wire core_reset_n;
  wire cfg_reset_n;
  wire \u_core_sync.stage[0] ;
  wire \u_core_sync.stage[1] ;
  wire \u_cfg_sync.stage[0] ;
  wire \u_cfg_sync.stage[1] ;
  wire \u_core.count ;
  wire count_next;
  wire flag_next;
  wire \u_cfg.flag ;
  wire \u_cfg.u_count_sync.stage[0] ;
  wire \u_cfg.u_count_sync.stage[1] ;
  wire \u_cfg.gated_clk ;
  wire \u_cfg.status ;
  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_core_sync.stage[0]$_DFF_PN0_  (
    .Q(\u_core_sync.stage[0] ),
    .CLK(clk),
    .D(one),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core_sync.stage[1]$_DFF_PN0_  (
    .Q(\u_core_sync.stage[1] ),
    .CLK(clk),
    .D(\u_core_sync.stage[0] ),
    .RESET_B(core_rst_n)
  );
  sg13g2_or2_1 core_release (
    .X(core_reset_n),
    .A(\u_core_sync.stage[1] ),
    .B(test_mode)
  );
  sg13g2_dfrbpq_1 \u_cfg_sync.stage[0]$_DFF_PN0_  (
    .Q(\u_cfg_sync.stage[0] ),
    .CLK(clk),
    .D(one),
    .RESET_B(cfg_rst_n)
  );
  sg13g2_dfrbpq_1 \u_cfg_sync.stage[1]$_DFF_PN0_  (
    .Q(\u_cfg_sync.stage[1] ),
    .CLK(clk),
    .D(\u_cfg_sync.stage[0] ),
    .RESET_B(cfg_rst_n)
  );
  sg13g2_or2_1 cfg_release (
    .X(cfg_reset_n),
    .A(\u_cfg_sync.stage[1] ),
    .B(test_mode)
  );
  sg13g2_dfrbpq_1 \u_core.count$_DFF_PN0_  (
    .Q(\u_core.count ),
    .CLK(clk),
    .D(count_next),
    .RESET_B(core_reset_n)
  );
  sg13g2_inv_1 count_toggle (
    .Y(count_next),
    .A(\u_core.count )
  );
  sg13g2_and2_1 flag_load (
    .X(flag_next),
    .A(\u_core.count ),
    .B(data_in)
  );
  sg13g2_dfrbpq_1 \u_cfg.flag$_DFF_PN0_  (
    .Q(\u_cfg.flag ),
    .CLK(clk),
    .D(flag_next),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_dfrbpq_1 \u_cfg.u_count_sync.stage[0]$_DFF_PN0_  (
    .Q(\u_cfg.u_count_sync.stage[0] ),
    .CLK(clk),
    .D(\u_core.count ),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_dfrbpq_1 \u_cfg.u_count_sync.stage[1]$_DFF_PN0_  (
    .Q(\u_cfg.u_count_sync.stage[1] ),
    .CLK(clk),
    .D(\u_cfg.u_count_sync.stage[0] ),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_slgcp_1 \u_cfg.u_gate.u_cell  (
    .GCLK(\u_cfg.gated_clk ),
    .CLK(clk),
    .GATE(\u_cfg.flag ),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_cfg.status$_DFF_PN0_  (
    .Q(\u_cfg.status ),
    .CLK(\u_cfg.gated_clk ),
    .D(\u_cfg.u_count_sync.stage[1] ),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_buf_1 out_buf (
    .X(data_out),
    .A(\u_cfg.status )
  );
endmodule
