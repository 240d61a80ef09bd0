module rdc_good(clk, core_rst_n, cfg_rst_n, test_mode, scan_en, data_in, data_out);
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
  wire hold_n;
  wire hold_reset_n;
  wire [1:0] core_stage;
  wire [1:0] cfg_stage;
  wire [1:0] hold_stage;
  wire count;
  wire count_next;
  wire level;
  wire value;
  wire copy;
  wire shadow;
  wire latched;
  wire mixed_clk;
  wire mixed_buffered;
  wire core_copy;
  wire cfg_copy;
  wire [1:0] address;
  wire \u_cfg.g_sync[0].u_count_sync.stage[0] ;
  wire \u_cfg.g_sync[0].u_count_sync.stage[1] ;
  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_dfrbpq_1 \u_core_sync.stage[0]$_DFF_PN0_  (
    .Q(core_stage[0]),
    .CLK(clk),
    .D(one),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \u_core_sync.stage[1]$_DFF_PN0_  (
    .Q(core_stage[1]),
    .CLK(clk),
    .D(core_stage[0]),
    .RESET_B(core_rst_n)
  );
  sg13g2_or2_1 core_release (
    .X(core_reset_n),
    .A(core_stage[1]),
    .B(test_mode)
  );
  sg13g2_dfrbpq_1 \u_cfg_sync.stage[0]$_DFF_PN0_  (
    .Q(cfg_stage[0]),
    .CLK(clk),
    .D(one),
    .RESET_B(cfg_rst_n)
  );
  sg13g2_dfrbpq_1 \u_cfg_sync.stage[1]$_DFF_PN0_  (
    .Q(cfg_stage[1]),
    .CLK(clk),
    .D(cfg_stage[0]),
    .RESET_B(cfg_rst_n)
  );
  sg13g2_or2_1 cfg_release (
    .X(cfg_reset_n),
    .A(cfg_stage[1]),
    .B(test_mode)
  );
  sg13g2_dfrbpq_1 \level$_DFF_P_  (
    .Q(level),
    .CLK(clk),
    .D(data_in),
    .RESET_B(one)
  );
  sg13g2_inv_1 hold_invert (
    .Y(hold_n),
    .A(level)
  );
  sg13g2_dfrbpq_1 \u_hold_sync.stage[0]$_DFF_PN0_  (
    .Q(hold_stage[0]),
    .CLK(clk),
    .D(one),
    .RESET_B(hold_n)
  );
  sg13g2_dfrbpq_1 \u_hold_sync.stage[1]$_DFF_PN0_  (
    .Q(hold_stage[1]),
    .CLK(clk),
    .D(hold_stage[0]),
    .RESET_B(hold_n)
  );
  sg13g2_or2_1 hold_release (
    .X(hold_reset_n),
    .A(hold_stage[1]),
    .B(test_mode)
  );
  sg13g2_dfrbpq_1 \count$_DFF_PN0_  (
    .Q(count),
    .CLK(clk),
    .D(count_next),
    .RESET_B(core_reset_n)
  );
  sg13g2_inv_1 count_toggle (
    .Y(count_next),
    .A(count)
  );
  sg13g2_dfrbpq_1 \u_cfg.g_sync[0].u_count_sync.stage[0]$_DFF_PN0_  (
    .Q(\u_cfg.g_sync[0].u_count_sync.stage[0] ),
    .CLK(clk),
    .D(count),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_dfrbpq_1 \u_cfg.g_sync[0].u_count_sync.stage[1]$_DFF_PN0_  (
    .Q(\u_cfg.g_sync[0].u_count_sync.stage[1] ),
    .CLK(clk),
    .D(\u_cfg.g_sync[0].u_count_sync.stage[0] ),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_sdfrbpq_1 \u_cfg.value$_DFF_PN0_  (
    .Q(value),
    .CLK(clk),
    .D(\u_cfg.g_sync[0].u_count_sync.stage[1] ),
    .SCD(count),
    .SCE(scan_en),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_dfrbpq_1 \copy$_DFF_PN0_  (
    .Q(copy),
    .CLK(clk),
    .D(value),
    .RESET_B(hold_reset_n)
  );
  sg13g2_dlhrq_1 \u_cfg.latched$_DLATCH_PN0_  (
    .Q(latched),
    .D(value),
    .GATE(count),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_slgcp_1 \u_gate.u_cell  (
    .GCLK(mixed_clk),
    .CLK(clk),
    .GATE(count),
    .SCE(test_mode)
  );
  sg13g2_buf_1 mixed_tree (
    .X(mixed_buffered),
    .A(mixed_clk)
  );
  sg13g2_dfrbpq_1 \core_copy$_DFF_PN0_  (
    .Q(core_copy),
    .CLK(mixed_buffered),
    .D(count),
    .RESET_B(core_reset_n)
  );
  sg13g2_dfrbpq_1 \cfg_copy$_DFF_PN0_  (
    .Q(cfg_copy),
    .CLK(mixed_buffered),
    .D(value),
    .RESET_B(cfg_reset_n)
  );
  sg13g2_and2_1 address_high (
    .X(address[1]),
    .A(count),
    .B(data_in)
  );
  ram_1 \u_ram.u_macro  (
    .CLK(clk),
    .DLY(one),
    .A({ address[1], 1'b0 }),
    .Q(data_out)
  );
endmodule
