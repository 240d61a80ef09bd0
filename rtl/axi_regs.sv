// AXI4-Lite slave holding the configuration and status registers.
module axi_regs
  import mif_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        register_reset_n,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output mem_cfg_t    register_mem_cfg,
  output core_cfg_t   register_core_cfg,
  output logic        apply_write,
  input  logic        apply_pending,
  input  logic        sdram_ready,
  input  logic        ports_open,
  input  logic        drop_increment
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  // ADDRESS MAP, WORD INDEX
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] DROPPED = 10'h002;
  localparam logic [9:0] TIMING0 = 10'h004;
  localparam logic [9:0] TIMING1 = 10'h005;
  localparam logic [9:0] INIT = 10'h006;
  localparam logic [9:0] FRAME = 10'h007;
  localparam logic [9:0] LUMA_BASE = 10'h008;     // four registers
  localparam logic [9:0] CHROMA_BASE = 10'h00C;   // four registers

  // INPUT REGISTERS
  logic        write_address_valid;
  logic [9:0]  write_index;
  logic        write_data_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_valid;
  logic [9:0]  read_index;

  // Address bits 1:0 are ignored, every register is a whole word.
  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      write_address_valid <= axi_awvalid;
      write_data_valid <= axi_wvalid;
      read_address_valid <= axi_arvalid;
    end
  end

  // Each input register loads only while its valid is 1, and it is read only in the cycle after.
  // The pins reach the gates directly, which the AXI input budget leaves ample time for.
  logic write_address_clk;
  logic write_data_clk;
  logic read_address_clk;

  clock_gate u_gate_write_address (
    .clk         (cfg_clk),
    .enable      (axi_awvalid),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  clock_gate u_gate_write_data (
    .clk         (cfg_clk),
    .enable      (axi_wvalid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  clock_gate u_gate_read_address (
    .clk         (cfg_clk),
    .enable      (axi_arvalid),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge write_address_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_index <= '0;
    end else begin
      write_index <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge write_data_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge read_address_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_index <= '0;
    end else begin
      read_index <= axi_araddr[11:2];
    end
  end

  // REGISTER VIEWS
  logic [15:0] dropped;
  logic        sdram_ready_cfg;
  logic [2:0]  status;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_ready_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_reset_n),
    .d       (sdram_ready),
    .q       (sdram_ready_cfg)
  );

  // ports_open is cleared by a core reset, which the status register keeps, so it is synchronized
  // although both sides run on core_clk edges.
  logic ports_open_cfg;

  sync_2ff #(.WIDTH(1), .STAGES(2)) u_ports_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_reset_n),
    .d       (ports_open),
    .q       (ports_open_cfg)
  );

  assign status = {~ports_open_cfg, sdram_ready_cfg, apply_pending};

  function automatic logic [31:0] view(input logic [9:0] index, input logic [2:0] status_bits,
                                       input logic [15:0] count, input mem_cfg_t mem_fields,
                                       input core_cfg_t core_fields);
    logic [31:0] word;
    word = '0;
    if (index == STATUS) begin
      word[2:0] = status_bits;
    end
    if (index == DROPPED) begin
      word[15:0] = count;
    end
    if (index == TIMING0) begin
      word[0] = mem_fields.cl3;
      word[7:4] = mem_fields.trcd;
      word[11:8] = mem_fields.trp;
      word[16:12] = mem_fields.tras;
      word[21:17] = mem_fields.trc;
      word[25:22] = mem_fields.trrd;
      word[29:26] = mem_fields.twr;
    end
    if (index == TIMING1) begin
      word[6:0] = mem_fields.trfc;
      word[31:16] = mem_fields.trefi;
    end
    if (index == INIT) begin
      word[15:0] = mem_fields.init_wait;
    end
    if (index == FRAME) begin
      word[6:0] = core_fields.mbw;
      word[13:8] = core_fields.mbh;
    end
    for (int f = 0; f < 4; f++) begin
      if (index == LUMA_BASE + 10'(f)) begin
        word[ROW_BITS-1:0] = core_fields.luma_base[f];
      end
      if (index == CHROMA_BASE + 10'(f)) begin
        word[ROW_BITS-1:0] = core_fields.chroma_base[f];
      end
    end
    return word;
  endfunction

  function automatic logic [1:0] response(input logic [9:0] index);
    if (index == 10'h003 || index > CHROMA_BASE + 10'd3) begin
      return DECERR;
    end
    return OKAY;
  endfunction

  // WRITE CHANNELS
  // awready and wready rise together for one cycle once both valids are seen. A master holds
  // valid until the transfer, so the pulse takes exactly one transfer; the valids registered at
  // that edge confirm it, which drops a pulse that a master in reset let pass.
  logic        write_ready;
  logic        write_accept;
  logic        write_now;
  logic [31:0] write_mask;
  logic [31:0] merged;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_now = write_accept & write_address_valid & write_data_valid;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_ready <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      write_ready <= write_address_valid & write_data_valid & ~write_ready & ~write_accept & ~axi_bvalid;
      write_accept <= write_ready;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= response(write_index);
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // REGISTER WRITES
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  // STATUS and DROPPED take no merged write, so their views are left out here.
  assign merged = (view(write_index, 3'd0, 16'd0, register_mem_cfg, register_core_cfg) & ~write_mask)
                | (write_data & write_mask);

  // The gate also opens during the reset. A reset held from power-up has no falling edge, and a
  // simulation then sets these non-zero defaults only at a clock edge.
  logic registers_load;
  logic registers_clk;

  assign registers_load = write_now | ~register_reset_n;

  clock_gate u_gate_registers (
    .clk         (cfg_clk),
    .enable      (registers_load),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
  );

  // The configuration registers and the APPLY pulse have their own reset, which waits while an
  // apply's copy is due, so that the copy takes every register as written.
  always_ff @(posedge registers_clk or negedge register_reset_n) begin
    if (!register_reset_n) begin
      register_mem_cfg <= MEM_CFG_RESET;
      register_core_cfg <= CORE_CFG_RESET;
    end else if (write_now) begin
      if (write_index == TIMING0) begin
        register_mem_cfg.cl3 <= merged[0];
        register_mem_cfg.trcd <= merged[7:4];
        register_mem_cfg.trp <= merged[11:8];
        register_mem_cfg.tras <= merged[16:12];
        register_mem_cfg.trc <= merged[21:17];
        register_mem_cfg.trrd <= merged[25:22];
        register_mem_cfg.twr <= merged[29:26];
      end
      if (write_index == TIMING1) begin
        register_mem_cfg.trfc <= merged[6:0];
        register_mem_cfg.trefi <= merged[31:16];
      end
      if (write_index == INIT) begin
        register_mem_cfg.init_wait <= merged[15:0];
      end
      if (write_index == FRAME) begin
        register_core_cfg.mbw <= merged[6:0];
        register_core_cfg.mbh <= merged[13:8];
      end
      for (int f = 0; f < 4; f++) begin
        if (write_index == LUMA_BASE + 10'(f)) begin
          register_core_cfg.luma_base[f] <= merged[ROW_BITS-1:0];
        end
        if (write_index == CHROMA_BASE + 10'(f)) begin
          register_core_cfg.chroma_base[f] <= merged[ROW_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge cfg_clk or negedge register_reset_n) begin
    if (!register_reset_n) begin
      apply_write <= 1'b0;
    end else begin
      apply_write <= write_now & (write_index == CTRL) & write_strobe[0] & write_data[0];
    end
  end

  // DROPPED COUNTER
  // drop_increment changes only at cfg_clk edges, so it is counted here on a timed path.
  logic clear_dropped;
  logic count_dropped;
  logic dropped_load;
  logic dropped_clk;

  assign clear_dropped = write_now & (write_index == DROPPED);
  assign count_dropped = drop_increment & ~&dropped;
  assign dropped_load = clear_dropped | count_dropped;

  clock_gate u_gate_dropped (
    .clk         (cfg_clk),
    .enable      (dropped_load),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      dropped <= '0;
    end else if (dropped_load) begin
      if (clear_dropped) begin
        dropped <= {15'd0, drop_increment};
      end else begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // READ CHANNELS
  logic read_ready;
  logic read_accept;
  logic read_now;

  assign axi_arready = read_ready;
  assign read_now = read_accept & read_address_valid;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_ready <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      read_ready <= read_address_valid & ~read_ready & ~read_accept & ~axi_rvalid;
      read_accept <= read_ready;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_now) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk         (cfg_clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else if (read_now) begin
      axi_rdata <= view(read_index, status, dropped, register_mem_cfg, register_core_cfg);
      axi_rresp <= response(read_index);
    end
  end

endmodule
