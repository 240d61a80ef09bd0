// Self-checking top-level testbench of adrastea_mif.
module adrastea_mif_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mif_ref_pkg::*;

  // CLOCKS AND RESETS
  real core_period_ns = 8.695;
  real mem_period_ns = 10.0;
  longint core_cyc = 0;
  longint mem_cyc = 0;
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mem_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cfg_clk_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(3.0 * 1ns);
    forever begin
      core_cyc++;
      core_clk = 1'b1;
      #(core_period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
      #(core_period_ns * 0.5 * 1ns);
    end
  end

  initial begin
    #(5.3 * 1ns);
    forever begin
      mem_cyc++;
      mem_clk = 1'b1;
      #(mem_period_ns * 0.5 * 1ns);
      mem_clk = 1'b0;
      #(mem_period_ns * 0.5 * 1ns);
    end
  end

  // DESIGN PORTS
  logic         me_req_valid = 1'b0;
  logic         me_req_ready;
  logic [1:0]   me_req_op = '0;
  logic [1:0]   me_req_frame = '0;
  logic [6:0]   me_req_mbx = '0;
  logic [5:0]   me_req_mby = '0;
  logic [7:0]   me_req_x = '0;
  logic [5:0]   me_req_y = '0;
  logic         me_rsp_valid;
  logic         me_rsp_ready = 1'b0;
  logic [127:0] me_rsp_data;
  logic         mc_req_valid = 1'b0;
  logic         mc_req_ready;
  rect_t        mc_req_rect = '0;
  logic         mc_rsp_valid;
  logic         mc_rsp_ready = 1'b0;
  logic [63:0]  mc_rsp_data;
  logic         mc_rsp_last;
  logic         mc_rsp_error;
  logic         rw_req_valid = 1'b0;
  logic         rw_req_ready;
  rect_t        rw_req_rect = '0;
  logic         rw_data_valid = 1'b0;
  logic         rw_data_ready;
  logic [63:0]  rw_data = '0;
  logic         sdram_cke;
  logic         sdram_cs_n;
  logic         sdram_ras_n;
  logic         sdram_cas_n;
  logic         sdram_we_n;
  logic [1:0]   sdram_ba;
  logic [12:0]  sdram_addr;
  logic [3:0]   sdram_dqm;
  logic [31:0]  sdram_dq_o;
  logic         sdram_dq_oe;
  logic [31:0]  sdram_dq_i;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  adrastea_mif dut (
    .core_clk      (core_clk),
    .mem_clk       (mem_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .mem_rst_n     (mem_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_clk_phase (cfg_clk_phase),
    .me_req_valid  (me_req_valid),
    .me_req_ready  (me_req_ready),
    .me_req_op     (me_req_op),
    .me_req_frame  (me_req_frame),
    .me_req_mbx    (me_req_mbx),
    .me_req_mby    (me_req_mby),
    .me_req_x      (me_req_x),
    .me_req_y      (me_req_y),
    .me_rsp_valid  (me_rsp_valid),
    .me_rsp_ready  (me_rsp_ready),
    .me_rsp_data   (me_rsp_data),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_frame  (mc_req_rect.frame),
    .mc_req_plane  (mc_req_rect.plane),
    .mc_req_mbx    (mc_req_rect.mbx),
    .mc_req_mby    (mc_req_rect.mby),
    .mc_req_pair   (mc_req_rect.pair),
    .mc_req_cols   (mc_req_rect.cols),
    .mc_req_pairs  (mc_req_rect.pairs),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_last   (mc_rsp_last),
    .mc_rsp_error  (mc_rsp_error),
    .rw_req_valid  (rw_req_valid),
    .rw_req_ready  (rw_req_ready),
    .rw_req_frame  (rw_req_rect.frame),
    .rw_req_plane  (rw_req_rect.plane),
    .rw_req_mbx    (rw_req_rect.mbx),
    .rw_req_mby    (rw_req_rect.mby),
    .rw_req_pair   (rw_req_rect.pair),
    .rw_req_cols   (rw_req_rect.cols),
    .rw_req_pairs  (rw_req_rect.pairs),
    .rw_data_valid (rw_data_valid),
    .rw_data_ready (rw_data_ready),
    .rw_data       (rw_data),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_addr    (sdram_addr),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_o    (sdram_dq_o),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_i    (sdram_dq_i),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // The device takes the clock of the block's mem tree, which is scan_clk in test mode.
  logic device_clk;

  assign device_clk = test_mode ? scan_clk : mem_clk;

  sdram_model u_sdram (
    .clk   (device_clk),
    .rst_n (mem_rst_n),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .addr  (sdram_addr),
    .dqm   (sdram_dqm),
    .dq_o  (sdram_dq_o),
    .dq_oe (sdram_dq_oe),
    .dq_i  (sdram_dq_i)
  );

  // CHECK ACCOUNTING
  string test_name = "workload";
  bit trace = 0;
  int errors = 0;
  int checks = 0;

  int error_kinds [string];

  // Prints the first few errors of each kind, so that one repeated fault does not hide the others.
  // The first error of a kind is printed even past the overall limit.
  function automatic void fail(string message);
    string kind;
    errors++;
    kind = message.substr(0, message.len() < 24 ? message.len() - 1 : 23);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] == 1 || (error_kinds[kind] <= 3 && errors <= 200))
      $display("%t BENCH ERROR %s", $realtime, message);
  endfunction

  function automatic void need(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // RESET STATE
  bit started = 0;
  real mem_reset_fall = -1.0e9;
  longint mem_reset_cycle = -1000;         // core_cyc when mem_rst_n last fell
  bit mem_reset_event = 0;
  int powerups_before = 0;
  int dropped_min = 0;
  int dropped_max = 0;

  always @(negedge mem_rst_n)
    mem_reset_cycle = core_cyc;

  // The client ports may still transfer at the first four core_clk rising edges after mem_rst_n
  // falls, counting the first edge after the fall as 1, and never again until mem_rst_n rises.
  function automatic bit mem_reset_ports_closed();
    return !mem_rst_n && core_cyc - mem_reset_cycle > 4;
  endfunction

  // CONFIGURATION STATE
  reg_set_t regs_ref = reset_regs();       // what the AXI registers hold
  reg_set_t applied = reset_regs();        // the holding set
  reg_set_t core_cfg = reset_regs();       // mapping used for new client requests
  reg_set_t core_cfg_old = reset_regs();   // other mapping allowed while an apply is pending
  bit apply_window = 0;
  bit apply_outstanding = 0;
  int applies = 0;

  // REFERENCE MEMORY
  typedef struct packed {
    logic [255:0] data;
    longint cycle;
  } version_t;

  version_t versions [int unsigned][$];
  logic [255:0] pending [int unsigned][$];
  logic [255:0] maybe [int unsigned][$];
  int pending_count = 0;
  int pending_max = 0;
  int maybe_count = 0;
  real settle_time = 0.0;
  real confirm_times [$];
  int writes_confirmed = 0;
  int client_writes_now = 0;             // client writes confirmed in the last log pass
  int mc_read_budget [int unsigned];
  bit window_allowed [int unsigned];
  int sdram_reads_checked = 0;

  function automatic void settle_after(real delay_ns);
    if (settle_time < $realtime + delay_ns)
      settle_time = $realtime + delay_ns;
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling these loops at every call.
  int burst_words = 8;
  int window_columns = 10;
  int window_rows = 3;
  int row_pairs = 8;
  int read_pixels = 16;

  function automatic logic [255:0] initial_burst(int unsigned key);
    logic [255:0] data;
    for (int w = 0; w < burst_words; w++)
      data[32*w +: 32] = init_word(key + w);
    return data;
  endfunction

  function automatic logic [255:0] latest_burst(int unsigned key);
    if (versions.exists(key) && versions[key].size() > 0)
      return versions[key][versions[key].size() - 1].data;
    return initial_burst(key);
  endfunction

  function automatic logic [255:0] model_burst(int unsigned key);
    logic [255:0] data;
    for (int w = 0; w < burst_words; w++)
      data[32*w +: 32] = u_sdram.read_word(key + w);
    return data;
  endfunction

  function automatic void add_version(int unsigned key, logic [255:0] data);
    versions[key].push_back('{data: data, cycle: core_cyc});
    if (versions[key].size() > 62)
      fail($sformatf("bench limit: more than 62 versions of burst 0x%06h", key));
  endfunction

  // Versions that a read accepted at cycle accepted may return, as a mask:
  // bit 0 the initial content, bit i+1 version i, bit 63 a write that may have been lost.
  function automatic longint unsigned match_mask(int unsigned key, longint accepted, int beat, logic [63:0] data);
    longint unsigned mask;
    int first;
    int count;
    mask = 0;
    first = -1;
    count = versions.exists(key) ? versions[key].size() : 0;
    for (int i = 0; i < count; i++)
      if (versions[key][i].cycle + 8 <= accepted)
        first = i;
    if (first < 0 && initial_burst(key)[64*beat +: 64] == data)
      mask[0] = 1'b1;
    for (int i = (first < 0 ? 0 : first); i < count && i < 62; i++)
      if (versions[key][i].data[64*beat +: 64] == data)
        mask[i + 1] = 1'b1;
    if (maybe.exists(key))
      for (int i = 0; i < maybe[key].size(); i++)
        if (maybe[key][i][64*beat +: 64] == data)
          mask[63] = 1'b1;
    return mask;
  endfunction

  // SDRAM ACCESS LOG
  always @(negedge mem_clk) begin
    process_sdram_logs();
    if (mem_reset_event && u_sdram.reset_edges > 0) begin
      mem_reset_event = 0;
      mem_reset_accounting();
    end
    if (settle_time > 0.0 && $realtime >= settle_time) begin
      settle_time = 0.0;
      settle_maybe();
    end
  end

  function automatic void process_sdram_logs();
    client_writes_now = 0;
    while (u_sdram.write_log.size() > 0) begin
      int unsigned key;
      logic [255:0] data;
      bit matched;
      key = u_sdram.write_log[0].key;
      data = u_sdram.write_log[0].data;
      void'(u_sdram.write_log.pop_front());
      matched = 0;
      checks++;
      if (pending.exists(key) && pending[key].size() > 0 && pending[key][0] == data) begin
        void'(pending[key].pop_front());
        pending_count--;
        client_writes_now++;
        matched = 1;
      end else if (maybe.exists(key)) begin
        for (int i = 0; i < maybe[key].size() && !matched; i++)
          if (maybe[key][i] == data) begin
            maybe[key].delete(i);
            maybe_count--;
            matched = 1;
          end
      end
      if (matched) begin
        writes_confirmed++;
        confirm_times.push_back($realtime);
        while (confirm_times.size() > 0 && confirm_times[0] < $realtime - 2000.0)
          void'(confirm_times.pop_front());
      end else if (pending.exists(key) && pending[key].size() > 0) begin
        fail($sformatf("SDRAM write of burst 0x%06h does not carry the oldest data written to it", key));
      end else begin
        fail($sformatf("SDRAM write of burst 0x%06h that no client wrote", key));
      end
    end
    while (u_sdram.read_log.size() > 0) begin
      int unsigned key;
      key = u_sdram.read_log[0].key;
      void'(u_sdram.read_log.pop_front());
      sdram_reads_checked++;
      checks++;
      if (mc_read_budget.exists(key) && mc_read_budget[key] > 0)
        mc_read_budget[key]--;
      else if (!window_allowed.exists(key))
        fail($sformatf("SDRAM read of burst 0x%06h that no client requested", key));
    end
  endfunction

  // Writes in doubt after a core reset become the SDRAM's content once the mem side is quiet.
  function automatic void settle_maybe();
    foreach (maybe[key]) begin
      if (maybe[key].size() > 0)
        add_version(key, model_burst(key));
      maybe_count -= maybe[key].size();
    end
    maybe.delete();
  endfunction

  // AXI MASTER
  // One process a channel pair, so that the protocol code exists once however many tests call it.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_lag;
    int          data_lag;
  } axi_job_t;

  axi_job_t axi_write_jobs [$];
  axi_job_t axi_read_jobs [$];
  int axi_write_issued = 0;
  int axi_write_done = 0;
  int axi_read_issued = 0;
  int axi_read_done = 0;
  logic [1:0] axi_write_resp [int];
  logic [33:0] axi_read_result [int];
  bit axi_hold = 0;
  bit axi_write_active = 0;
  bit axi_read_active = 0;
  int axi_ready_pct = 100;
  int axi_lag_max = 0;
  int axi_accesses = 0;
  real axi_b_time = 0.0;                 // core_clk edge of the last B transfer
  int axi_b_count = 0;

  task automatic cfg_wait(int count = 1);
    repeat (count) begin
      do @(posedge core_clk); while (cfg_clk_phase !== 1'b1);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int aw_lag = -1, input int w_lag = -1);
    int id;
    id = axi_write_issued++;
    axi_write_jobs.push_back('{address: address, data: data, strobe: strobe, address_lag: aw_lag, data_lag: w_lag});
    while (axi_write_done <= id) @(posedge core_clk);
    resp = axi_write_resp[id];
    axi_write_resp.delete(id);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_lag = -1);
    int id;
    id = axi_read_issued++;
    axi_read_jobs.push_back('{address: address, data: '0, strobe: '0, address_lag: ar_lag, data_lag: 0});
    while (axi_read_done <= id) @(posedge core_clk);
    {resp, data} = axi_read_result[id];
    axi_read_result.delete(id);
  endtask

  // Stops new AXI accesses and waits for the ones in flight.
  task automatic axi_quiet();
    axi_hold = 1;
    while (axi_write_active || axi_read_active || axi_write_jobs.size() > 0 || axi_read_jobs.size() > 0)
      @(posedge core_clk);
  endtask

  initial begin
    axi_job_t job;
    bit aw_done;
    bit w_done;
    bit written;
    bit done;
    int n;
    forever begin
      cfg_wait();
      if (axi_write_jobs.size() > 0 && !axi_hold) begin
        job = axi_write_jobs.pop_front();
        axi_write_active = 1;
        if (job.address_lag < 0) job.address_lag = $urandom_range(axi_lag_max);
        if (job.data_lag < 0) job.data_lag = $urandom_range(axi_lag_max);
        aw_done = 0;
        w_done = 0;
        written = 0;
        done = 0;
        n = 0;
        axi_write_resp[axi_write_done] = 2'bxx;
        #1ns;
        while (!done) begin
          axi_awvalid = !aw_done && n >= job.address_lag;
          axi_awaddr = job.address;
          axi_wvalid = !w_done && n >= job.data_lag;
          axi_wdata = job.data;
          axi_wstrb = job.strobe;
          axi_bready = ($urandom_range(99) < axi_ready_pct);
          cfg_wait();
          if (axi_bvalid && !(aw_done && w_done))
            fail("AXI B response before the write address and data");
          if (axi_bvalid && axi_bready && aw_done && w_done) begin
            axi_write_resp[axi_write_done] = axi_bresp;
            axi_b_time = $realtime;
            axi_b_count++;
            done = 1;
          end
          if (axi_awvalid && axi_awready) aw_done = 1;
          if (axi_wvalid && axi_wready) w_done = 1;
          if (aw_done && w_done && !written) begin
            written = 1;
            register_written(job.address, job.data, job.strobe);
          end
          n++;
          if (n > 400) begin
            fail($sformatf("AXI write to 0x%03h got no response", job.address));
            done = 1;
          end
          #1ns;
        end
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        axi_accesses++;
        axi_write_done++;
        axi_write_active = 0;
      end
    end
  end

  initial begin
    axi_job_t job;
    bit ar_done;
    bit done;
    bit held;
    logic [33:0] held_value;
    int n;
    forever begin
      cfg_wait();
      if (axi_read_jobs.size() > 0 && !axi_hold) begin
        job = axi_read_jobs.pop_front();
        axi_read_active = 1;
        if (job.address_lag < 0) job.address_lag = $urandom_range(axi_lag_max);
        ar_done = 0;
        done = 0;
        held = 0;
        held_value = '0;
        n = 0;
        axi_read_result[axi_read_done] = 'x;
        #1ns;
        while (!done) begin
          axi_arvalid = !ar_done && n >= job.address_lag;
          axi_araddr = job.address;
          axi_rready = ($urandom_range(99) < axi_ready_pct);
          cfg_wait();
          if (axi_rvalid && !ar_done)
            fail("AXI R response before the read address");
          if (held)
            need(axi_rvalid && {axi_rresp, axi_rdata} == held_value, "AXI R response changed before rready");
          held = 0;
          if (axi_rvalid && ar_done) begin
            if (axi_rready) begin
              axi_read_result[axi_read_done] = {axi_rresp, axi_rdata};
              done = 1;
            end else begin
              held = 1;
              held_value = {axi_rresp, axi_rdata};
            end
          end
          if (axi_arvalid && axi_arready) ar_done = 1;
          n++;
          if (n > 400) begin
            fail($sformatf("AXI read of 0x%03h got no response", job.address));
            done = 1;
          end
          #1ns;
        end
        axi_arvalid = 0;
        axi_rready = 0;
        axi_accesses++;
        axi_read_done++;
        axi_read_active = 0;
      end
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    need(resp == (reg_used(address) ? RESP_OKAY : RESP_DECERR),
         $sformatf("write of 0x%03h answered %b", address, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    need(resp == (reg_used(address) ? RESP_OKAY : RESP_DECERR),
         $sformatf("read of 0x%03h answered %b", address, resp));
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(address, data);
    expected = reg_used(address) ? mif_ref_pkg::reg_read(regs_ref, address) : 32'h0;
    need(data == expected, $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic check_all_registers();
    logic [31:0] data;
    reg_read(ADDR_CTRL, data);
    need(data == 32'h0, $sformatf("CTRL reads 0x%08h", data));
    for (logic [11:0] a = ADDR_TIMING0; a <= ADDR_CHROMA + 12'h00C; a += 12'h004)
      reg_check(a);
  endtask

  // Register side effects, taken at the edge where both write channels have transferred.
  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      ADDR_CTRL: if (strobe[0] && data[0]) apply_started();
      ADDR_DROPPED: begin
        dropped_min = 0;
        dropped_max = 0;
      end
      ADDR_STATUS: ;
      default: regs_ref = mif_ref_pkg::reg_write(regs_ref, address, data, strobe);
    endcase
  endfunction

  function automatic void apply_started();
    if (apply_outstanding) begin
      $display("%t bench note: APPLY written while one is outstanding", $realtime);
      return;
    end
    applies++;
    if (trace)
      $display("%t apply %0d", $realtime, applies);
    applied = regs_ref;
    u_sdram.holding = regs_ref;
    u_sdram.apply_pending = 1;
    core_cfg_old = core_cfg;
    core_cfg = regs_ref;
    apply_window = 1;
    apply_outstanding = 1;
  endfunction

  task automatic wait_apply_done(int limit_cfg = 4000);
    logic [31:0] status;
    int n;
    n = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      n++;
    end while (status[0] && n < limit_cfg / 4);
    need(!status[0], "APPLY_PENDING stayed 1");
    apply_window = 0;
    n = 0;
    while (u_sdram.apply_pending && n < 20000) begin
      @(posedge mem_clk);
      n++;
    end
    need(!u_sdram.apply_pending, "no LOAD MODE REGISTER after an apply");
    apply_outstanding = 0;
  endtask

  task automatic write_registers(reg_set_t r);
    reg_write(ADDR_TIMING0, r.timing0);
    reg_write(ADDR_TIMING1, r.timing1);
    reg_write(ADDR_INIT, r.init);
    reg_write(ADDR_FRAME, r.frame);
    for (int f = 0; f < 4; f++) begin
      reg_write(ADDR_LUMA + 12'(4 * f), r.luma[f]);
      reg_write(ADDR_CHROMA + 12'(4 * f), r.chroma[f]);
    end
  endtask

  task automatic apply_config(reg_set_t r);
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
    wait_apply_done();
  endtask

  // AXI OUTPUTS DURING A CFG RESET
  // The channels go idle two to three core_clk cycles after the fall, so a transfer can still
  // complete at an edge up to three cycles after it, such as a B response due just then.
  realtime cfg_rst_fall = 0;

  always @(negedge cfg_rst_n)
    cfg_rst_fall = $realtime;

  always @(posedge core_clk) begin
    if (cfg_clk_phase === 1'b1 && started && !cfg_rst_n && $realtime - cfg_rst_fall > 3.0 * core_period_ns * 1ns)
      need({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} == 5'b0,
           "AXI channel not idle during cfg reset");
  end

  // ME PORT
  typedef struct packed {
    logic [1:0] op;
    logic [1:0] frame;
    logic [6:0] mbx;
    logic [5:0] mby;
    logic [7:0] x;
    logic [5:0] y;
  } me_op_t;

  typedef struct packed {
    logic [7:0] x;
    logic [5:0] y;
    logic [1:0] frame;
    int mbx;
    int mby;
    reg_set_t cfg;
    bit window;
    longint accepted;
  } me_read_t;

  me_op_t me_todo [$];
  me_read_t me_expect [$];
  me_op_t me_current = '0;
  bit window_valid = 0;
  int window_frame = 0;
  int window_mbx = 0;
  int window_mby = 0;
  reg_set_t window_cfg = reset_regs();
  int me_gap_pct = 0;
  int me_rsp_ready_pct = 100;
  int me_starts = 0;
  int me_advances = 0;
  int me_reads = 0;
  int me_responses = 0;
  int me_checked = 0;
  int me_latency_max = 0;
  int me_latency_count = 0;
  longint me_ready_low_due = -1;
  longint me_head_valid = -1;
  longint me_ready_low_last = 0;

  function automatic void allow_window_reads();
    for (int j = 0; j < window_columns; j++)
      for (int i = 0; i < window_rows; i++)
        for (int p = 0; p < row_pairs; p++)
          window_allowed[burst_address(window_cfg, window_frame, 0, window_mb_column(window_cfg, window_mbx, j),
                                       window_mb_row(window_cfg, window_mby, i), p)] = 1;
  endfunction

  function automatic void me_accept(me_op_t op);
    if (trace)
      $display("%t me op %0d frame %0d mb %0d,%0d x %0d y %0d", $realtime, op.op, op.frame, op.mbx, op.mby, op.x, op.y);
    case (op.op)
      2'd1: begin
        me_starts++;
        window_valid = 1;
        window_frame = int'(op.frame);
        window_mbx = int'(op.mbx);
        window_mby = int'(op.mby);
        window_cfg = core_cfg;
        allow_window_reads();
        if (apply_window) begin
          window_cfg = core_cfg_old;
          allow_window_reads();
          window_cfg = core_cfg;
        end
        me_ready_low_due = core_cyc + 1;
      end
      2'd2: begin
        me_advances++;
        window_mbx++;
        allow_window_reads();
        me_ready_low_due = core_cyc + 1;
      end
      2'd0: begin
        me_reads++;
        me_expect.push_back('{x: op.x, y: op.y, frame: 2'(window_frame), mbx: window_mbx, mby: window_mby,
                              cfg: window_cfg, window: window_valid, accepted: core_cyc});
      end
      default: ;
    endcase
  endfunction

  function automatic logic [127:0] me_expected(me_read_t r);
    logic [127:0] data;
    int unsigned address;
    int lane;
    for (int i = 0; i < read_pixels; i++) begin
      address = window_pixel(r.cfg, int'(r.frame), r.mbx, r.mby, int'(r.x) + i, int'(r.y), lane);
      data[8*i +: 8] = latest_burst(address & ~32'h7)[32*(address & 7) + 8*lane +: 8];
    end
    return data;
  endfunction

  initial begin
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = me_req_valid && me_req_ready;
      if (me_ready_low_due == core_cyc)
        need(!me_req_ready, "me_req_ready high in the cycle after START or ADVANCE");
      if (accepted)
        me_accept(me_current);
      #1ns;
      if (accepted)
        me_req_valid = 1'b0;
      while (!me_req_valid && me_todo.size() > 0 && me_todo[0].op != 2'd1 && !window_valid)
        void'(me_todo.pop_front());
      if (!me_req_valid && me_todo.size() > 0 && $urandom_range(99) >= me_gap_pct) begin
        me_current = me_todo.pop_front();
        me_req_op = me_current.op;
        me_req_frame = me_current.frame;
        me_req_mbx = me_current.mbx;
        me_req_mby = me_current.mby;
        me_req_x = me_current.x;
        me_req_y = me_current.y;
        me_req_valid = 1'b1;
      end
    end
  end

  initial begin
    bit held;
    logic [127:0] held_data;
    held = 0;
    held_data = '0;
    forever begin
      @(posedge core_clk);
      if (!me_rsp_ready)
        me_ready_low_last = core_cyc;
      if (!started)
        me_head_valid = -1;
      if (held && core_rst_n)
        need(me_rsp_valid && me_rsp_data == held_data, "ME response changed before me_rsp_ready");
      held = 0;
      if (me_rsp_valid === 1'b1 && me_head_valid < 0)
        me_head_valid = core_cyc;
      if (started && core_rst_n && me_rsp_valid === 1'b1 && me_rsp_ready) begin
        me_responses++;
        if (me_expect.size() == 0) begin
          fail("ME response without a READ");
        end else begin
          me_read_t r;
          int latency;
          r = me_expect.pop_front();
          latency = int'(me_head_valid - 1 - r.accepted);
          need(latency >= 6, $sformatf("ME response %0d cycles after its READ", latency));
          if (me_ready_low_last < r.accepted - 40) begin
            need(latency <= 7, $sformatf("ME hit latency %0d cycles with me_rsp_ready held high", latency));
            if (latency > me_latency_max)
              me_latency_max = latency;
            me_latency_count++;
          end
          if (r.window && r.x <= 128 && r.y <= 47) begin
            logic [127:0] expected;
            expected = me_expected(r);
            me_checked++;
            need(me_rsp_data == expected,
                 $sformatf("ME data for x %0d y %0d (window at mb %0d,%0d frame %0d): got %h expected %h",
                           r.x, r.y, r.mbx, r.mby, r.frame, me_rsp_data, expected));
          end
        end
        me_head_valid = -1;
      end else if (started && me_rsp_valid === 1'b1) begin
        held = 1;
        held_data = me_rsp_data;
      end
      #1ns;
      me_rsp_ready = ($urandom_range(99) < me_rsp_ready_pct);
    end
  end

  // MC PORT
  typedef struct packed {
    rect_t rect;
    longint not_before;
  } mc_todo_t;

  typedef struct packed {
    int unsigned key;
    int unsigned key_old;
    int request;
    longint accepted;
    logic [1:0] beat;
    logic last;
    logic two_maps;
  } mc_beat_t;

  mc_todo_t mc_todo [$];
  mc_beat_t mc_expect [$];
  mc_todo_t mc_current = '0;
  int mc_requests = 0;
  int mc_beats = 0;
  int mc_error_beats = 0;
  int mc_gap_pct = 0;
  int mc_rsp_ready_pct = 100;
  bit mc_may_error [int];
  bit mc_must_error [int];               // accepted after mem_rst_n fell
  bit mc_map_new [int];
  bit mc_map_old [int];
  longint unsigned burst_mask_new = 0;
  longint unsigned burst_mask_old = 0;
  bit burst_error = 0;
  longint mc_last_done [int];            // cycle of each request's last beat

  typedef struct packed {
    int request;
    int unsigned key;
    logic error;
  } mc_burst_record_t;

  bit mc_burst_logging = 0;
  mc_burst_record_t mc_burst_log [$];    // bursts as they return, while logging

  function automatic void mc_accept(rect_t rect);
    int unsigned keys [$];
    int unsigned keys_old [$];
    int request;
    int n;
    request = mc_requests++;
    rect_keys(core_cfg, rect, keys);
    if (trace)
      $display("%t mc request %0d frame %0d plane %0d mb %0d,%0d pair %0d cols %0d pairs %0d first burst 0x%06h",
               $realtime, request, rect.frame, rect.plane, rect.mbx, rect.mby, rect.pair, rect.cols, rect.pairs, keys[0]);
    rect_keys(apply_window ? core_cfg_old : core_cfg, rect, keys_old);
    mc_may_error[request] = !mem_rst_n;
    mc_must_error[request] = !mem_rst_n;
    mc_map_new[request] = 1;
    mc_map_old[request] = apply_window;
    n = keys.size();
    for (int b = 0; b < n; b++) begin
      if (mc_read_budget.exists(keys[b])) mc_read_budget[keys[b]]++; else mc_read_budget[keys[b]] = 1;
      if (apply_window) begin
        if (mc_read_budget.exists(keys_old[b])) mc_read_budget[keys_old[b]]++; else mc_read_budget[keys_old[b]] = 1;
      end
      for (int k = 0; k < 4; k++)
        mc_expect.push_back('{key: keys[b], key_old: keys_old[b], request: request, accepted: core_cyc,
                              beat: 2'(k), last: (b == n - 1 && k == 3), two_maps: apply_window});
    end
  endfunction

  function automatic void mc_check_beat(mc_beat_t e);
    mc_beats++;
    need(mc_rsp_last == e.last, $sformatf("mc_rsp_last %0d on beat %0d of request %0d", mc_rsp_last, e.beat, e.request));
    if (mc_rsp_error) begin
      mc_error_beats++;
      need(mc_may_error[e.request], $sformatf("mc_rsp_error on request %0d, which no mem reset met", e.request));
      need(mc_rsp_data == 64'h0, "error beat with data not 0");
      if (e.beat != 0)
        need(burst_error, "mc_rsp_error rose inside a burst");
      burst_error = 1;
    end else begin
      longint unsigned mask_new;
      longint unsigned mask_old;
      if (e.beat != 0)
        need(!burst_error, "mc_rsp_error fell inside a burst");
      need(!mc_must_error[e.request],
           $sformatf("MC request %0d, accepted after mem_rst_n fell, returned data without mc_rsp_error", e.request));
      burst_error = 0;
      mask_new = match_mask(e.key, e.accepted, int'(e.beat), mc_rsp_data);
      mask_old = e.two_maps ? match_mask(e.key_old, e.accepted, int'(e.beat), mc_rsp_data) : 0;
      if (e.beat == 0) begin
        burst_mask_new = mask_new;
        burst_mask_old = mask_old;
      end else begin
        burst_mask_new &= mask_new;
        burst_mask_old &= mask_old;
      end
      if (e.beat == 3) begin
        mc_map_new[e.request] = mc_map_new[e.request] && burst_mask_new != 0;
        mc_map_old[e.request] = mc_map_old[e.request] && burst_mask_old != 0;
      end
      need((mc_map_new[e.request] && burst_mask_new != 0) || (mc_map_old[e.request] && burst_mask_old != 0),
           $sformatf("MC data of request %0d beat %0d (burst 0x%06h): got %h expected %h", e.request, e.beat,
                     e.key, mc_rsp_data, latest_burst(e.key)[64*e.beat +: 64]));
    end
    if (mc_burst_logging && e.beat == 3)
      mc_burst_log.push_back('{request: e.request, key: e.key, error: mc_rsp_error});
    if (e.last) begin
      mc_last_done[e.request] = core_cyc;
      mc_may_error.delete(e.request);
      mc_must_error.delete(e.request);
      mc_map_new.delete(e.request);
      mc_map_old.delete(e.request);
    end
  endfunction

  initial begin
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = mc_req_valid && mc_req_ready;
      if (accepted)
        mc_accept(mc_current.rect);
      #1ns;
      if (accepted)
        mc_req_valid = 1'b0;
      if (!mc_req_valid && mc_todo.size() > 0 && core_cyc + 1 >= mc_todo[0].not_before &&
          $urandom_range(99) >= mc_gap_pct) begin
        mc_current = mc_todo.pop_front();
        mc_req_rect = mc_current.rect;
        mc_req_valid = 1'b1;
      end
    end
  end

  initial begin
    bit held;
    logic [65:0] held_value;
    held = 0;
    held_value = '0;
    forever begin
      @(posedge core_clk);
      if (held && core_rst_n)
        need(mc_rsp_valid && {mc_rsp_last, mc_rsp_error, mc_rsp_data} == held_value,
             "MC beat changed before mc_rsp_ready");
      held = 0;
      if (started && core_rst_n && mc_rsp_valid === 1'b1 && mc_rsp_ready) begin
        if (mc_expect.size() == 0)
          fail("MC beat without a request");
        else
          mc_check_beat(mc_expect.pop_front());
      end else if (started && mc_rsp_valid === 1'b1) begin
        held = 1;
        held_value = {mc_rsp_last, mc_rsp_error, mc_rsp_data};
      end
      #1ns;
      mc_rsp_ready = ($urandom_range(99) < mc_rsp_ready_pct);
    end
  end

  // RECONSTRUCTION WRITE PORT
  typedef struct packed {
    int unsigned key;
    logic [255:0] burst;
    int request;
    logic [1:0] beat;
  } rw_beat_t;

  rect_t rw_todo [$];
  rw_beat_t rw_beats [$];
  rect_t rw_current = '0;
  rw_beat_t rw_beat_current = '0;
  int rw_requests = 0;
  int rw_bursts = 0;
  int rw_beats_sent = 0;
  int rw_gap_pct = 0;
  int rw_data_gap_pct = 0;
  int rw_request_bursts [int];
  int rw_request_beats [int];
  bit rw_dropping [int];
  int rw_beats_owed = 0;
  longint rw_last_beat = 0;
  bit rw_data_hold = 0;                  // no new beat is presented while set
  int rw_beat_stop = -1;                 // nor once rw_beats_sent reaches it

  function automatic void rw_accept(rect_t rect);
    int unsigned keys [$];
    int request;
    logic [255:0] burst;
    request = rw_requests++;
    rect_keys(core_cfg, rect, keys);
    if (trace)
      $display("%t rw request %0d frame %0d plane %0d mb %0d,%0d pair %0d cols %0d pairs %0d first burst 0x%06h",
               $realtime, request, rect.frame, rect.plane, rect.mbx, rect.mby, rect.pair, rect.cols, rect.pairs, keys[0]);
    rw_request_bursts[request] = keys.size();
    rw_request_beats[request] = 0;
    rw_dropping[request] = 0;
    rw_beats_owed += 4 * keys.size();
    foreach (keys[b]) begin
      for (int w = 0; w < 8; w++)
        burst[32*w +: 32] = $urandom();
      for (int k = 0; k < 4; k++)
        rw_beats.push_back('{key: keys[b], burst: burst, request: request, beat: 2'(k)});
    end
  endfunction

  function automatic void rw_beat_done(rw_beat_t beat);
    rw_beats_sent++;
    rw_beats_owed--;
    rw_request_beats[beat.request]++;
    if (beat.beat != 2'd3)
      return;
    rw_last_beat = core_cyc;
    if (trace)
      $display("%t rw burst 0x%06h of request %0d%s", $realtime, beat.key, beat.request,
               rw_dropping[beat.request] ? " dropped" : "");
    if (rw_dropping[beat.request]) begin
      // counted when the ports closed
    end else if (!mem_rst_n) begin
      // A burst completed between the fall and the close cannot be written, so it is counted here.
      dropped_min++;
      dropped_max++;
    end else begin
      rw_bursts++;
      add_version(beat.key, beat.burst);
      pending[beat.key].push_back(beat.burst);
      pending_count++;
      if (pending_count > pending_max)
        pending_max = pending_count;
    end
    if (rw_request_beats[beat.request] == 4 * rw_request_bursts[beat.request]) begin
      rw_request_bursts.delete(beat.request);
      rw_request_beats.delete(beat.request);
      rw_dropping.delete(beat.request);
    end
  endfunction

  // WRITES AT THE MEM RESET CLOSE
  // Once the ports have closed, the request that has taken some but not all of its beats drops
  // every burst not yet complete on the data channel. A request with no beat yet keeps its place.
  bit rw_close_due = 0;

  always @(negedge mem_rst_n)
    rw_close_due = 1;

  always @(posedge core_clk) begin
    if (rw_close_due && (core_cyc - mem_reset_cycle >= 5 || mem_rst_n)) begin
      rw_close_due = 0;
      rw_ports_closed();
    end
  end

  function automatic void rw_ports_closed();
    int lost;
    lost = 0;
    foreach (rw_request_bursts[request]) begin
      if (!rw_dropping[request] && rw_request_beats[request] > 0 &&
          rw_request_beats[request] < 4 * rw_request_bursts[request]) begin
        rw_dropping[request] = 1;
        lost += rw_request_bursts[request] - rw_request_beats[request] / 4;
      end
    end
    dropped_min += lost;
    dropped_max += lost;
    if (trace)
      $display("%t client ports closed for the mem reset, %0d write bursts dropped from the request taking data",
               $realtime, lost);
  endfunction

  initial begin
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = rw_req_valid && rw_req_ready;
      if (accepted)
        rw_accept(rw_current);
      #1ns;
      if (accepted)
        rw_req_valid = 1'b0;
      if (!rw_req_valid && rw_todo.size() > 0 && $urandom_range(99) >= rw_gap_pct) begin
        rw_current = rw_todo.pop_front();
        rw_req_rect = rw_current;
        rw_req_valid = 1'b1;
      end
    end
  end

  initial begin
    bit accepted;
    forever begin
      @(posedge core_clk);
      accepted = rw_data_valid && rw_data_ready;
      if (accepted)
        rw_beat_done(rw_beat_current);
      #1ns;
      if (accepted)
        rw_data_valid = 1'b0;
      if (!rw_data_valid && !rw_data_hold && (rw_beat_stop < 0 || rw_beats_sent < rw_beat_stop) &&
          rw_beats.size() > 0 && $urandom_range(99) >= rw_data_gap_pct) begin
        rw_beat_current = rw_beats.pop_front();
        rw_data = rw_beat_current.burst[64*rw_beat_current.beat +: 64];
        rw_data_valid = 1'b1;
      end
    end
  end

  // DATA READY WITHOUT OWED BEATS
  // The owed count is taken at the falling edge, after every process of the rising edge has run.
  int rw_owed_mid = 0;
  int rw_ready_checks = 0;

  always @(negedge core_clk)
    rw_owed_mid = rw_beats_owed;

  always @(posedge core_clk) begin
    if (started && core_rst_n && rw_owed_mid == 0) begin
      rw_ready_checks++;
      need(rw_data_ready !== 1'b1, "rw_data_ready high while no accepted request lacks beats");
      need(!(rw_data_valid && rw_data_ready), "data beat accepted while no accepted request lacks beats");
    end
  end

  // PORTS DURING RESETS
  bit core_rst_low_q = 0;
  int core_rst_low_edges = 0;
  bit phase_running = 0;
  bit phase_last = 0;
  longint core_release_cycle = 0;
  int reset_checks = 0;

  always @(posedge core_clk) begin
    if (started && core_rst_low_q && !core_rst_n) begin
      reset_checks++;
      need({me_req_ready, mc_req_ready, rw_req_ready, rw_data_ready, me_rsp_valid, mc_rsp_valid} == 6'b0,
           "client port not idle during core reset");
      // cfg_clk stops between whole pulses, within three core_clk edges of the reset.
      if (core_rst_low_edges >= 3)
        need(cfg_clk_phase == 1'b0, "cfg_clk_phase high during core reset");
      phase_running = 0;
    end else if (core_rst_n && started) begin
      if (phase_running)
        need(cfg_clk_phase == !phase_last, "cfg_clk_phase not high in every second cycle");
      else if (cfg_clk_phase === 1'b1)
        phase_running = 1;
      else
        need(core_cyc - core_release_cycle < 12, "cfg_clk_phase not running after core reset");
      phase_last = cfg_clk_phase;
    end
    if (started && mem_reset_ports_closed()) begin
      reset_checks++;
      need(!(me_req_valid && me_req_ready) && !(mc_req_valid && mc_req_ready) && !(rw_req_valid && rw_req_ready) &&
           !(rw_data_valid && rw_data_ready),
           $sformatf("client transfer %0d core_clk edges after mem_rst_n fell", core_cyc - mem_reset_cycle));
      need({me_req_ready, mc_req_ready, rw_req_ready, rw_data_ready} == 4'b0,
           $sformatf("client port ready %0d core_clk edges after mem_rst_n fell", core_cyc - mem_reset_cycle));
    end
    core_rst_low_q = !core_rst_n;
    core_rst_low_edges = core_rst_n ? 0 : core_rst_low_edges + 1;
    if (!core_rst_n)
      core_release_cycle = core_cyc;
  end

  // Every client transfer in flight is lost with the core domain.
  function automatic void core_side_flush();
    mc_req_valid = 0;
    me_req_valid = 0;
    rw_req_valid = 0;
    rw_data_valid = 0;
    mc_todo.delete();
    me_todo.delete();
    rw_todo.delete();
    mc_expect.delete();
    me_expect.delete();
    rw_beats.delete();
    rw_request_bursts.delete();
    rw_request_beats.delete();
    rw_dropping.delete();
    rw_beats_owed = 0;
    mc_may_error.delete();
    mc_must_error.delete();
    mc_map_new.delete();
    mc_map_old.delete();
    window_valid = 0;
    me_head_valid = -1;
    burst_error = 0;
    foreach (pending[key]) begin
      for (int i = 0; i < pending[key].size(); i++)
        maybe[key].push_back(pending[key][i]);
      maybe_count += pending[key].size();
    end
    pending.delete();
    pending_count = 0;
    settle_after(400.0);
  endfunction

  // Runs at the first mem_clk falling edge after the device has seen a reset edge, just after the
  // log pass that took any client write finished at that reset edge. Such a write cannot have
  // returned its completion, so it is counted for certain. A write finished before the fall may
  // or may not have crossed back, because the completion delay is not specified, so DROPPED may
  // count it or not for 1000 ns, which is far above any crossing delay.
  function automatic void mem_reset_accounting();
    int lost;
    int recent;
    lost = pending_count + client_writes_now;
    foreach (pending[key]) begin
      if (pending[key].size() > 0)
        add_version(key, model_burst(key));
    end
    pending.delete();
    pending_count = 0;
    recent = -client_writes_now;
    foreach (confirm_times[i])
      if (confirm_times[i] > mem_reset_fall - 1000.0)
        recent++;
    dropped_min += lost;
    dropped_max += lost + recent;
    if (trace)
      $display("%t mem reset drops %0d to %0d write bursts", $realtime, lost, lost + recent);
    foreach (mc_expect[i])
      mc_may_error[mc_expect[i].request] = 1;
  endfunction

  // Each pulse starts a little after the caller's time, so that it never lands on the clock edge
  // at which the caller woke up.
  task automatic core_reset_pulse(int cycles = 16);
    #0.37ns;
    if (trace)
      $display("%t core reset for %0d cycles", $realtime, cycles);
    core_rst_n = 1'b0;
    core_side_flush();
    #(cycles * core_period_ns * 1ns);
    core_rst_n = 1'b1;
    core_cfg = applied;
  endtask

  task automatic mem_reset_pulse(int cycles = 16);
    #0.37ns;
    if (trace)
      $display("%t mem reset for %0d cycles", $realtime, cycles);
    mem_rst_n = 1'b0;
    mem_reset_fall = $realtime;
    mem_reset_event = 1;
    powerups_before = u_sdram.powerups;
    foreach (mc_expect[i])
      mc_may_error[mc_expect[i].request] = 1;
    #(cycles * mem_period_ns * 1ns);
    mem_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles = 16);
    #0.37ns;
    if (trace)
      $display("%t cfg reset for %0d cycles", $realtime, cycles);
    cfg_rst_n = 1'b0;
    regs_ref = reset_regs();
    dropped_min = 0;
    dropped_max = 0;
    #(cycles * core_period_ns * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  function automatic void all_reset_state();
    applied = reset_regs();
    regs_ref = reset_regs();
    core_cfg = reset_regs();
    u_sdram.holding = reset_regs();
    u_sdram.apply_pending = 0;
    apply_window = 0;
    apply_outstanding = 0;
  endfunction

  // Waits on an edge so that the reset arrives at a chosen phase of the clock.
  task automatic at_core_phase(real offset_ns);
    @(posedge core_clk);
    #(offset_ns * 1ns);
  endtask

  // BRING-UP
  // With fast set, INIT.WAIT is shortened by an apply while mem_rst_n is still held, so the
  // mem domain takes the new holding set at release.
  task automatic bring_up(bit fast, reg_set_t r);
    // The resets fall after time zero, so that every asynchronous clear sees an edge.
    #(1ns);
    core_rst_n = 0;
    mem_rst_n = 0;
    cfg_rst_n = 0;
    all_reset_state();
    #(400 * 1ns);
    started = 1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    mem_reset_fall = $realtime;
    powerups_before = u_sdram.powerups;
    cfg_wait(4);
    if (fast)
      apply_config_in_reset(r);
    mem_rst_n = 1;
    wait_sdram_ready(fast ? 20000 : 60000);
  endtask

  task automatic apply_config_in_reset(reg_set_t r);
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_sdram_ready(int limit_cfg);
    logic [31:0] status;
    int n;
    n = 0;
    while (u_sdram.powerups <= powerups_before && n < limit_cfg) begin
      cfg_wait();
      n++;
    end
    need(u_sdram.powerups > powerups_before, "power-up sequence did not finish");
    powerups_before = u_sdram.powerups;
    n = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      n++;
    end while ((status[0] || !status[1] || status[2]) && n < 200);
    need(status[2:0] == 3'b010, $sformatf("STATUS 0x%08h after power-up", status));
    apply_window = 0;
    apply_outstanding = 0;
  endtask

  // TRAFFIC
  int mc_queue_limit = 2;
  int rw_queue_limit = 2;
  bit pause_traffic = 0;

  function automatic rect_t random_rect(int frame, bit narrow);
    rect_t r;
    int mbw;
    int mbh;
    int rows;
    mbw = frame_mbw(core_cfg);
    mbh = frame_mbh(core_cfg);
    if (mbh > 60) mbh = 60;
    r.frame = 2'(frame);
    r.plane = 1'($urandom_range(1));
    r.cols = 2'(narrow ? $urandom_range(1) : $urandom_range(3));
    r.pairs = 5'(narrow ? $urandom_range(r.plane ? 3 : 7) : $urandom_range(r.plane ? 9 : 15));
    r.pair = 3'($urandom_range(7));
    rows = (int'(r.plane ? r.pair[1:0] : r.pair) + int'(r.pairs)) / (r.plane ? 4 : 8) + 1;
    r.mbx = 7'($urandom_range(mbw - 1 - int'(r.cols)));
    r.mby = 6'($urandom_range(mbh - rows));
    return r;
  endfunction

  task automatic push_mc(rect_t r, longint not_before = 0);
    while (mc_todo.size() >= mc_queue_limit || pause_traffic) @(posedge core_clk);
    mc_todo.push_back('{rect: r, not_before: not_before});
  endtask

  task automatic push_rw(rect_t r);
    while (rw_todo.size() >= rw_queue_limit || pause_traffic) @(posedge core_clk);
    rw_todo.push_back(r);
  endtask

  task automatic push_me(int op, int frame = 0, int mbx = 0, int mby = 0, int x = 0, int y = 0);
    while (me_todo.size() >= 4 || pause_traffic) @(posedge core_clk);
    me_todo.push_back('{op: 2'(op), frame: 2'(frame), mbx: 7'(mbx), mby: 6'(mby), x: 8'(x), y: 6'(y)});
  endtask

  task automatic push_me_reads(int count);
    for (int i = 0; i < count; i++)
      push_me(0, 0, 0, 0, $urandom_range(128), $urandom_range(47));
  endtask

  // MC reads from frames 0 and 1; writes go to frame 1 and the search window reads frame 0 or 2.
  task automatic random_mc(int count, bit narrow = 0);
    for (int i = 0; i < count; i++)
      push_mc(random_rect($urandom_range(1), narrow));
  endtask

  task automatic random_rw(int count, bit narrow = 1);
    for (int i = 0; i < count; i++)
      push_rw(random_rect(1, narrow));
  endtask

  task automatic random_me(int rounds);
    for (int i = 0; i < rounds; i++) begin
      int mbw;
      int mbh;
      mbw = frame_mbw(core_cfg);
      mbh = frame_mbh(core_cfg);
      push_me(1, 2 * $urandom_range(1), $urandom_range(mbw - 1), $urandom_range((mbh > 63 ? 63 : mbh) - 1));
      push_me_reads($urandom_range(4, 12));
      repeat ($urandom_range(2)) begin
        push_me(2);
        push_me_reads($urandom_range(2, 8));
      end
    end
  endtask

  task automatic random_traffic(int mc_count, int rw_count, int me_rounds);
    fork
      random_mc(mc_count);
      random_rw(rw_count);
      random_me(me_rounds);
    join
  endtask

  function automatic bit clients_idle();
    return mc_todo.size() == 0 && me_todo.size() == 0 && rw_todo.size() == 0 && !mc_req_valid && !me_req_valid &&
           !rw_req_valid && !rw_data_valid && rw_beats.size() == 0;
  endfunction

  task automatic drain(int limit = 40000);
    int n;
    if (trace)
      $display("%t drain", $realtime);
    n = 0;
    while (n < limit && !(clients_idle() && mc_expect.size() == 0 && me_expect.size() == 0 && pending_count == 0)) begin
      @(posedge core_clk);
      n++;
    end
    need(n < limit, $sformatf("traffic did not drain: %0d MC beats, %0d ME responses, %0d writes outstanding",
                              mc_expect.size(), me_expect.size(), pending_count));
    if (n >= limit)
      finish_run();
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // DROPPED saturates at 65535.
  task automatic check_dropped();
    logic [31:0] value;
    int low;
    int high;
    low = dropped_min > 65535 ? 65535 : dropped_min;
    high = dropped_max > 65535 ? 65535 : dropped_max;
    reg_read(ADDR_DROPPED, value);
    need(int'(value[15:0]) >= low && int'(value[15:0]) <= high && value[31:16] == 16'h0,
         $sformatf("DROPPED reads %0d, expected %0d to %0d", value, low, high));
  endtask

  function automatic reg_set_t fast_regs();
    reg_set_t r;
    r = reset_regs();
    r.init = 32'd24;
    return r;
  endfunction

  // Timing above the reset values, CAS latency 2 and moved base rows, so that a domain that
  // falls back to the reset values breaks a rule or reads the wrong data.
  function automatic reg_set_t slow_regs();
    reg_set_t r;
    r = fast_regs();
    r.timing0 = make_timing0(2, 5, 5, 11, 16, 4, 4);
    r.timing1 = make_timing1(14, 600);
    for (int f = 0; f < 4; f++) begin
      r.luma[f] = 32'(1024 + 512 * f);
      r.chroma[f] = 32'(1280 + 512 * f);
    end
    return r;
  endfunction

  // TESTS
  task automatic test_workload();
    int mb_count;
    int mbx0;
    int mby;
    real figure;
    mb_count = 20;
    mbx0 = 4;
    mby = 2;
    bring_up(0, reset_regs());
    mc_queue_limit = 4;
    rw_queue_limit = 4;
    u_sdram.measure = 1;
    fork
      begin
        push_me(1, 0, mbx0, mby);
        push_me_reads(32);
        for (int k = 1; k < mb_count; k++) begin
          push_me(2);
          push_me_reads(32);
        end
      end
      for (int k = 0; k < mb_count; k++) begin
        int x;
        int y;
        rect_t r;
        while (me_advances < k - 1) @(posedge core_clk);
        x = 16 * (mbx0 + k) - 2 + $urandom_range(28) - 14;
        y = 16 * mby - 2 + $urandom_range(28) - 14;
        r = '0;
        r.frame = 0;
        r.plane = 0;
        r.mbx = 7'(x / 16);
        r.mby = 6'(y / 16);
        r.pair = 3'((y % 16) / 2);
        r.cols = 2'((x + 20) / 16 - x / 16);
        r.pairs = 5'((y + 20) / 2 - y / 2);
        push_mc(r);
        x = x / 2;
        y = y / 2;
        r.plane = 1;
        r.mbx = 7'(x / 8);
        r.mby = 6'(y / 8);
        r.pair = 3'((y % 8) / 2);
        r.cols = 2'((x + 8) / 8 - x / 8);
        r.pairs = 5'((y + 8) / 2 - y / 2);
        push_mc(r);
      end
      for (int k = 0; k < mb_count; k++) begin
        rect_t r;
        while (me_advances < k - 1) @(posedge core_clk);
        r = '0;
        r.frame = 1;
        r.mbx = 7'(mbx0 + k);
        r.mby = 6'(mby);
        r.pairs = 5'd7;
        push_rw(r);
        r.plane = 1;
        r.pairs = 5'd3;
        push_rw(r);
      end
    join
    drain();
    u_sdram.measure = 0;
    figure = real'(u_sdram.measure_last - u_sdram.measure_first + 8) / real'(u_sdram.measure_bursts);
    $display("workload: %0d bursts in %0d mem_clk cycles, %0d ME READs timed", u_sdram.measure_bursts,
             u_sdram.measure_last - u_sdram.measure_first + 8, me_latency_count);
    $display("FIGURE mem_cycles_per_burst %0.2f", figure);
    $display("FIGURE me_hit_latency_cycles %0d", me_latency_max);
    need(figure <= 10.0, $sformatf("workload took %0.2f mem_clk cycles a burst, more than 10", figure));
    need(u_sdram.measure_bursts >= 1200, "workload moved too few bursts");
    need(me_latency_count >= 500, "workload timed too few ME READs");
  endtask

  task automatic test_backpressure();
    bring_up(1, fast_regs());
    mc_gap_pct = 40;
    me_gap_pct = 40;
    rw_gap_pct = 40;
    rw_data_gap_pct = 40;
    mc_rsp_ready_pct = 50;
    me_rsp_ready_pct = 50;
    axi_ready_pct = 50;
    axi_lag_max = 3;
    mc_queue_limit = 3;
    rw_queue_limit = 3;
    fork
      random_traffic(40, 30, 12);
      for (int i = 0; i < 30; i++)
        reg_check(ADDR_TIMING0 + 12'(4 * $urandom_range(5)));
    join
    drain();
    need(mc_beats >= 1000 && me_responses >= 100 && rw_bursts >= 100, "backpressure moved too little");
  endtask

  task automatic write_then_read(rect_t r, int distance);
    int request;
    request = rw_requests;
    push_rw(r);
    while (rw_request_beats.exists(request) || rw_requests == request || rw_beats.size() > 0) @(posedge core_clk);
    push_mc(r, rw_last_beat + distance);
  endtask

  task automatic test_order();
    rect_t r;
    bring_up(1, fast_regs());

    // MC read 8 or more cycles after the write's last beat
    for (int i = 0; i < 24; i++) begin
      r = '0;
      r.frame = 1;
      r.plane = 1'(i % 2);
      r.mbx = 7'(3 * i);
      r.mby = 6'(i % 7);
      r.pair = 3'(i % 8);
      r.pairs = 5'(i % 3);
      r.cols = 2'(i % 2);
      write_then_read(r, 8 + (i % 4));
    end
    drain();

    // write then write, then read
    for (int i = 0; i < 12; i++) begin
      r = '0;
      r.frame = 1;
      r.mbx = 7'(40 + i);
      r.mby = 6'(20 + i % 3);
      r.pair = 3'(i);
      push_rw(r);
      push_rw(r);
      write_then_read(r, 8);
    end
    drain();

    // read and write of one burst meeting in the queue
    for (int i = 0; i < 12; i++) begin
      r = '0;
      r.frame = 1;
      r.plane = 1'(i % 2);
      r.mbx = 7'(60 + i);
      r.mby = 6'(30);
      r.pair = 3'(i % 4);
      push_mc(r);
      push_rw(r);
      push_mc(r);
      write_then_read(r, $urandom_range(7));
      push_mc(r, core_cyc + 60);
    end
    drain();

    // search-window fill after a reconstruction write
    for (int i = 0; i < 3; i++) begin
      r = '0;
      r.frame = 0;
      r.mbx = 7'(20 + 10 * i);
      r.mby = 6'(5 + i);
      r.cols = 2'd3;
      r.pairs = 5'd15;
      push_rw(r);
      while (rw_beats.size() > 0 || rw_todo.size() > 0 || rw_req_valid) @(posedge core_clk);
      wait_cycles(8);
      push_me(1, 0, 22 + 10 * i, 6 + i);
      for (int y = 0; y < 48; y += 3)
        for (int x = 0; x <= 128; x += 32)
          push_me(0, 0, 0, 0, x, y);
      drain();
    end

    // write backlog deeper than the write buffer, with MC reads and window fills in between
    rw_queue_limit = 4;
    fork
      for (int i = 0; i < 4; i++) begin
        r = '0;
        r.frame = 1;
        r.mbx = 7'(8 * i);
        r.mby = 6'(40);
        r.cols = 2'd3;
        r.pairs = 5'd31;
        push_rw(r);
      end
      random_mc(40, 1);
      begin
        wait_cycles(200);
        random_me(8);
      end
    join
    drain();
    $display("order: at most %0d write bursts waited for the SDRAM", pending_max);
    need(mc_beats >= 300 && rw_bursts >= 580 && me_checked >= 100, "order test checked too little");
  endtask

  task automatic test_me_edges();
    reg_set_t r;
    r = fast_regs();
    r.frame = make_frame(7, 4);
    bring_up(1, r);

    // READ in the first cycle after START, x = 128 on every row
    push_me(1, 0, 0, 0);
    for (int y = 0; y < 48; y++)
      push_me(0, 0, 0, 0, 128, y);
    push_me_reads(16);

    // ADVANCE across the right edge, with READs right behind
    for (int k = 0; k < 9; k++) begin
      push_me(2);
      push_me(0, 0, 0, 0, 128, 47 - k);
      push_me(0, 0, 0, 0, 0, k);
      push_me_reads(6);
    end

    // corners and reserved op
    push_me(1, 2, 6, 3);
    for (int y = 0; y < 48; y += 5)
      for (int x = 0; x <= 128; x += 16)
        push_me(0, 0, 0, 0, x, y);
    push_me(3, 1, 1, 1, 5, 5);
    push_me(0, 0, 0, 0, 128, 0);
    push_me(0, 0, 0, 0, 200, 50);
    push_me(1, 0, 3, 1);
    push_me(2);
    push_me(2);
    push_me_reads(24);
    push_me(1, 2, 1, 2);
    push_me(0, 0, 0, 0, 0, 0);
    push_me(0, 0, 0, 0, 128, 47);
    push_me_reads(24);
    drain();
    need(me_checked >= 250 && me_starts >= 4 && me_advances >= 11, "ME edge test checked too little");
  endtask

  task automatic test_apply();
    reg_set_t r;
    bring_up(1, fast_regs());
    random_traffic(10, 8, 3);

    // CAS latency 2, shorter timing, MC traffic through the apply
    r = fast_regs();
    r.timing0 = make_timing0(2, 2, 2, 5, 7, 1, 1);
    r.timing1 = make_timing1(8, 400);
    drain();
    fork
      apply_config(r);
      begin
        wait (apply_window);
        random_mc(6);
      end
    join
    drain();
    random_traffic(10, 8, 3);

    // CAS latency 3, longer timing, new base rows and frame size
    r.timing0 = make_timing0(3, 4, 4, 9, 13, 3, 3);
    r.timing1 = make_timing1(12, 900);
    r.frame = make_frame(40, 30);
    for (int f = 0; f < 4; f++) begin
      r.luma[f] = 32'(3000 + 700 * f);
      r.chroma[f] = 32'(6000 + 400 * f);
    end
    drain();
    fork
      apply_config(r);
      begin
        wait (apply_window);
        random_mc(6);
      end
    join
    drain();
    random_traffic(10, 8, 3);

    // CAS latency 2 again, then back to the reset values
    r.timing0 = make_timing0(2, 3, 3, 7, 10, 2, 2);
    drain();
    apply_config(r);
    random_traffic(10, 8, 3);
    drain();
    apply_config(fast_regs());
    random_traffic(8, 6, 2);
    drain();
    need(u_sdram.cl_reads[2] >= 100 && u_sdram.cl_reads[3] >= 100, "apply test read too little at each CAS latency");
    need(u_sdram.mode_loads >= 5 && mc_beats >= 800, "apply test checked too little");
  endtask

  // One access on every port in the first cycle after a reset ends.
  task automatic access_after_reset(int frame_me);
    rect_t r;
    r = random_rect(0, 1);
    mc_todo.push_back('{rect: r, not_before: 0});
    rw_todo.push_back(random_rect(1, 1));
    me_todo.push_back('{op: 2'd1, frame: 2'(frame_me), mbx: 7'd9, mby: 6'd4, x: 8'd0, y: 6'd0});
    me_todo.push_back('{op: 2'd0, frame: 2'd0, mbx: 7'd0, mby: 6'd0, x: 8'd100, y: 6'd20});
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bring_up(1, slow_regs());
    for (int i = 0; i < 4; i++) begin
      fork
        random_traffic(12, 10, 3);
        begin
          wait_cycles(150 + 97 * i);
          at_core_phase(2.0 + 1.1 * i);
          core_reset_pulse(16);
          @(posedge core_clk);
          access_after_reset(0);
        end
      join
      drain();
    end
    core_reset_pulse(16);
    cfg_wait();
    reg_read(ADDR_TIMING0, value);
    need(value == slow_regs().timing0, "TIMING0 changed by core reset");
    random_traffic(10, 8, 2);
    drain();
    check_dropped();
    check_all_registers();
    need(mc_beats >= 800 && me_checked >= 40 && rw_bursts >= 50 && reset_checks >= 60,
         "core reset test checked too little");
  endtask

  task automatic test_mem_reset();
    logic [31:0] value;
    bring_up(1, slow_regs());
    mc_queue_limit = 3;
    for (int i = 0; i < 4; i++) begin
      fork
        random_traffic(14, 12, 3);
        begin
          wait_cycles(200 + 83 * i);
          #((0.7 + 2.3 * i) * 1ns);
          mem_reset_pulse(16);
          @(posedge core_clk);
          access_after_reset(0);
        end
      join
      drain();
      wait_sdram_ready(5000);
      check_dropped();
    end
    reg_write(ADDR_DROPPED, 32'h0);
    reg_read(ADDR_DROPPED, value);
    need(value == 32'h0, "DROPPED not cleared by a write");
    random_traffic(6, 4, 2);
    drain();
    need(u_sdram.powerups == 5, $sformatf("%0d power-up sequences, expected 5", u_sdram.powerups));
    need(mc_beats >= 800 && me_checked >= 40 && rw_bursts >= 50 && mc_error_beats > 0,
         "mem reset test checked too little");
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [1:0] resp;
    reg_set_t r;
    bring_up(1, slow_regs());
    for (int i = 0; i < 3; i++) begin
      fork
        random_traffic(10, 8, 2);
        begin
          wait_cycles(120 + 50 * i);
          axi_quiet();
          at_core_phase(1.5 + 2.0 * i);
          cfg_reset_pulse(16);
          axi_hold = 0;
          axi_read(ADDR_TIMING0, value, resp, 0);
          need(resp == RESP_OKAY && value == reset_regs().timing0,
               $sformatf("first read after cfg reset: 0x%08h resp %b", value, resp));
        end
      join
      drain();
      check_all_registers();
    end

    // cfg reset during an apply
    r = slow_regs();
    r.timing0 = make_timing0(3, 4, 4, 10, 14, 3, 3);
    for (int f = 0; f < 4; f++)
      r.luma[f] = 32'(4000 + 300 * f);
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
    at_core_phase(2.0);
    cfg_reset_pulse(16);
    wait_apply_done();
    check_all_registers();
    random_traffic(12, 8, 3);
    drain();
    need(mc_beats >= 500 && me_checked >= 30 && rw_bursts >= 30, "cfg reset test checked too little");
  endtask

  task automatic test_reset_sweep();
    rect_t read_rect;
    rect_t write_rect;
    int span;
    longint accepted;
    int requests;
    bring_up(1, fast_regs());

    // Base latency of one burst from acceptance to the last beat
    read_rect = '0;
    read_rect.mbx = 7'd50;
    read_rect.mby = 6'd10;
    requests = mc_requests;
    push_mc(read_rect);
    while (mc_requests == requests) @(posedge core_clk);
    accepted = core_cyc;
    drain();
    span = int'(mc_last_done[requests] - accepted) + 4;
    $display("reset sweep: one burst takes %0d core cycles from acceptance to the last beat", span - 4);
    need(span > 8 && span < 200, "single burst latency out of range");
    if (span > 80) span = 80;

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < span; k++) begin
        read_rect = '0;
        read_rect.frame = 2'(k % 2);
        read_rect.mbx = 7'(k + 4 * kind);
        read_rect.mby = 6'(3 * kind + k % 3);
        read_rect.pair = 3'(k % 8);
        write_rect = read_rect;
        write_rect.frame = 1;
        write_rect.mby = 6'(40 + kind);
        requests = mc_requests;
        push_mc(read_rect);
        push_rw(write_rect);
        while (mc_requests == requests) @(posedge core_clk);
        wait_cycles(k);
        #((0.4 + 0.37 * (k % 23)) * 1ns);
        case (kind)
          0: core_reset_pulse(16);
          1: mem_reset_pulse(16);
          default: cfg_reset_pulse(16);
        endcase
        @(posedge core_clk);
        if (kind == 1)
          wait_sdram_ready(4000);
        drain();
        push_mc(read_rect);
        push_mc(write_rect);
        drain();
        if (kind == 1)
          check_dropped();
      end
    end
    need(mc_beats >= 3 * span * 8 && reset_checks >= span * 10, "reset sweep checked too little");
  endtask

  task automatic test_reset_all();
    int gap;
    bring_up(1, fast_regs());
    random_traffic(10, 8, 3);

    // all three together at their minimum lengths
    random_traffic($urandom_range(4, 10), 4, 1);
    fork
      random_traffic(8, 6, 2);
      begin
        wait_cycles($urandom_range(50, 300));
        #0.37ns;
        core_rst_n = 0;
        mem_rst_n = 0;
        cfg_rst_n = 0;
        mem_reset_fall = $realtime;
        mem_reset_event = 1;
        powerups_before = u_sdram.powerups;
        foreach (mc_expect[i])
          mc_may_error[mc_expect[i].request] = 1;
        core_side_flush();
        all_reset_state();
        #(16 * core_period_ns * 1ns);
        core_rst_n = 1;
        cfg_rst_n = 1;
        core_cfg = applied;
        #((16 * mem_period_ns - 16 * core_period_ns) * 1ns);
        mem_rst_n = 1;
      end
    join
    drain();
    wait_sdram_ready(20000);
    check_all_registers();
    apply_config(fast_regs());
    random_traffic(8, 6, 2);
    drain();

    // overlapping pairs
    for (int pair = 0; pair < 3; pair++) begin
      fork
        random_traffic(8, 6, 2);
        begin
          wait_cycles($urandom_range(50, 300));
          gap = $urandom_range(12);
          case (pair)
            0: fork
                 core_reset_pulse(16);
                 begin wait_cycles(gap); mem_reset_pulse(16); end
               join
            1: begin
                 axi_quiet();
                 fork
                   mem_reset_pulse(16);
                   begin wait_cycles(gap); cfg_reset_pulse(16); end
                 join
                 axi_hold = 0;
               end
            default: begin
                 axi_quiet();
                 fork
                   cfg_reset_pulse(16);
                   begin wait_cycles(gap); core_reset_pulse(16); end
                 join
                 axi_hold = 0;
               end
          endcase
          @(posedge core_clk);
          access_after_reset(2);
        end
      join
      drain();
      if (pair < 2)
        wait_sdram_ready(5000);
      check_all_registers();
      if (pair >= 1)
        apply_config(fast_regs());
      random_traffic(6, 4, 1);
      drain();
    end
    need(mc_beats >= 800 && me_checked >= 40 && u_sdram.powerups >= 4, "reset_all test checked too little");
  endtask

  // The older READ waits for its row while WRITE hits to another bank keep arriving below the
  // device's burst rate. Against its idle latency it may lose the burst on the pins and the at most
  // two older hits in the queue (3 x 8 cycles), a few command slots to the hits while its PRECHARGE
  // and ACTIVATE wait (4) and one refresh (tRFC + 40). A pick that prefers younger hits makes it
  // wait for the whole hit stream instead, over 400 cycles.
  task automatic test_starvation();
    reg_set_t r;
    rect_t hit_rect;
    rect_t open_rect;
    rect_t miss_rect;
    int idle_latency;
    int bound;
    int requests;
    int key;
    r = fast_regs();
    r.timing0 = make_timing0(3, 3, 3, 5, 8, 2, 2);
    bring_up(1, r);

    // Group (gx 0, gy 0) lies in bank 0 and group (gx 1, gy 0) in bank 1, and each frame has its own rows.
    hit_rect = '0;
    hit_rect.frame = 1;
    hit_rect.mbx = 7'd4;
    hit_rect.cols = 2'd3;
    hit_rect.pairs = 5'd15;
    open_rect = '0;
    open_rect.frame = 0;
    miss_rect = '0;
    miss_rect.frame = 2;

    // idle latency of a row miss: open the row of frame 0, then read frame 2 in the same bank
    push_mc(open_rect);
    drain();
    requests = mc_requests;
    push_mc(miss_rect);
    while (mc_requests == requests) @(posedge core_clk);
    key = burst_address(core_cfg, 2, 0, 0, 0, 0);
    wait_sdram_read(key, 2000, idle_latency);
    drain();
    bound = idle_latency + 3 * 8 + 4 + t_rfc(r) + 40;
    $display("starvation: idle row-miss latency %0d mem_clk cycles, bound %0d", idle_latency, bound);

    for (int i = 0; i < 3; i++) begin
      int latency;
      push_mc(open_rect);
      drain();
      rw_data_gap_pct = 60;
      fork
        begin
          push_rw(hit_rect);
          push_rw(hit_rect);
        end
        begin
          while (rw_beats_sent < 60 + 512 * i) @(posedge core_clk);
          requests = mc_requests;
          push_mc(miss_rect);
          while (mc_requests == requests) @(posedge core_clk);
          wait_sdram_read(key, 5000, latency);
          $display("starvation: row miss served after %0d mem_clk cycles", latency);
          need(latency <= bound, $sformatf("older READ waited %0d mem_clk cycles, bound %0d", latency, bound));
          need(rw_beats.size() > 64, "write hits stopped before the older READ was served");
        end
      join
      drain();
      rw_data_gap_pct = 0;
    end
    need(mc_beats >= 16 && rw_bursts >= 300, "starvation test checked too little");

    // idle row misses
    // An MC request takes about 14 mem_clk cycles to reach the pins, so 8 + tWR and tRAS are set
    // above that, one at a time. With shorter rules the PRECHARGE would wait for the request.
    r.timing0 = make_timing0(3, 3, 3, 7, 10, 2, 7);
    apply_config(r);
    row_miss_latency(1);
    r.timing0 = make_timing0(3, 3, 3, 20, 23, 2, 2);
    apply_config(r);
    row_miss_latency(0);
  endtask

  // Mem_clk cycles from now to the SDRAM READ of a burst.
  task automatic wait_sdram_read(int unsigned key, int limit, output int latency);
    longint start;
    bit seen;
    start = mem_cyc;
    seen = 0;
    while (!seen && mem_cyc - start < limit) begin
      @(posedge mem_clk);
      #1ns;
      foreach (u_sdram.read_log[i])
        if (u_sdram.read_log[i].key == key)
          seen = 1;
    end
    latency = int'(mem_cyc - start);
    need(seen, $sformatf("burst 0x%06h never read", key));
  endtask

  // Device cycle of the first command of a kind on bank 0 after a given cycle.
  task automatic wait_bank_command(string command, longint after, int limit, output longint stamp);
    int n;
    n = 0;
    do begin
      case (command)
        "PRECHARGE": stamp = u_sdram.last_pre[0];
        "ACTIVATE":  stamp = u_sdram.last_act[0];
        "READ":      stamp = u_sdram.last_read[0];
        default:     stamp = u_sdram.last_write[0];
      endcase
      if (stamp <= after) begin
        @(posedge mem_clk);
        #1ns;
        n++;
      end
    end while (stamp <= after && n < limit);
  endtask

  // A READ to another row of bank 0 right after a WRITE or READ there, with nothing else queued
  // and no refresh due. The sequence starts just after an AUTO REFRESH, so that tREFI cannot end
  // inside it and the controller has been through a refresh since the last apply.
  task automatic row_miss_latency(bit after_write);
    rect_t first_rect;
    rect_t miss_rect;
    reg_set_t t;
    int refreshes;
    longint refresh_cycle;
    int n;
    longint column;
    longint first_activate;
    longint precharge;
    longint activate;
    longint precharge_bound;
    longint activate_bound;
    string kind;

    drain();
    refreshes = u_sdram.refreshes;
    n = 0;
    while (u_sdram.refreshes == refreshes && n < 70000) begin
      @(posedge mem_clk);
      n++;
    end
    need(n < 70000, "no AUTO REFRESH before the row miss check");
    repeat (2) @(posedge mem_clk);
    refreshes = u_sdram.refreshes;
    refresh_cycle = u_sdram.last_ref;
    t = u_sdram.active;

    // first access, then the row miss once its column command is on the pins
    first_rect = '0;
    first_rect.frame = after_write ? 2'd1 : 2'd0;
    miss_rect = '0;
    miss_rect.frame = 2'd2;
    kind = after_write ? "WRITE" : "READ";
    column = after_write ? u_sdram.last_write[0] : u_sdram.last_read[0];
    if (after_write)
      push_rw(first_rect);
    else
      push_mc(first_rect);
    wait_bank_command(kind, column, 2000, column);
    first_activate = u_sdram.last_act[0];
    push_mc(miss_rect);
    wait_bank_command("PRECHARGE", column, 500, precharge);
    wait_bank_command("ACTIVATE", precharge, 500, activate);

    // bounds: the PRECHARGE at most 2 cycles after its rule allows it, the ACTIVATE exactly when
    // tRP or tRC allows it
    precharge_bound = column + 8 + (after_write ? t_wr(t) : 0);
    if (first_activate + t_ras(t) > precharge_bound)
      precharge_bound = first_activate + t_ras(t);
    precharge_bound += 2;
    activate_bound = precharge + t_rp(t);
    if (first_activate + t_rc(t) > activate_bound)
      activate_bound = first_activate + t_rc(t);
    $display("row miss after a %s: PRECHARGE %0d cycles after it (at most %0d), ACTIVATE %0d cycles after the PRECHARGE (at most %0d)",
             kind, precharge - column, precharge_bound - column, activate - precharge, activate_bound - precharge);
    need(first_activate > refresh_cycle && column > first_activate && precharge > column && activate > precharge,
         $sformatf("row miss after a %s: commands on bank 0 not seen in order", kind));
    need(precharge <= precharge_bound,
         $sformatf("row miss after a %s: PRECHARGE %0d cycles after it, at most %0d allowed", kind,
                   precharge - column, precharge_bound - column));
    need(activate <= activate_bound,
         $sformatf("row miss after a %s: ACTIVATE %0d cycles after the PRECHARGE, at most %0d allowed", kind,
                   activate - precharge, activate_bound - precharge));
    need(u_sdram.refreshes == refreshes, $sformatf("row miss after a %s: AUTO REFRESH inside the window", kind));
    drain();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] resp2;
    reg_set_t r;
    logic [11:0] unused [6] = '{12'h00C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'hFFC};
    core_rst_n = 0;
    mem_rst_n = 0;
    cfg_rst_n = 0;
    all_reset_state();
    #(400 * 1ns);
    started = 1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    mem_reset_fall = $realtime;
    powerups_before = u_sdram.powerups;
    cfg_wait(8);

    // reset values and status while mem_rst_n is held
    check_all_registers();
    reg_read(ADDR_STATUS, status);
    need(status[1:0] == 2'b00 && status[2] == 1'b1 && status[31:3] == '0,
         $sformatf("STATUS 0x%08h while mem_rst_n is held", status));
    reg_read(ADDR_DROPPED, value);
    need(value == 32'h0, "DROPPED not 0 after reset");

    // read-back, strobes and unused addresses
    for (logic [11:0] a = ADDR_TIMING0; a <= ADDR_CHROMA + 12'h00C; a += 12'h004) begin
      reg_write(a, $urandom());
      reg_check(a);
      reg_write(a, $urandom(), 4'(1 << $urandom_range(3)));
      reg_check(a);
      reg_write(a, $urandom(), 4'b1010);
      reg_check(a);
    end
    foreach (unused[i]) begin
      logic [11:0] a;
      a = unused[i];
      axi_write(a, 32'hFFFF_FFFF, 4'hF, resp);
      need(resp == RESP_DECERR, $sformatf("write of unused 0x%03h answered %b", a, resp));
      axi_read(a, value, resp);
      need(resp == RESP_DECERR && value == 32'h0, $sformatf("read of unused 0x%03h: 0x%08h %b", a, value, resp));
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, status);
    need(status[2:0] == 3'b100, "STATUS changed by a write");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_read(ADDR_CTRL, value);
    need(value == 32'h0, "CTRL does not read 0");

    // address before data, data before address, both channels at once, back to back
    axi_write(ADDR_INIT, 32'h0000_1234, 4'hF, resp, 0, 3);
    need(resp == RESP_OKAY, "write with late data");
    reg_check(ADDR_INIT);
    axi_write(ADDR_FRAME, 32'h0000_2A33, 4'hF, resp, 3, 0);
    need(resp == RESP_OKAY, "write with late address");
    reg_check(ADDR_FRAME);
    for (int i = 0; i < 8; i++) begin
      fork
        axi_write(ADDR_LUMA + 12'(4 * (i % 4)), $urandom(), 4'hF, resp, 0, 0);
        axi_read(ADDR_TIMING1, value, resp2, 0);
      join
      need(resp == RESP_OKAY && resp2 == RESP_OKAY && value == regs_ref.timing1, "write and read at once");
      reg_check(ADDR_LUMA + 12'(4 * (i % 4)));
    end
    for (int i = 0; i < 6; i++)
      reg_write(ADDR_CHROMA + 12'(4 * (i % 4)), $urandom());
    for (int i = 0; i < 6; i++)
      reg_check(ADDR_CHROMA + 12'(4 * (i % 4)));

    // a configuration applied while mem_rst_n is held
    r = slow_regs();
    apply_config_in_reset(r);
    wait_cycles(60);
    reg_read(ADDR_STATUS, status);
    need(status[2:0] == 3'b101, $sformatf("STATUS 0x%08h after an apply while mem_rst_n is held", status));
    mem_rst_n = 1;
    wait_sdram_ready(20000);
    random_mc(12);
    drain();

    // written but not applied: a mem reset must bring back the applied set
    r = fast_regs();
    r.init = 32'd400;
    r.timing0 = make_timing0(3, 1, 1, 2, 3, 1, 1);
    for (int f = 0; f < 4; f++)
      r.luma[f] = 32'(7000 + f);
    write_registers(r);
    #0.37ns;
    mem_rst_n = 0;
    mem_reset_fall = $realtime;
    mem_reset_event = 1;
    powerups_before = u_sdram.powerups;
    wait_cycles(40);
    reg_read(ADDR_STATUS, status);
    need(status[2:0] == 3'b100, $sformatf("STATUS 0x%08h during a long mem reset", status));
    mem_rst_n = 1;
    wait_sdram_ready(20000);
    check_all_registers();
    random_mc(12);
    random_rw(6);
    drain();
    reg_write(ADDR_DROPPED, 32'h0);
    reg_read(ADDR_DROPPED, value);
    need(value == 32'h0, "DROPPED not cleared by a write");
    need(axi_accesses >= 150 && mc_beats >= 100, "AXI test checked too little");
  endtask

  // RESET WINDOW AND HOLD RESET TESTS
  int window_mc = 0;
  int window_started = 0;                // first beat taken in the window
  int window_held = 0;                   // request taken in the window, data held back
  int window_started_at [5] = '{default: 0};
  int window_held_at [5] = '{default: 0};
  int hold_cases = 0;
  int hold_cleared = 0;
  int hold_kept = 0;
  int hold_long = 0;
  real hold_core_edge = 0.0;
  real hold_core_phase_min = 100.0;
  real hold_core_phase_max = -1.0;

  always @(posedge core_clk)
    hold_core_edge = $realtime;

  // The MC read is presented to reach its port at the given core_clk rising edge after mem_rst_n
  // falls, 1 being the first edge after the fall and 0 the last one before it. The write request
  // and its data are placed by kind:
  // * WINDOW_TOGETHER, the request one edge earlier with its data straight behind it
  // * WINDOW_EARLY, the request at edge -2 and its first beat at the given edge
  // * WINDOW_HELD, the request at the given edge and its data only after mem_rst_n has risen
  localparam int WINDOW_TOGETHER = 0;
  localparam int WINDOW_EARLY = 1;
  localparam int WINDOW_HELD = 2;

  task automatic mem_window_case(int clock_edge, int kind);
    rect_t read_rect;
    rect_t write_rect;
    int write_edge;
    int mc_before;
    int rw_before;
    int first_beat_edge;
    bit taken;
    int n;

    drain();
    read_rect = random_rect(0, 1);
    do
      write_rect = random_rect(1, 1);
    while (write_rect.cols == 0 && write_rect.pairs == 0);
    case (kind)
      WINDOW_TOGETHER: write_edge = clock_edge - 1;
      WINDOW_EARLY:    write_edge = -2;
      default:         write_edge = clock_edge;
    endcase
    mc_before = mc_requests;
    rw_before = rw_requests;
    first_beat_edge = 0;
    rw_data_hold = kind != WINDOW_TOGETHER;

    // edges -3 to 0
    for (int step = -3; step <= 0; step++) begin
      @(posedge core_clk);
      #0.5ns;
      if (clock_edge == step + 1)
        mc_todo.push_back('{rect: read_rect, not_before: 0});
      if (write_edge == step + 1)
        rw_todo.push_back(write_rect);
      if (kind == WINDOW_EARLY && clock_edge == step + 1)
        rw_data_hold = 0;
    end
    #1.13ns;

    // edges 1 to 5 after the fall
    fork
      mem_reset_pulse(16);
      begin
        #0.37ns;
        for (int step = 1; step <= 5; step++) begin
          @(posedge core_clk);
          #0.5ns;
          if (first_beat_edge == 0 && rw_request_beats.exists(rw_before) && rw_request_beats[rw_before] > 0)
            first_beat_edge = step;
          if (clock_edge == step + 1)
            mc_todo.push_back('{rect: read_rect, not_before: 0});
          if (write_edge == step + 1)
            rw_todo.push_back(write_rect);
          if (kind == WINDOW_EARLY && clock_edge == step + 1)
            rw_data_hold = 0;
        end
        taken = rw_requests > rw_before;
        if (trace)
          $display("%t mem reset window: edge %0d kind %0d, MC request %s, write request %s, first beat at edge %0d",
                   $realtime, clock_edge, kind, mc_requests > mc_before ? "taken" : "waits",
                   taken ? "taken" : "waits", first_beat_edge);
        if (clock_edge <= 4 && mc_requests > mc_before)
          window_mc++;
        if (kind != WINDOW_HELD && first_beat_edge > 0) begin
          window_started++;
          window_started_at[first_beat_edge]++;
        end
        if (kind == WINDOW_HELD && taken && clock_edge <= 4) begin
          window_held++;
          window_held_at[clock_edge]++;
        end
      end
    join
    rw_data_hold = 0;
    wait_sdram_ready(5000);

    // held request written in full
    if (kind == WINDOW_HELD) begin
      n = 0;
      while ((rw_requests == rw_before || rw_request_bursts.exists(rw_before)) && n < 4000) begin
        @(posedge core_clk);
        n++;
      end
      need(n < 4000, $sformatf("write request %0d with no data at the close not taken in full after the release",
                               rw_before));
      if (n >= 4000)
        finish_run();
    end
    drain();
    check_dropped();

    // what the SDRAM holds for the write
    push_mc(write_rect);
    drain();

    // later traffic is served as usual
    random_traffic(2, 2, 0);
    drain();
    check_dropped();
  endtask

  task automatic test_mem_reset_window();
    string started_edges;
    string held_edges;
    for (int round = 0; round < 2; round++)
      for (int clock_edge = 1; clock_edge <= 5; clock_edge++)
        for (int kind = WINDOW_TOGETHER; kind <= WINDOW_HELD; kind++)
          mem_window_case(clock_edge, kind);
    started_edges = "";
    held_edges = "";
    for (int step = 1; step <= 4; step++) begin
      started_edges = {started_edges, $sformatf(" %0d", window_started_at[step])};
      held_edges = {held_edges, $sformatf(" %0d", window_held_at[step])};
    end
    $display("mem reset window: %0d MC requests taken after mem_rst_n fell", window_mc);
    $display("mem reset window: %0d write requests with a first beat in the window (edges 1 to 4:%s)",
             window_started, started_edges);
    $display("mem reset window: %0d write requests taken in the window with their data held (edges 1 to 4:%s)",
             window_held, held_edges);
    need(window_mc >= 2, "mem reset window test saw fewer than 2 MC requests taken after mem_rst_n fell");
    need(window_started >= 2, "mem reset window test saw fewer than 2 write requests with a first beat in the window");
    need(window_held >= 2, "mem reset window test saw fewer than 2 write requests taken in the window with data held");
  endtask

  // Two sets that differ from the reset values, and from each other, in every field seen at the
  // ports. Their base rows lie far above the reset ones, so each burst belongs to one set only.
  function automatic reg_set_t hold_regs(int which);
    reg_set_t r;
    r = reset_regs();
    if (which == 0) begin
      r.timing0 = make_timing0(2, 5, 5, 11, 16, 4, 4);
      r.timing1 = make_timing1(14, 600);
      r.init = 32'd24;
      r.frame = make_frame(40, 20);
    end else begin
      r.timing0 = make_timing0(2, 4, 6, 12, 18, 3, 5);
      r.timing1 = make_timing1(12, 500);
      r.init = 32'd30;
      r.frame = make_frame(56, 30);
    end
    for (int f = 0; f < 4; f++) begin
      r.luma[f] = 32'(2048 + 2048 * which + 512 * f);
      r.chroma[f] = 32'(2304 + 2048 * which + 512 * f);
    end
    return r;
  endfunction

  // Least asserted time of each reset (0 core, 1 mem, 2 cfg), with a small margin.
  function automatic real hold_reset_length(int which);
    if (which == 1)
      return 16.0 * mem_period_ns + 1.5;
    return 16.0 * core_period_ns + 1.5;
  endfunction

  function automatic void hold_drive(int which, bit level);
    case (which)
      0: begin
        core_rst_n = level;
        if (!level)
          core_side_flush();
      end
      1: begin
        mem_rst_n = level;
        if (!level) begin
          mem_reset_fall = $realtime;
          mem_reset_event = 1;
          powerups_before = u_sdram.powerups;
        end
      end
      default: begin
        cfg_rst_n = level;
        if (!level) begin
          regs_ref = reset_regs();
          dropped_min = 0;
          dropped_max = 0;
        end
      end
    endcase
  endfunction

  // The third reset is low before the other two fall and until after they rise. The overlap of all
  // three starts when last_fall falls, phase_ns after a mem_clk rising edge, and ends when
  // first_rise rises.
  task automatic hold_overlap_pulse(int last_fall, int first_rise, real overlap_ns, real phase_ns);
    int other;
    real lead;
    real start;
    other = 3 - last_fall - first_rise;
    lead = 10.0 + hold_reset_length(first_rise) - overlap_ns;
    start = phase_ns - lead;
    while (start < 0.5)
      start += mem_period_ns;
    @(posedge mem_clk);
    #(start * 1ns);
    hold_drive(other, 0);
    #(10.0 * 1ns);
    hold_drive(first_rise, 0);
    #((hold_reset_length(first_rise) - overlap_ns) * 1ns);
    hold_drive(last_fall, 0);
    if ($realtime - hold_core_edge < hold_core_phase_min)
      hold_core_phase_min = $realtime - hold_core_edge;
    if ($realtime - hold_core_edge > hold_core_phase_max)
      hold_core_phase_max = $realtime - hold_core_edge;
    #(overlap_ns * 1ns);
    hold_drive(first_rise, 1);
    #((hold_reset_length(last_fall) - overlap_ns) * 1ns);
    hold_drive(last_fall, 1);
    #(10.0 * 1ns);
    hold_drive(other, 1);
  endtask

  // MC reads in every frame and plane, below the first group row so that the frame width moves
  // them too. Each request may map with either set, and cleared tells which one all of them used
  // (-1 for a mixture).
  task automatic hold_core_set(reg_set_t kept, output int cleared);
    rect_t rects [$];
    int unsigned keys [$];
    bit kept_key [int unsigned];
    bit reset_key [int unsigned];
    int kept_reads;
    int reset_reads;
    for (int f = 0; f < 4; f++)
      for (int p = 0; p < 2; p++) begin
        rect_t r;
        r = '0;
        r.frame = 2'(f);
        r.plane = 1'(p);
        r.mbx = 7'(17 + 5 * f);
        r.mby = 6'(8 + 2 * p + f);
        r.pair = 3'(f);
        r.cols = 2'd1;
        rects.push_back(r);
        rect_keys(kept, r, keys);
        foreach (keys[i])
          kept_key[keys[i]] = 1;
        rect_keys(reset_regs(), r, keys);
        foreach (keys[i])
          reset_key[keys[i]] = 1;
      end

    u_sdram.read_count.delete();
    core_cfg = kept;
    core_cfg_old = reset_regs();
    apply_window = 1;
    foreach (rects[i])
      push_mc(rects[i]);
    while (mc_todo.size() > 0 || mc_req_valid)
      @(posedge core_clk);
    apply_window = 0;
    drain();

    kept_reads = 0;
    reset_reads = 0;
    foreach (u_sdram.read_count[key]) begin
      if (kept_key.exists(key))
        kept_reads++;
      else if (reset_key.exists(key))
        reset_reads++;
      else
        fail($sformatf("hold reset: READ of burst 0x%06h, which neither set maps", key));
    end
    if (kept_reads == kept_key.size() && reset_reads == 0)
      cleared = 0;
    else if (reset_reads == reset_key.size() && kept_reads == 0)
      cleared = 1;
    else
      cleared = -1;

    // The other mapping's read allowance is no longer needed.
    foreach (kept_key[key])
      if (cleared == 1 && mc_read_budget.exists(key) && mc_read_budget[key] > 0)
        mc_read_budget[key]--;
    foreach (reset_key[key])
      if (cleared == 0 && mc_read_budget.exists(key) && mc_read_budget[key] > 0)
        mc_read_budget[key]--;
    need(cleared >= 0, $sformatf("hold reset: MC reads took %0d of %0d bursts of the applied set and %0d of %0d of the reset values",
                                 kept_reads, kept_key.size(), reset_reads, reset_key.size()));
  endtask

  // A row miss on bank 0 with nothing else queued, just after a refresh. Its ACTIVATE must come in
  // exactly the first cycle that tRP and tRC of the given set allow, so a longer rule of another set
  // shows even where every least distance is kept.
  task automatic hold_activate_check(reg_set_t t);
    rect_t first_rect;
    rect_t miss_rect;
    int refreshes;
    int n;
    longint column;
    longint first_activate;
    longint precharge;
    longint activate;
    longint bound;
    drain();
    refreshes = u_sdram.refreshes;
    n = 0;
    while (u_sdram.refreshes == refreshes && n < 2000) begin
      @(posedge mem_clk);
      n++;
    end
    need(n < 2000, "hold reset: no AUTO REFRESH before the row miss");
    first_rect = '0;
    miss_rect = '0;
    miss_rect.frame = 2'd2;
    column = u_sdram.last_read[0];
    push_mc(first_rect);
    wait_bank_command("READ", column, 2000, column);
    first_activate = u_sdram.last_act[0];
    push_mc(miss_rect);
    wait_bank_command("PRECHARGE", column, 500, precharge);
    wait_bank_command("ACTIVATE", precharge, 500, activate);
    bound = precharge + t_rp(t);
    if (first_activate + t_rc(t) > bound)
      bound = first_activate + t_rc(t);
    need(precharge > column && activate == bound,
         $sformatf("hold reset: row miss ACTIVATE %0d cycles after the PRECHARGE, tRP %0d and tRC %0d give %0d",
                   activate - precharge, t_rp(t), t_rc(t), bound - precharge));
    drain();
  endtask

  function automatic string hold_state(int cleared);
    if (cleared < 0)
      return "mixed";
    if (cleared > 0)
      return "cleared";
    return "kept";
  endfunction

  // One overlap of all three resets from an applied set that is not the reset values, then an apply
  // of the other set. which names the applied set and is toggled by the apply.
  task automatic hold_case(int last_fall, int first_rise, real overlap_ns, real phase_ns, inout int which);
    reg_set_t kept;
    reg_set_t taken;
    int mem_cleared;
    int core_cleared;
    string names [3] = '{"core_rst_n", "mem_rst_n", "cfg_rst_n"};
    kept = hold_regs(which);
    drain();
    axi_quiet();
    u_sdram.holding_other = reset_regs();
    u_sdram.either_set = 1;
    hold_overlap_pulse(last_fall, first_rise, overlap_ns, phase_ns);
    axi_hold = 0;
    apply_window = 0;
    apply_outstanding = 0;

    // mem side by its power-up wait, mode register and command spacing
    wait_sdram_ready(30000);
    need(!u_sdram.either_set, "hold reset: no power-up after the resets");
    mem_cleared = u_sdram.took_other;

    // core side by the rows of MC reads
    hold_core_set(kept, core_cleared);
    hold_cases++;
    if (trace || core_cleared != mem_cleared)
      $display("%t hold reset: %s falls last, %s rises first, overlap %0.2f ns, mem side %s, core side %s",
               $realtime, names[last_fall], names[first_rise], overlap_ns, hold_state(mem_cleared),
               hold_state(core_cleared));
    need(core_cleared == mem_cleared,
         $sformatf("hold reset: overlap of %0.2f ns left the mem side %s and the core side %s", overlap_ns,
                   hold_state(mem_cleared), hold_state(core_cleared)));
    if (overlap_ns >= 2.0 * mem_period_ns) begin
      hold_long++;
      need(mem_cleared && core_cleared == 1,
           $sformatf("hold reset: overlap of %0.2f ns did not clear the holding set", overlap_ns));
    end
    if (mem_cleared)
      hold_cleared++;
    else
      hold_kept++;

    // search window at the frame's corner, then mixed traffic, all in the set taken
    taken = mem_cleared ? reset_regs() : kept;
    applied = taken;
    core_cfg = taken;
    hold_activate_check(taken);
    push_me(1, 2, frame_mbw(taken) - 3, frame_mbh(taken) - 1);
    for (int y = 0; y < 48; y += 13)
      for (int x = 64; x <= 128; x += 32)
        push_me(0, 0, 0, 0, x, y);
    random_traffic(3, 2, 0);
    drain();

    // a new apply completes and takes effect
    which = 1 - which;
    apply_config(hold_regs(which));
    need(u_sdram.mode_cl == cas_latency(hold_regs(which)), "hold reset: CAS latency of the new apply not loaded");
    random_traffic(3, 2, 0);
    drain();
  endtask

  // Overlaps step by 1.3 ns up to 12 ns, where the outcome depends on the phase, and then by a few
  // larger steps past 2 mem_clk cycles. A cleared holding set brings back INIT.WAIT of 20000 cycles,
  // which sets the run time, so the long overlaps are sampled more thinly.
  task automatic test_hold_overlap();
    int which;
    real overlaps [$];
    real long_overlaps [6] = '{15.8, 19.7, 20.3, 26.0, 33.0, 40.0};
    int last_fall [6] = '{1, 0, 2, 1, 0, 2};
    int first_rise [6] = '{0, 1, 0, 2, 2, 1};
    real phase;
    for (int i = 0; i < 10; i++)
      overlaps.push_back(0.2 + 1.3 * i);
    foreach (long_overlaps[i])
      overlaps.push_back(long_overlaps[i]);
    which = 0;
    drain();
    apply_config(hold_regs(which));
    phase = 0.35;
    foreach (overlaps[step]) begin
      int pattern;
      pattern = step % 2 == 0 ? 0 : 1 + (step / 2) % 5;
      hold_case(last_fall[pattern], first_rise[pattern], overlaps[step], phase, which);
      phase += 3.7;
      if (phase >= mem_period_ns)
        phase -= mem_period_ns;
    end
    $display("hold reset: %0d overlaps checked, %0d cleared the holding set, %0d kept it, %0d of 2 mem_clk cycles or more",
             hold_cases, hold_cleared, hold_kept, hold_long);
    $display("hold reset: overlap starts %0.2f to %0.2f ns after a core_clk rising edge", hold_core_phase_min,
             hold_core_phase_max);
    need(hold_cases >= 16 && hold_long >= 4, "hold reset test checked too few overlaps");
  endtask


  // MUTANT-DIRECTED TESTS
  // A run may name several tests, such as "order,same_burst". The first one goes through the
  // dispatch below and the others follow it in order. Each of these tests starts from a full reset.
  string later_tests [$];

  function automatic void split_test_names();
    string names;
    int start;
    names = test_name;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (start == 0)
          test_name = names.substr(0, i - 1);
        else
          later_tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_later_tests();
    foreach (later_tests[i]) begin
      if (trace)
        $display("%t test %s", $realtime, later_tests[i]);
      case (later_tests[i])
        "same_burst":       test_same_burst();
        "write_wrap":       test_write_wrap();
        "miss_behind_hits": test_miss_behind_hits();
        "scan_clock":       test_scan_clock();
        "refresh_timing":   test_refresh_timing();
        "refresh_apply":    test_refresh_apply();
        "response_queue":   test_response_queue();
        "buffer_full":      test_buffer_full();
        "busy_clear":       test_busy_clear();
        "dropped":          test_dropped();
        "power_up":         test_power_up();
        "apply_binding":    test_apply_binding();
        "apply_mem_reset":  test_apply_mem_reset();
        "write_stream":     test_write_stream();
        "activate_trc":     test_activate_trc();
        "mc_ring_reset":    test_mc_ring_reset();
        "apply_stream":     test_apply_stream();
        "cfg_reset_apply":  test_cfg_reset_apply();
        "cfg_reset_apply_edge": test_cfg_reset_apply_edge();
        default:            fail($sformatf("unknown test %s", later_tests[i]));
      endcase
    end
  endtask

  // Commands pushed while the power-up sequence waits stay in the queue until it ends, so their
  // queue order and entry indices are known exactly.
  task automatic wait_ports_open();
    #(2ns);
    wait (mem_rst_n === 1'b1);
    do @(posedge core_clk); while (mc_req_ready !== 1'b1);
  endtask

  task automatic wait_mc_accepted(int count);
    while (mc_requests < count) @(posedge core_clk);
  endtask

  function automatic void plain_traffic();
    mc_gap_pct = 0;
    rw_gap_pct = 0;
    rw_data_gap_pct = 0;
    me_gap_pct = 0;
    mc_rsp_ready_pct = 100;
    me_rsp_ready_pct = 100;
    mc_queue_limit = 2;
    rw_queue_limit = 2;
  endfunction

  // In each power-up wait, k READs of one row of bank 1 are queued, then a WRITE and a READ of one
  // burst in another row of bank 1, so the WRITE takes queue entry k. With tRCD and tRP at 1, the
  // PRECHARGE and ACTIVATE for the WRITE's row follow the last of the k READs by 8 and 9 cycles,
  // inside its READ to WRITE turnaround. The queued READ then hits the new row while the WRITE may
  // not go yet, and only the same-burst dependency on entry k keeps it behind the WRITE.
  task automatic test_same_burst();
    reg_set_t r;
    rect_t other;
    rect_t shared;
    int requests;
    r = fast_regs();
    r.init = 32'd300;
    r.timing0 = make_timing0(3, 1, 1, 7, 10, 2, 2);
    plain_traffic();
    bring_up(1, r);
    other = '0;
    other.mbx = 7'd4;
    shared = '0;
    shared.frame = 2'd1;
    shared.mbx = 7'd4;
    for (int k = 1; k < 14; k++) begin
      other.pairs = 5'(k - 1);
      shared.mby = 6'(k / 8);
      shared.pair = 3'(k % 8);
      fork
        mem_reset_pulse(16);
        begin
          wait_ports_open();
          requests = mc_requests;
          push_mc(other);
          wait_mc_accepted(requests + 1);
          // A complete write burst goes ahead of reads still in the arbiter.
          wait_cycles(k + 20);
          write_then_read(shared, 8);
          wait_mc_accepted(requests + 2);
          wait_cycles(k + 20);
          need(u_sdram.powerups == powerups_before,
               $sformatf("same-burst test: power-up ended before %0d commands were queued", k + 2));
        end
      join
      wait_sdram_ready(4000);
      drain();
      need(u_sdram.last_write[1] < u_sdram.last_read[1],
           $sformatf("same-burst test: the READ passed the WRITE in queue entry %0d", k));
    end
  endtask

  // Three passes of 128 write bursts go through the write buffer. The first pass fills every slot in
  // the power-up wait, and the buffer stays full after it, so each slot is refilled as soon as its
  // completion returns. tREFI is only 8 cycles above tRFC, so the SDRAM takes one burst between two
  // refreshes, about 70 cycles apart. The data of the next pass then reaches each slot long before
  // the burst that the slot still holds has gone to the SDRAM, and must wait for it.
  task automatic test_write_wrap();
    reg_set_t r;
    rect_t rects [3];
    int powerups;
    int beats;
    int writes;
    r = fast_regs();
    r.init = 32'd3000;
    r.timing1 = make_timing1(50, 58);
    rects = '{default: '0};
    for (int i = 0; i < 3; i++) begin
      rects[i].frame = 2'd1;
      rects[i].mbx = 7'(8 * i);
      rects[i].mby = 6'(10 * i);
      rects[i].cols = 2'd3;
      rects[i].pairs = 5'd31;
    end
    plain_traffic();
    powerups = u_sdram.powerups;
    writes = u_sdram.writes;
    fork
      bring_up(1, r);
      begin
        wait_ports_open();
        beats = rw_beats_sent;
        push_rw(rects[0]);
        push_rw(rects[1]);
        while (rw_beats_sent < beats + 512 && u_sdram.powerups == powerups) @(posedge core_clk);
        wait_cycles(40);
        need(u_sdram.powerups == powerups && rw_beats_sent == beats + 512,
             $sformatf("write wrap test: %0d beats taken in the power-up wait, 512 expected", rw_beats_sent - beats));
        push_rw(rects[2]);
      end
    join
    drain();
    need(u_sdram.writes == writes + 384, $sformatf("write wrap test: %0d bursts written, 384 expected",
                                                   u_sdram.writes - writes));
  endtask

  // k row hits of bank 0 and then one miss of bank 0 are queued in the power-up wait, so the miss
  // takes queue entry k. Once the last hit has gone, nothing else is queued and the PRECHARGE must
  // follow within 2 cycles of its rule. Entry 0 is covered by the row-miss checks of the
  // starvation test.
  task automatic test_miss_behind_hits();
    reg_set_t r;
    rect_t hits;
    rect_t miss;
    int requests;
    longint after;
    longint precharge;
    longint bound;
    r = fast_regs();
    r.init = 32'd200;
    plain_traffic();
    bring_up(1, r);
    hits = '0;
    miss = '0;
    miss.mbx = 7'd16;
    for (int k = 1; k < 14; k++) begin
      hits.pairs = 5'(k - 1);
      fork
        mem_reset_pulse(16);
        begin
          wait_ports_open();
          requests = mc_requests;
          push_mc(hits);
          push_mc(miss);
          wait_mc_accepted(requests + 2);
          wait_cycles(k + 20);
          need(u_sdram.powerups == powerups_before,
               $sformatf("miss test: power-up ended before %0d commands were queued", k + 1));
        end
      join
      wait_sdram_ready(4000);
      after = u_sdram.last_lmr;
      wait_bank_command("PRECHARGE", after, 3000, precharge);
      bound = u_sdram.last_read[0] + 8;
      if (u_sdram.last_act[0] + t_ras(r) > bound)
        bound = u_sdram.last_act[0] + t_ras(r);
      bound += 2;
      need(precharge > after && precharge <= bound,
           $sformatf("miss in queue entry %0d: PRECHARGE %0d cycles after the last hit, at most %0d allowed", k,
                     precharge - u_sdram.last_read[0], bound - u_sdram.last_read[0]));
      drain();
    end
  endtask

  // TIMING1 values whose tRFC bit 1 and tREFI bit 3 are 0, where the reset values have them at 1.
  // bring_up applies the first set before the power-up sequence and apply_config loads the second
  // through a closing sequence, so both loads of the timing copy are used.
  task automatic test_refresh_timing();
    reg_set_t r;
    r = fast_regs();
    r.timing1 = make_timing1(40, 400);
    plain_traffic();
    bring_up(1, r);
    refresh_then_activate(r);
    r.timing1 = make_timing1(36, 336);
    apply_config(r);
    refresh_then_activate(r);
  endtask

  // Two refresh intervals pass with nothing queued, which the SDRAM model holds to tREFI. A row
  // miss queued just after the next AUTO REFRESH then waits for tRFC alone, so its ACTIVATE must
  // follow within 2 cycles of tRFC.
  task automatic refresh_then_activate(reg_set_t r);
    rect_t miss;
    int idle;
    int refreshes;
    int n;
    longint refresh;
    longint activate;
    drain();
    idle = u_sdram.idle_refreshes;
    refreshes = u_sdram.refreshes;
    n = 0;
    while (u_sdram.refreshes < refreshes + 3 && n < 8 * t_refi(r)) begin
      @(posedge mem_clk);
      n++;
    end
    need(u_sdram.idle_refreshes >= idle + 2,
         $sformatf("refresh test: %0d idle refresh intervals seen, 2 expected", u_sdram.idle_refreshes - idle));
    #1ns;
    refresh = u_sdram.last_ref;
    miss = '0;
    miss.frame = 2'd2;
    push_mc(miss);
    wait_bank_command("ACTIVATE", refresh, 500, activate);
    need(activate >= refresh + t_rfc(r) && activate <= refresh + t_rfc(r) + 2,
         $sformatf("refresh test: ACTIVATE %0d cycles after the AUTO REFRESH, tRFC is %0d", activate - refresh,
                   t_rfc(r)));
    drain();
  endtask

  // me_rsp_ready is held low until the response queue is full, then every word is taken in order.
  // The queue's write position moves on by six words a round, so seven rounds start the fill at
  // every entry.
  task automatic test_response_queue();
    int n;
    plain_traffic();
    bring_up(1, fast_regs());
    push_me(1, 0, 20, 10);
    for (int round = 0; round < 7; round++) begin
      me_rsp_ready_pct = 0;
      for (int i = 0; i < 8; i++)
        push_me(0, 0, 0, 0, (37 * round + 13 * i) % 129, (11 * round + 5 * i) % 48);
      n = 0;
      while (me_expect.size() < 7 && n < 5000) begin
        @(posedge core_clk);
        n++;
      end
      wait_cycles(40);
      need(me_expect.size() >= 7,
           $sformatf("response queue test: %0d READs waiting in round %0d, at least 7 expected", me_expect.size(),
                     round));
      me_rsp_ready_pct = 100;
      drain();
    end
    need(me_checked >= 49, $sformatf("response queue test: %0d responses checked", me_checked));
  endtask

  // A request of 128 bursts fills every write-buffer slot in the power-up wait, and the data of the
  // request behind it can only go into slot 0 once that slot's burst has been written.
  task automatic test_buffer_full();
    reg_set_t r;
    rect_t full;
    rect_t next;
    int beats;
    int powerups;
    int writes;
    r = fast_regs();
    r.init = 32'd2000;
    full = '0;
    full.frame = 2'd1;
    full.cols = 2'd3;
    full.pairs = 5'd31;
    next = '0;
    next.frame = 2'd1;
    next.mbx = 7'd40;
    next.pairs = 5'd7;
    plain_traffic();
    powerups = u_sdram.powerups;
    writes = u_sdram.writes;
    fork
      bring_up(1, r);
      begin
        wait_ports_open();
        beats = rw_beats_sent;
        push_rw(full);
        push_rw(next);
        while (rw_beats_sent < beats + 512 && u_sdram.powerups == powerups) @(posedge core_clk);
        need(u_sdram.powerups == powerups,
             $sformatf("buffer test: %0d beats taken in the power-up wait, 512 expected", rw_beats_sent - beats));
      end
    join
    drain();
    need(u_sdram.writes == writes + 136, $sformatf("buffer test: %0d bursts written, 136 expected",
                                                   u_sdram.writes - writes));
  endtask

  // Key of burst n of a window fill, taken column by column from the left, 24 bursts a column.
  function automatic int unsigned fill_key(reg_set_t r, int frame, int mbx, int mby, int n);
    int burst;
    burst = n % 24;
    return burst_address(r, frame, 0, window_mb_column(r, mbx, n / 24), window_mb_row(r, mby, burst / 8),
                         burst % 8);
  endfunction

  // Search-window fill slot f carries tag 64 + f, the same tag as write-buffer slot 64 + f. For
  // each target slot the write buffer is first emptied with its next slot at the target, and the
  // data of two requests is held back while a window fill goes to the SDRAM. The data is released
  // when the READ of the fill slot with the target's tag is on the pins, so the lap of 128 bursts
  // from the target slot is taken while that read completion is the last one to have crossed.
  // For the lap tREFI is applied only 8 cycles above tRFC and each refresh interval serves one
  // burst, so the queued fill READs keep the first WRITE back until the lap is in the buffer. The
  // first burst of the next request must then wait for the target slot's WRITE. The other steps
  // run at the reset tRFC and tREFI to keep the run short.
  task automatic test_busy_clear();
    reg_set_t r;
    reg_set_t slow;
    rect_t lap;
    rect_t next;
    rect_t filler;
    int targets [2] = '{72, 100};
    int writer_slot;
    int fill_bursts;
    int window_mbx;
    int fill_index;
    int unsigned key;
    int reads_before;
    int window_reads;
    int beats;
    int writes;
    int n;
    r = fast_regs();
    slow = r;
    slow.timing1 = make_timing1(50, 58);
    plain_traffic();
    bring_up(1, r);
    writer_slot = 0;
    fill_bursts = 0;
    window_mbx = 8;
    foreach (targets[t]) begin

      // bring the writer to the target slot with the buffer empty
      filler = '0;
      filler.frame = 2'd1;
      filler.mbx = 7'd60;
      while (writer_slot != targets[t]) begin
        n = (targets[t] - writer_slot + 128) % 128;
        if (n > 32)
          n = 32;
        filler.pairs = 5'(n - 1);
        push_rw(filler);
        writer_slot = (writer_slot + n) % 128;
      end
      drain();
      apply_config(slow);

      // two requests accepted with their data held back
      lap = '0;
      lap.frame = 2'd1;
      lap.mbx = 7'(8 * t);
      lap.mby = 6'd20;
      lap.cols = 2'd3;
      lap.pairs = 5'd31;
      next = '0;
      next.frame = 2'd1;
      next.mbx = 7'(8 * t + 4);
      next.mby = 6'd20;
      next.pairs = 5'd3;
      rw_data_hold = 1;
      n = rw_requests;
      push_rw(lap);
      push_rw(next);
      while (rw_requests < n + 2) @(posedge core_clk);

      // a window fill, with the data released at the READ of the fill slot that shares the tag
      fill_index = (targets[t] - 64 - fill_bursts % 64 + 64) % 64;
      key = fill_key(core_cfg, 0, window_mbx, 10, fill_index);
      reads_before = u_sdram.read_count.exists(key) ? u_sdram.read_count[key] : 0;
      window_reads = u_sdram.reads;
      push_me(1, 0, window_mbx, 10);
      n = 0;
      while (!(u_sdram.read_count.exists(key) && u_sdram.read_count[key] > reads_before) && n < 40000) begin
        @(posedge mem_clk);
        n++;
      end
      need(n < 40000, $sformatf("busy clear test: no READ of fill burst %0d for slot %0d", fill_index, targets[t]));
      writes = u_sdram.writes;
      beats = rw_beats_sent;
      rw_data_hold = 0;

      // The first WRITE must come after the whole lap has been taken, or the test missed its case.
      n = 0;
      while (u_sdram.writes == writes && n < 40000) begin
        @(posedge core_clk);
        n++;
      end
      need(rw_beats_sent - beats >= 512,
           $sformatf("busy clear test: first WRITE after %0d beats of the lap from slot %0d, 512 expected",
                     rw_beats_sent - beats, targets[t]));
      drain();
      need(u_sdram.writes == writes + 132,
           $sformatf("busy clear test: %0d bursts written from slot %0d, 132 expected", u_sdram.writes - writes,
                     targets[t]));
      writer_slot = (writer_slot + 132) % 128;

      // the window must be complete before the next START moves the fill slots on
      apply_config(r);
      n = 0;
      while (u_sdram.reads < window_reads + 240 && n < 40000) begin
        @(posedge mem_clk);
        n++;
      end
      need(u_sdram.reads == window_reads + 240,
           $sformatf("busy clear test: %0d READs for a window of 240 bursts", u_sdram.reads - window_reads));
      fill_bursts += 240;
      window_mbx += 10;
    end
  endtask

  // Every round drops a whole request of 128 bursts, which has given one beat when mem_rst_n
  // falls. The SDRAM stays in its power-up wait throughout, so no write completes and every drop
  // is certain. The count is checked after the first round and then driven past its saturation.
  task automatic test_dropped();
    reg_set_t r;
    rect_t request;
    logic [31:0] value;
    int beats;
    int rounds;
    run_limit = run_limit + 4ms;
    plain_traffic();
    bring_up(1, fast_regs());
    r = fast_regs();
    r.init = 32'd60000;
    apply_config(r);
    reg_write(ADDR_DROPPED, 32'h0);
    request = '0;
    request.frame = 2'd1;
    request.cols = 2'd3;
    request.pairs = 5'd31;
    rounds = 0;
    while (dropped_min < 65536 + 256 && rounds < 700) begin
      wait_ports_open();
      beats = rw_beats_sent;
      push_rw(request);
      while (rw_beats_sent == beats) @(posedge core_clk);
      mem_reset_pulse(16);
      while (rw_beats.size() > 0 || rw_todo.size() > 0 || rw_data_valid) @(posedge core_clk);
      rounds++;
      if (rounds == 1) begin
        wait_cycles(600);
        need(dropped_min == 128 && dropped_max == 128,
             $sformatf("dropped test: %0d to %0d bursts expected after one round, 128 intended", dropped_min,
                       dropped_max));
        check_dropped();
      end
    end
    wait_cycles(1000);
    need(dropped_min > 65535, $sformatf("dropped test: only %0d bursts dropped in %0d rounds", dropped_min, rounds));
    reg_read(ADDR_DROPPED, value);
    need(value == 32'h0000_FFFF, $sformatf("DROPPED reads 0x%08h after %0d drops, 0x0000ffff expected", value,
                                           dropped_min));
    check_dropped();
    reg_write(ADDR_DROPPED, 32'h0);
    reg_read(ADDR_DROPPED, value);
    need(value == 32'h0, "DROPPED not cleared by a write after saturation");
  endtask

  // SCAN CLOCK IN TEST MODE
  // In test mode core_clk is slowed to the scan period and scan_clk follows it, so the bench's
  // port drivers stay in step with the trees. The SDRAM model then runs on scan_clk as well.
  bit scan_follows_core = 0;
  bit scan_edge_check = 0;
  real scan_rise_time = 0.0;
  int scan_output_changes = 0;
  int scan_pin_changes = 0;

  wire [3:0] scan_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [306:0] dut_outputs = {me_req_ready, me_rsp_valid, me_rsp_data, mc_req_ready, mc_rsp_valid, mc_rsp_data,
                              mc_rsp_last, mc_rsp_error, rw_req_ready, rw_data_ready, sdram_cke, scan_command,
                              sdram_ba, sdram_addr, sdram_dqm, sdram_dq_o, sdram_dq_oe, axi_awready, axi_wready,
                              axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out,
                              cfg_clk_phase};

  always @(core_clk)
    if (scan_follows_core)
      scan_clk = core_clk;

  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  // Outputs may change only at a rising edge of scan_clk, and none changes at a falling one.
  always @(dut_outputs) begin
    if (scan_edge_check) begin
      scan_output_changes++;
      need($realtime - scan_rise_time < 5.0,
           $sformatf("output changed %0.1f ns after the rising edge of scan_clk", $realtime - scan_rise_time));
    end
  end

  always @({scan_command, sdram_addr, sdram_ba})
    if (scan_edge_check)
      scan_pin_changes++;

  // AXI accesses at every scan_clk edge, since cfg_clk runs on every one in test mode.
  task automatic scan_axi_write(logic [11:0] address, logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit done;
    int n;
    aw_done = 0;
    w_done = 0;
    done = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    for (n = 0; n < 20 && !done; n++) begin
      @(posedge scan_clk);
      if (axi_bvalid && aw_done && w_done) begin
        done = 1;
        need(axi_bresp == RESP_OKAY, $sformatf("test mode write of 0x%03h answered %b", address, axi_bresp));
      end
      if (axi_awvalid && axi_awready) aw_done = 1;
      if (axi_wvalid && axi_wready) w_done = 1;
      #1ns;
      axi_awvalid = !aw_done;
      axi_wvalid = !w_done;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    need(done, $sformatf("test mode write of 0x%03h got no response", address));
    register_written(address, data, 4'hF);
  endtask

  task automatic scan_axi_read(logic [11:0] address, output logic [31:0] data);
    bit ar_done;
    bit done;
    int n;
    ar_done = 0;
    done = 0;
    data = 'x;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    for (n = 0; n < 20 && !done; n++) begin
      @(posedge scan_clk);
      if (axi_rvalid && ar_done) begin
        done = 1;
        data = axi_rdata;
        need(axi_rresp == RESP_OKAY, $sformatf("test mode read of 0x%03h answered %b", address, axi_rresp));
      end
      if (axi_arvalid && axi_arready) ar_done = 1;
      #1ns;
      axi_arvalid = !ar_done;
    end
    axi_arvalid = 0;
    axi_rready = 0;
    need(done, $sformatf("test mode read of 0x%03h got no response", address));
  endtask

  // The SRAMs are disabled in test mode, so MC data is not judged, only the beats and the commands.
  task automatic test_scan_clock();
    reg_set_t r;
    rect_t rect;
    logic [31:0] value;
    real functional_period;
    int reads;
    int refreshes;
    int mode_loads;
    int beats;
    int n;
    bit last_seen;
    r = fast_regs();
    plain_traffic();
    bring_up(1, r);
    random_mc(4);
    drain();

    // enter test mode
    axi_quiet();
    started = 0;
    functional_period = core_period_ns;
    core_period_ns = 40.0;
    wait_cycles(3);
    @(negedge core_clk);
    #1ns;
    scan_follows_core = 1;
    test_mode = 1;
    wait_cycles(4);
    scan_edge_check = 1;

    // registers and an apply with a short refresh interval
    reads = u_sdram.reads;
    refreshes = u_sdram.refreshes;
    mode_loads = u_sdram.mode_loads;
    r.frame = make_frame(40, 30);
    r.timing1 = make_timing1(6, 40);
    scan_axi_write(ADDR_FRAME, r.frame);
    scan_axi_write(ADDR_TIMING1, r.timing1);
    scan_axi_read(ADDR_FRAME, value);
    need(value == r.frame, $sformatf("FRAME reads 0x%08h in test mode", value));
    scan_axi_write(ADDR_CTRL, 32'h1);
    n = 0;
    do begin
      scan_axi_read(ADDR_STATUS, value);
      n++;
    end while (value[0] && n < 50);
    need(value[2:0] == 3'b010, $sformatf("STATUS 0x%08h after an apply in test mode", value));

    // one MC burst through the crossings and the SDRAM pins
    rect = '0;
    rect.frame = 2'd1;
    rect.mbx = 7'd9;
    rect.mby = 6'd3;
    push_mc(rect);
    beats = 0;
    last_seen = 0;
    for (n = 0; n < 400 && beats < 4; n++) begin
      @(posedge scan_clk);
      if (mc_rsp_valid && mc_rsp_ready) begin
        beats++;
        need(mc_rsp_last == (beats == 4) && !mc_rsp_error, "test mode MC beat with wrong last or error");
      end
    end
    need(beats == 4, $sformatf("%0d MC beats in test mode, expected 4", beats));
    n = 0;
    while (u_sdram.refreshes < refreshes + 4 && n < 1000) begin
      @(posedge scan_clk);
      n++;
    end
    need(u_sdram.reads == reads + 1 && u_sdram.mode_loads == mode_loads + 1 && u_sdram.refreshes >= refreshes + 4,
         $sformatf("test mode: %0d READs, %0d mode loads and %0d refreshes at the pins", u_sdram.reads - reads,
                   u_sdram.mode_loads - mode_loads, u_sdram.refreshes - refreshes));
    need(scan_pin_changes >= 10 && scan_output_changes >= 20, "test mode: too few output changes seen");
    $display("scan clock: %0d output changes, %0d of them on the SDRAM command pins", scan_output_changes,
             scan_pin_changes);

    // back to functional clocks and a full reset
    scan_edge_check = 0;
    @(negedge core_clk);
    #1ns;
    test_mode = 0;
    scan_follows_core = 0;
    scan_clk = 0;
    core_period_ns = functional_period;
    wait_cycles(3);
    core_side_flush();
    axi_hold = 0;
    phase_running = 0;
    bring_up(1, fast_regs());
    random_traffic(6, 4, 1);
    drain();
  endtask

  // POWER-UP SEQUENCE
  // The pins are logged here, apart from the SDRAM model, from each rise of CKE onwards. A mem
  // reset empties the log, and DESELECT (cs_n high) is not logged.
  localparam logic [3:0] PIN_NOP  = 4'b0111;
  localparam logic [3:0] PIN_PRE  = 4'b0010;
  localparam logic [3:0] PIN_REF  = 4'b0001;
  localparam logic [3:0] PIN_LMR  = 4'b0000;
  localparam int POWER_UP_REFRESHES = 8;

  typedef struct packed {
    longint cycle;
    logic [3:0] code;
    logic all_banks;
  } pin_command_t;

  pin_command_t pin_commands [$];
  longint pin_cycle = 0;
  longint cke_rise_cycle = -1;
  bit pin_cke_q = 0;

  always @(posedge device_clk) begin
    pin_cycle++;
    if (mem_rst_n !== 1'b1)
      pin_commands.delete();
    if (sdram_cke === 1'b1 && !pin_cke_q) begin
      cke_rise_cycle = pin_cycle;
      pin_commands.delete();
    end
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== PIN_NOP[2:0])
      pin_commands.push_back('{cycle: pin_cycle, code: {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n},
                               all_banks: sdram_addr[10]});
    pin_cke_q = sdram_cke === 1'b1;
  end

  function automatic int pin_count(logic [3:0] code);
    int count;
    count = 0;
    foreach (pin_commands[i])
      if (pin_commands[i].code == code)
        count++;
    return count;
  endfunction

  // The logged commands from the last CKE rise must open with PRECHARGE all after INIT.WAIT,
  // eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER. Each command after the
  // PRECHARGE comes at least its rule's distance after the one before and at most two cycles
  // more, since nothing else is due.
  function automatic void check_power_up(reg_set_t r, string label);
    int length;
    longint gap;
    longint least;
    length = 2 + POWER_UP_REFRESHES;
    need(pin_commands.size() >= length,
         $sformatf("%s: %0d commands after CKE rose, at least %0d expected", label, pin_commands.size(), length));
    if (pin_commands.size() < length)
      return;
    need(pin_commands[0].code == PIN_PRE && pin_commands[0].all_banks,
         $sformatf("%s: first command %b is not PRECHARGE all", label, pin_commands[0].code));
    gap = pin_commands[0].cycle - cke_rise_cycle;
    need(gap >= longint'(init_wait(r)) && gap <= longint'(init_wait(r) + u_sdram.init_slack),
         $sformatf("%s: PRECHARGE all %0d cycles after CKE rose, INIT.WAIT is %0d", label, gap, init_wait(r)));
    for (int i = 1; i < length; i++) begin
      bit last;
      last = i == length - 1;
      need(pin_commands[i].code == (last ? PIN_LMR : PIN_REF),
           $sformatf("%s: command %0d of the sequence is %b, %s expected", label, i, pin_commands[i].code,
                     last ? "LOAD MODE REGISTER" : "AUTO REFRESH"));
      least = i == 1 ? longint'(t_rp(r)) : longint'(t_rfc(r));
      gap = pin_commands[i].cycle - pin_commands[i - 1].cycle;
      need(gap >= least && gap <= least + 2,
           $sformatf("%s: command %0d of the sequence %0d cycles after the one before, %0d to %0d expected", label,
                     i, gap, least, least + 2));
    end
  endfunction

  // Index of the n-th logged command of a kind, or -1.
  function automatic int pin_find(logic [3:0] code, int n);
    int seen;
    seen = 0;
    foreach (pin_commands[i])
      if (pin_commands[i].code == code) begin
        seen++;
        if (seen == n)
          return i;
      end
    return -1;
  endfunction

  // Waits until the log holds a number of commands of a kind, in device cycles.
  task automatic wait_pin_count(logic [3:0] code, int count, int limit);
    int n;
    n = 0;
    while (pin_count(code) < count && n < limit) begin
      @(posedge device_clk);
      #1ns;
      n++;
    end
    need(pin_count(code) >= count, $sformatf("power-up test: %0d of %0d commands %b seen", pin_count(code), count,
                                             code));
  endtask

  // REFRESH AGAINST AN APPLY
  // Each case applies a set with tRFC 10, waits for the AUTO REFRESH that follows its mode load and
  // writes APPLY for a set with tRFC 50 a fixed time later. tREFI of the first set grows by one
  // cycle every four cases and the APPLY write moves by one core_clk cycle in each, so the second
  // apply takes effect from a few cycles before the next refresh is due to a few cycles after that
  // refresh's tRFC has ended. The next case's apply then lands in the tRFC of the refresh that
  // follows the long set's mode load.
  localparam int APPLY_SHORT_TRFC = 10;
  localparam int APPLY_LONG_TRFC = 50;
  localparam int APPLY_FIRST_TREFI = 52;
  localparam int APPLY_DELAY = 48;
  localparam int APPLY_CASES = 104;

  // Device cycle of the first logged command of a kind after a given cycle.
  task automatic wait_pin_after(logic [3:0] code, longint after, int limit, output longint stamp);
    int n;
    n = 0;
    stamp = -1;
    while (stamp < 0 && n < limit) begin
      for (int i = pin_commands.size() - 1; i >= 0 && pin_commands[i].cycle > after; i--)
        if (pin_commands[i].code == code)
          stamp = pin_commands[i].cycle;
      if (stamp < 0) begin
        @(posedge device_clk);
        #1ns;
        n++;
      end
    end
    need(stamp >= 0, $sformatf("refresh apply test: no command %b within %0d cycles", code, limit));
  endtask

  task automatic write_apply();
    logic [1:0] resp;
    axi_write(ADDR_CTRL, 32'h1, 4'hF, resp, 0, 0);
    need(resp == RESP_OKAY, $sformatf("write of CTRL answered %b", resp));
    wait_apply_done();
  endtask

  task automatic test_refresh_apply();
    reg_set_t r;
    int loaded_trfc [$];
    int offsets [int];
    int gaps [int];
    int refresh_first;
    int mode_first;
    int in_trfc;
    int long_first;
    longint refresh;
    longint due;
    int index;
    int trefi;
    int in_force;
    int loads;
    int checked;
    r = fast_regs();
    r.timing1 = make_timing1(APPLY_SHORT_TRFC, APPLY_FIRST_TREFI);
    plain_traffic();
    bring_up(1, r);
    loaded_trfc.push_back(APPLY_SHORT_TRFC);
    refresh_first = 0;
    mode_first = 0;
    in_trfc = 0;
    for (int k = 0; k < APPLY_CASES; k++) begin
      trefi = APPLY_FIRST_TREFI + k / 4;
      reg_write(ADDR_TIMING1, make_timing1(APPLY_SHORT_TRFC, trefi));
      write_apply();
      loaded_trfc.push_back(APPLY_SHORT_TRFC);
      index = pin_find(PIN_LMR, loaded_trfc.size());
      need(index >= 0, "refresh apply test: mode load missing from the pin log");
      wait_pin_after(PIN_REF, index >= 0 ? pin_commands[index].cycle : pin_cycle, 400, refresh);
      reg_write(ADDR_TIMING1, make_timing1(APPLY_LONG_TRFC, 750));
      while (pin_cycle < refresh + APPLY_DELAY) @(posedge device_clk);
      wait_cycles(k % 4);
      write_apply();
      loaded_trfc.push_back(APPLY_LONG_TRFC);

      // which came first, the next refresh or the mode load
      due = refresh + trefi + 1;
      index = pin_find(PIN_LMR, loaded_trfc.size());
      need(index > 0, "refresh apply test: mode load missing from the pin log");
      if (index > 0) begin
        if (pin_commands[index - 1].code == PIN_REF && pin_commands[index - 1].cycle > refresh) begin
          int gap;
          gap = int'(pin_commands[index].cycle - pin_commands[index - 1].cycle);
          refresh_first++;
          if (gap <= APPLY_SHORT_TRFC + 1)
            in_trfc++;
          else
            gaps[gap] = 1;
          if (trace)
            $display("%t refresh apply case %0d: mode load %0d cycles after the refresh", $realtime, k, gap);
        end else begin
          mode_first++;
          offsets[int'(pin_commands[index].cycle - due)] = 1;
          if (trace)
            $display("%t refresh apply case %0d: mode load %0d cycles from the refresh due", $realtime, k,
                     pin_commands[index].cycle - due);
        end
      end
    end

    // distance from every refresh to the next command, by the set of the last mode load
    in_force = loaded_trfc[0];
    loads = 0;
    checked = 0;
    long_first = 0;
    foreach (pin_commands[i]) begin
      if (pin_commands[i].code == PIN_LMR) begin
        in_force = loads < loaded_trfc.size() ? loaded_trfc[loads] : -1;
        loads++;
      end
      if (pin_commands[i].code == PIN_REF && i + 1 < pin_commands.size()) begin
        checked++;
        if (in_force == APPLY_LONG_TRFC && pin_commands[i + 1].code == PIN_LMR)
          long_first++;
        need(pin_commands[i + 1].cycle - pin_commands[i].cycle >= longint'(in_force),
             $sformatf("refresh apply test: command %b %0d cycles after an AUTO REFRESH, tRFC in force is %0d",
                       pin_commands[i + 1].code, pin_commands[i + 1].cycle - pin_commands[i].cycle, in_force));
      end
    end
    need(loads == loaded_trfc.size(),
         $sformatf("refresh apply test: %0d mode loads for %0d sets", loads, loaded_trfc.size()));
    $display("refresh apply: %0d refreshes checked, mode load first in %0d cases at %0d offsets, refresh first in %0d (%0d in its tRFC, %0d later at %0d distances), %0d mode loads after a refresh under tRFC %0d",
             checked, mode_first, offsets.num(), refresh_first, in_trfc, refresh_first - in_trfc, gaps.num(),
             long_first, APPLY_LONG_TRFC);
    need(offsets.num() >= 4 && in_trfc >= 8 && gaps.num() >= 4 && long_first >= APPLY_CASES / 2,
         "refresh apply test: the applies missed one side of the refresh");
  endtask

  task automatic test_power_up();
    reg_set_t r;
    logic [31:0] status;
    int refresh;
    int mode;
    longint gap;
    int powerups_at_start;
    int requests;
    run_limit = $realtime + 1ms;
    powerups_at_start = u_sdram.powerups;

    // first power-up, with tRFC and INIT.WAIT away from their reset values
    r = fast_regs();
    r.init = 32'd40;
    r.timing1 = make_timing1(13, 700);
    bring_up(1, r);
    check_power_up(r, "power-up after the resets");
    need(u_sdram.powerup_refresh.size() == POWER_UP_REFRESHES,
         $sformatf("power-up test: the model counted %0d power-up refreshes", u_sdram.powerup_refresh.size()));

    // The refresh interval restarts at the last power-up refresh, so with nothing queued the next
    // AUTO REFRESH comes tREFI after it, give or take the two cycles of the timing rule.
    wait_pin_count(PIN_REF, POWER_UP_REFRESHES + 1, t_refi(r) + 200);
    refresh = pin_find(PIN_REF, POWER_UP_REFRESHES + 1);
    if (refresh >= 0) begin
      gap = pin_commands[refresh].cycle - pin_commands[pin_find(PIN_REF, POWER_UP_REFRESHES)].cycle;
      $display("power-up: first refresh of the interval %0d cycles after the last power-up refresh, tREFI %0d", gap,
               t_refi(r));
      need(gap >= longint'(t_refi(r)) - 2 && gap <= longint'(t_refi(r)) + 2,
           $sformatf("power-up test: first refresh %0d cycles after the last power-up refresh, tREFI is %0d", gap,
                     t_refi(r)));
    end
    random_traffic(6, 4, 2);
    drain();

    // An apply loads the mode register and then issues one AUTO REFRESH, not a power-up sequence.
    // It starts just after a refresh of the interval, so that no other refresh falls in the window.
    r.timing1 = make_timing1(9, 800);
    wait_pin_count(PIN_REF, pin_count(PIN_REF) + 1, 2000);
    pin_commands.delete();
    apply_config(r);
    wait_cycles(300);
    mode = pin_find(PIN_LMR, 1);
    need(mode >= 0 && pin_count(PIN_LMR) == 1, $sformatf("apply: %0d mode register loads", pin_count(PIN_LMR)));
    if (mode >= 0) begin
      refresh = 0;
      foreach (pin_commands[i])
        if (i > mode && pin_commands[i].code == PIN_REF)
          refresh++;
      need(refresh == 1, $sformatf("apply: %0d AUTO REFRESH commands after the mode register, 1 expected", refresh));
    end
    need(u_sdram.powerups == powerups_before, "apply: the device saw a power-up sequence");
    random_traffic(6, 4, 2);
    drain();

    // A mem reset in the middle of the power-up refreshes starts the sequence again from CKE low.
    // Traffic queued in the new sequence waits for its end, and SDRAM_READY stays 0 until then.
    mem_reset_pulse(16);
    wait_pin_count(PIN_REF, 4, 4000);
    need(pin_count(PIN_REF) == 4 && pin_count(PIN_LMR) == 0,
         $sformatf("power-up test: %0d refreshes and %0d mode loads before the reset", pin_count(PIN_REF),
                   pin_count(PIN_LMR)));
    mem_reset_pulse(16);
    requests = mc_requests;
    fork
      random_mc(4, 1);
      begin
        wait_pin_count(PIN_REF, 2, 4000);
        reg_read(ADDR_STATUS, status);
        need(!status[1] && pin_count(PIN_LMR) == 0,
             $sformatf("STATUS 0x%08h read after %0d power-up refreshes", status, pin_count(PIN_REF)));
        need(mc_requests > requests, "power-up test: no MC request accepted in the power-up sequence");
      end
    join
    wait_sdram_ready(5000);
    check_power_up(r, "power-up after a mem reset in the refreshes");
    random_traffic(8, 6, 2);
    drain();
    need(u_sdram.powerups == powerups_at_start + 2,
         $sformatf("%0d power-up sequences, expected 2", u_sdram.powerups - powerups_at_start));
    need(mc_beats >= 50 && rw_bursts >= 20, "power-up test checked too little");
  endtask

  // APPLY AGAINST ACCEPTED REQUESTS
  // A request accepted before APPLY is written keeps the set in force at its acceptance, however
  // long it waits for its mapping. Each case holds a request behind another one or keeps a window
  // filling across the apply. APPLY_PENDING may stay 1 until the held request has started its
  // mapping, so the request is released before APPLY_PENDING is polled.
  function automatic int read_count_of(int unsigned key);
    return u_sdram.read_count.exists(key) ? u_sdram.read_count[key] : 0;
  endfunction

  task automatic test_apply_binding();
    reg_set_t r;
    rect_t first;
    rect_t held;
    int requests;
    int beats;
    int unsigned old_key;
    int unsigned new_key;
    int old_reads;
    int new_reads;
    reg_set_t start_set;
    bit start_keys [int unsigned];
    int reads_before [int unsigned];
    int stray;
    int n;

    r = fast_regs();
    r.luma[1] = 32'd5145;
    r.chroma[1] = 32'd3937;
    plain_traffic();
    bring_up(1, r);

    // MC request behind a request of 128 bursts with mc_rsp_ready held low
    first = '0;
    first.mbx = 7'd20;
    first.mby = 6'd30;
    first.cols = 2'd3;
    first.pairs = 5'd31;
    held = '0;
    held.frame = 2'd1;
    held.mbx = 7'd40;
    held.mby = 6'd6;
    held.pair = 3'd3;
    old_key = burst_address(r, 1, 0, 40, 6, 3);
    old_reads = read_count_of(old_key);
    mc_rsp_ready_pct = 0;
    requests = mc_requests;
    push_mc(first);
    push_mc(held);
    while (mc_requests < requests + 2) @(posedge core_clk);
    wait_cycles(100);
    r.luma[1] = 32'd8146;
    new_key = burst_address(r, 1, 0, 40, 6, 3);
    new_reads = read_count_of(new_key);
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(300);
    mc_rsp_ready_pct = 100;
    wait_apply_done();
    drain();
    need(read_count_of(old_key) > old_reads && read_count_of(new_key) == new_reads,
         $sformatf("apply binding: MC request accepted before the apply read burst 0x%06h %0d times and 0x%06h of the new set %0d times",
                   old_key, read_count_of(old_key) - old_reads, new_key, read_count_of(new_key) - new_reads));
    push_mc(held);
    drain();

    // window filling across an apply that moves its base row, then an ADVANCE
    r.timing0 = make_timing0(3, 15, 15, 31, 31, 2, 2);
    r.luma[2] = 32'd3036;
    apply_config(r);
    start_set = r;
    for (int j = 0; j <= window_columns; j++)
      for (int i = 0; i < window_rows; i++)
        for (int p = 0; p < row_pairs; p++)
          start_keys[burst_address(start_set, 2, 0, window_mb_column(start_set, 66, j),
                                   window_mb_row(start_set, 5, i), p)] = 1;
    reads_before = u_sdram.read_count;
    requests = me_starts;
    push_me(1, 2, 66, 5);
    while (me_starts == requests) @(posedge core_clk);
    #(1400ns);
    r.luma[2] = 32'd6038;
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
    wait_apply_done();
    push_me_reads(16);
    push_me(2);
    push_me_reads(16);
    drain();
    stray = 0;
    foreach (u_sdram.read_count[key])
      if (u_sdram.read_count[key] > (reads_before.exists(key) ? reads_before[key] : 0) && !start_keys.exists(key))
        stray++;
    need(stray == 0, $sformatf("apply binding: window started before the apply read %0d bursts that the set of its START does not map",
                               stray));

    // write request behind one whose data channel paused
    first = '0;
    first.mbx = 7'd10;
    first.mby = 6'd22;
    first.cols = 2'd1;
    first.pairs = 5'd3;
    held = '0;
    held.frame = 2'd1;
    held.plane = 1'b1;
    held.mbx = 7'd39;
    held.mby = 6'd11;
    held.pair = 3'd2;
    old_key = burst_address(r, 1, 1, 39, 11, 2);
    requests = rw_requests;
    beats = rw_beats_sent;
    rw_beat_stop = beats + 8;
    push_rw(first);
    push_rw(held);
    while (rw_requests < requests + 2 || rw_beats_sent < beats + 8) @(posedge core_clk);
    wait_cycles(20);
    r.chroma[1] = 32'd5938;
    r.luma[0] = 32'd2500;
    r.chroma[0] = 32'd4100;
    new_key = burst_address(r, 1, 1, 39, 11, 2);
    write_registers(r);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(200);
    rw_beat_stop = -1;
    wait_apply_done();
    while (rw_beats.size() > 0 || rw_data_valid) @(posedge core_clk);
    n = 0;
    while (model_burst(old_key) != latest_burst(old_key) && model_burst(new_key) != latest_burst(old_key) && n < 4000) begin
      @(posedge mem_clk);
      n++;
    end
    need(model_burst(old_key) == latest_burst(old_key) && versions.exists(old_key),
         $sformatf("apply binding: RW request accepted before the apply not written at its rows (burst 0x%06h, the new set gives 0x%06h)",
                   old_key, new_key));
    drain();
    write_then_read(held, 8);
    drain();

    // requests after the apply take the new set
    push_me(1, 2, 30, 10);
    push_me_reads(12);
    random_traffic(4, 4, 1);
    drain();
    need(me_checked >= 40 && mc_beats >= 520, "apply binding test checked too little");
  endtask

  // APPLY ACROSS A MEM RESET
  // Write requests accepted before an APPLY write wait without data through a mem reset, so the
  // core copy of the new set is due while the ports are closed. They keep their place and must be
  // written at the rows of the set in force at their acceptance. The luma request takes its walker
  // and the chroma one waits in the port queue behind it.
  function automatic int bursts_not_at(reg_set_t kept, reg_set_t other, rect_t rect, output int moved);
    int unsigned keys [$];
    int unsigned other_keys [$];
    int missing;
    rect_keys(kept, rect, keys);
    rect_keys(other, rect, other_keys);
    missing = 0;
    moved = 0;
    foreach (keys[b]) begin
      if (!versions.exists(keys[b]) || model_burst(keys[b]) != latest_burst(keys[b]))
        missing++;
      if (other_keys[b] != keys[b] && model_burst(other_keys[b]) != latest_burst(other_keys[b]))
        moved++;
    end
    return missing;
  endfunction

  // A write that went to other rows never matches its expectation, so once it is reported the
  // expectation is dropped and the SDRAM content taken, and the later cases still run.
  function automatic void take_misplaced(reg_set_t other, rect_t rect);
    int unsigned other_keys [$];
    rect_keys(other, rect, other_keys);
    foreach (other_keys[b])
      if (model_burst(other_keys[b]) != latest_burst(other_keys[b]))
        add_version(other_keys[b], model_burst(other_keys[b]));
    foreach (pending[key]) begin
      if (pending[key].size() > 0)
        add_version(key, model_burst(key));
      pending_count -= pending[key].size();
    end
    pending.delete();
  endfunction

  task automatic wait_writes_landed(int limit = 4000);
    int n;
    n = 0;
    while ((pending_count > 0 || rw_beats.size() > 0 || rw_data_valid) && n < limit) begin
      @(posedge mem_clk);
      n++;
    end
  endtask

  // The apply may stay pending while a held request waits, so STATUS is not polled for the end of
  // the sequence.
  task automatic wait_power_up_held();
    int n;
    n = 0;
    while (u_sdram.powerups <= powerups_before && n < 5000) begin
      cfg_wait();
      n++;
    end
    need(u_sdram.powerups > powerups_before, "power-up sequence did not finish");
    powerups_before = u_sdram.powerups;
  endtask

  task automatic write_base_rows(reg_set_t r);
    for (int f = 0; f < 4; f++) begin
      reg_write(ADDR_LUMA + 12'(4 * f), r.luma[f]);
      reg_write(ADDR_CHROMA + 12'(4 * f), r.chroma[f]);
    end
  endtask

  task automatic test_apply_mem_reset();
    reg_set_t r;
    reg_set_t moved;
    rect_t rects [2];
    int requests;
    int missing;
    int stray;
    int unsigned old_key;
    int unsigned new_key;
    int powerups_at_start;
    string plane_name;
    realtime apply_delay;
    realtime reset_delay;

    r = fast_regs();
    r.frame = make_frame(46, 40);
    r.chroma[1] = 32'd6748;
    plain_traffic();
    bring_up(1, r);
    powerups_at_start = u_sdram.powerups;

    // two write requests with their data held back
    rects = '{default: '0};
    rects[0].mbx = 7'd36;
    rects[0].mby = 6'd24;
    rects[0].cols = 2'd1;
    rects[0].pairs = 5'd3;
    rects[1].frame = 2'd1;
    rects[1].plane = 1'b1;
    rects[1].mbx = 7'd3;
    rects[1].mby = 6'd5;
    rects[1].pair = 3'd3;
    rw_data_hold = 1;
    requests = rw_requests;
    push_rw(rects[0]);
    push_rw(rects[1]);
    while (rw_requests < requests + 2) @(posedge core_clk);

    // new base rows applied, then a mem reset while the apply waits
    #(1100ns);
    moved = r;
    for (int f = 0; f < 4; f++) begin
      moved.luma[f] = 32'(r.luma[f] + 3000);
      moved.chroma[f] = 32'(r.chroma[f] + 2500);
    end
    moved.chroma[1] = 32'd557;
    write_base_rows(moved);
    reg_write(ADDR_CTRL, 32'h1);
    #(2600ns);
    mem_reset_pulse(16);
    wait_power_up_held();

    // data of both requests after the power-up sequence
    rw_data_hold = 0;
    wait_apply_done();
    wait_writes_landed();
    for (int i = 0; i < 2; i++) begin
      missing = bursts_not_at(r, moved, rects[i], stray);
      old_key = i == 0 ? burst_address(r, 0, 0, 36, 24, 0) : burst_address(r, 1, 1, 3, 5, 3);
      new_key = i == 0 ? burst_address(moved, 0, 0, 36, 24, 0) : burst_address(moved, 1, 1, 3, 5, 3);
      need(missing == 0 && stray == 0,
           $sformatf("RW request %0d, accepted before an APPLY write and held through a mem reset: %0d bursts not written at the rows of its set and %0d written at the new set's rows (first burst bank %0d row %0d, the new set gives row %0d)",
                     i + 1, missing, stray, address_bank(old_key), address_row(old_key), address_row(new_key)));
      if (missing > 0 || stray > 0)
        take_misplaced(moved, rects[i]);
    end
    drain();
    check_dropped();

    // the same rectangle after APPLY_PENDING has read 0
    write_then_read(rects[1], 8);
    drain();
    missing = bursts_not_at(moved, r, rects[1], stray);
    need(missing == 0, $sformatf("RW request accepted after an apply across a mem reset not written at bank %0d row %0d",
                                 address_bank(new_key), address_row(new_key)));

    // random applies raced by mem resets
    for (int k = 0; k < 4; k++) begin
      rw_data_hold = 1;
      requests = rw_requests;
      rects[0] = random_rect(1, 1);
      rects[0].cols = 2'd1;
      rects[0].pairs = 5'(3 + $urandom_range(4));
      rects[1] = random_rect(1, 1);
      rects[1].plane = !rects[0].plane;
      push_rw(rects[0]);
      push_rw(rects[1]);
      while (rw_requests < requests + 2) @(posedge core_clk);
      r = core_cfg;
      moved = r;
      moved.luma[1] = 32'($urandom_range(8191));
      moved.chroma[1] = 32'($urandom_range(8191));
      reg_write(ADDR_LUMA + 12'h004, moved.luma[1]);
      reg_write(ADDR_CHROMA + 12'h004, moved.chroma[1]);
      reset_delay = 1ns * $urandom_range(2500);
      apply_delay = 1ns * $urandom_range(int'(reset_delay / 1ns) + 100);
      if (trace)
        $display("%t race %0d: apply at %0.0f ns, mem reset at %0.0f ns", $realtime, k, apply_delay / 1ns,
                 reset_delay / 1ns);
      fork
        begin
          #(apply_delay);
          reg_write(ADDR_CTRL, 32'h1);
        end
        begin
          #(reset_delay);
          mem_reset_pulse(16);
        end
      join
      wait_power_up_held();
      rw_data_hold = 0;
      wait_apply_done();
      wait_writes_landed();
      for (int i = 0; i < 2; i++) begin
        plane_name = "luma";
        if (rects[i].plane)
          plane_name = "chroma";
        missing = bursts_not_at(r, moved, rects[i], stray);
        need(missing == 0 && stray == 0,
             $sformatf("race %0d of an apply (%0.0f ns) and a mem reset (%0.0f ns): %s RW request accepted before the apply has %0d bursts not at the rows of its set and %0d at the new set's rows",
                       k, apply_delay / 1ns, reset_delay / 1ns, plane_name, missing, stray));
        if (missing > 0 || stray > 0)
          take_misplaced(moved, rects[i]);
      end
      drain();
      check_dropped();
    end
    random_traffic(4, 4, 1);
    drain();
    need(u_sdram.powerups == powerups_at_start + 5,
         $sformatf("apply across mem reset test: %0d power-up sequences, expected 5", u_sdram.powerups - powerups_at_start));
  endtask

  // WRITE STREAM AGAINST READS
  // The client offers a write beat in every cycle that rw_data_ready allows. Once the write buffer
  // is full, an MC request and a START come, both for bursts that the stream wrote first, and the
  // stream runs on for 60 us. A read burst waits only for the write bursts that were complete when
  // it became ready to issue, at most the 128 of the write buffer and the commands queued ahead
  // of it. Each of those takes at most 16 mem_clk cycles (a burst, tWR, tRP and tRCD of a row
  // miss), about 23 us for all with refreshes. So the MC request's first beat must come within
  // 25 us of its acceptance, and the window's fill READs must reach the pins no more than 25 us
  // apart. At that pace a whole window takes milliseconds, so the window is completed and its READs
  // are checked once the stream has ended.
  localparam realtime STREAM_BOUND = 25us;
  localparam realtime STREAM_SPAN = 60us;

  task automatic test_write_stream();
    rect_t target;
    rect_t window_area;
    rect_t stream;
    reg_set_t r;
    bit window_keys [int unsigned];
    int requests;
    int starts;
    int beats;
    int fill_reads;
    int count;
    bit streaming;
    realtime pushed;
    realtime mc_accepted;
    realtime mc_first;
    realtime last_fill;
    realtime fill_gap;
    r = fast_regs();
    plain_traffic();
    bring_up(1, r);

    target = '0;
    target.mbx = 7'd40;
    target.mby = 6'd20;
    window_area = '0;
    window_area.mbx = 7'd58;
    window_area.mby = 6'd19;
    window_area.cols = 2'd3;
    window_area.pairs = 5'd23;
    for (int n = 0; n < 240; n++)
      window_keys[fill_key(r, 0, 60, 20, n)] = 1;
    stream = '0;
    stream.frame = 2'd1;
    stream.cols = 2'd3;
    stream.pairs = 5'd31;
    streaming = 1;
    beats = rw_beats_sent;
    fork
      begin
        push_rw(target);
        push_rw(window_area);
        for (int i = 0; streaming; i++) begin
          stream.mbx = 7'(4 * (i % 16));
          stream.mby = 6'(4 * ((i / 16) % 10));
          push_rw(stream);
        end
      end
      begin
        wait_cycles(2000);
        need(rw_beats_sent - beats >= 800 && rw_beats_sent - beats < 1900,
             $sformatf("write stream: %0d beats taken in 2000 cycles, so the data channel was not throttled",
                       rw_beats_sent - beats));
        u_sdram.read_count.delete();
        requests = mc_requests;
        starts = me_starts;
        beats = mc_beats;
        push_mc(target);
        push_me(1, 0, 60, 20);
        push_me_reads(3);
        pushed = $realtime;
        mc_accepted = -1.0;
        mc_first = -1.0;
        last_fill = -1.0;
        fill_gap = 0.0;
        fill_reads = 0;
        while ($realtime < pushed + STREAM_SPAN) begin
          wait_cycles(50);
          if (mc_accepted < 0 && mc_requests > requests)
            mc_accepted = $realtime;
          if (mc_first < 0 && mc_beats > beats)
            mc_first = $realtime;
          if (last_fill < 0 && me_starts > starts)
            last_fill = $realtime;
          count = 0;
          foreach (u_sdram.read_count[key])
            if (window_keys.exists(key))
              count += u_sdram.read_count[key];
          if (last_fill >= 0 && count > fill_reads) begin
            fill_reads = count;
            last_fill = $realtime;
          end
          if (last_fill >= 0 && $realtime - last_fill > fill_gap)
            fill_gap = $realtime - last_fill;
          need(rw_beats.size() > 0, "write stream: the client ran out of data to offer");
        end
        streaming = 0;
        $display("write stream: MC first beat %0.1f us after acceptance, %0d fill READs in %0.0f us, at most %0.1f us apart",
                 mc_first < 0 ? -1.0 : (mc_first - mc_accepted) / 1us, fill_reads, STREAM_SPAN / 1us,
                 fill_gap / 1us);
        need(mc_accepted >= 0 && mc_first >= 0 && mc_first - mc_accepted <= STREAM_BOUND,
             $sformatf("write stream: MC request without a beat %0.1f us after acceptance with the write stream running",
                       (mc_first < 0 ? $realtime - mc_accepted : mc_first - mc_accepted) / 1us));
        need(fill_reads > 0 && fill_gap <= STREAM_BOUND,
             $sformatf("write stream: %0d fill READs of the window, %0.1f us without one, with the write stream running",
                       fill_reads, fill_gap / 1us));
      end
    join
    drain();
    need(me_checked >= 3 && mc_beats >= beats + 4, "write stream test checked too little");
  endtask

  // ACTIVATE AFTER tRC
  // Two single-burst reads of two rows of bank 0, queued just after a refresh. With tRAS, tRP and
  // tRCD at 1 the second ACTIVATE waits for tRC alone and must come exactly tRC after the first.
  // With tRAS long the PRECHARGE waits for tRAS alone and may come at most 2 cycles late, and the
  // ACTIVATE behind it must come in the first cycle that tRP and tRC allow.
  task automatic activate_pair(reg_set_t r, output longint first_activate, output longint precharge,
                               output longint second_activate);
    rect_t near;
    rect_t far;
    int refreshes;
    int n;
    longint refresh;
    drain();
    refreshes = u_sdram.refreshes;
    n = 0;
    while (u_sdram.refreshes == refreshes && n < 4 * t_refi(r)) begin
      @(posedge mem_clk);
      n++;
    end
    need(n < 4 * t_refi(r), "activate test: no AUTO REFRESH before the reads");
    #1ns;
    refreshes = u_sdram.refreshes;
    refresh = u_sdram.last_ref;
    near = '0;
    far = '0;
    far.mbx = 7'd16;
    push_mc(near);
    push_mc(far);
    wait_bank_command("ACTIVATE", refresh, 2000, first_activate);
    wait_bank_command("PRECHARGE", first_activate, 2000, precharge);
    wait_bank_command("ACTIVATE", first_activate, 2000, second_activate);
    need(first_activate > refresh && precharge > first_activate && second_activate > precharge,
         "activate test: ACTIVATE, PRECHARGE and ACTIVATE of bank 0 not seen in order");
    need(u_sdram.refreshes == refreshes, "activate test: AUTO REFRESH between the two reads");
    drain();
  endtask

  task automatic test_activate_trc();
    reg_set_t r;
    int trc_values [3] = '{14, 23, 12};
    longint first_activate;
    longint precharge;
    longint second_activate;
    longint allowed;
    r = fast_regs();
    r.timing1 = make_timing1(10, 300);
    plain_traffic();
    bring_up(1, r);
    foreach (trc_values[i]) begin
      r.timing0 = make_timing0(3, 1, 1, 1, trc_values[i], 1, 1);
      apply_config(r);
      activate_pair(r, first_activate, precharge, second_activate);
      $display("activate test: tRC %0d, second ACTIVATE %0d cycles after the first", trc_values[i],
               second_activate - first_activate);
      need(second_activate - first_activate == trc_values[i],
           $sformatf("activate test: ACTIVATE waiting for tRC %0d came %0d cycles after the first", trc_values[i],
                     second_activate - first_activate));
    end

    r.timing0 = make_timing0(3, 1, 1, 20, 21, 1, 1);
    apply_config(r);
    activate_pair(r, first_activate, precharge, second_activate);
    allowed = precharge + t_rp(r);
    if (first_activate + t_rc(r) > allowed)
      allowed = first_activate + t_rc(r);
    $display("activate test: tRAS %0d, PRECHARGE %0d cycles after the ACTIVATE, next ACTIVATE %0d cycles after it",
             t_ras(r), precharge - first_activate, second_activate - first_activate);
    need(precharge - first_activate >= t_ras(r) && precharge - first_activate <= t_ras(r) + 2,
         $sformatf("activate test: PRECHARGE waiting for tRAS %0d came %0d cycles after the ACTIVATE", t_ras(r),
                   precharge - first_activate));
    need(second_activate == allowed,
         $sformatf("activate test: ACTIVATE %0d cycles after the PRECHARGE, tRP and tRC give %0d",
                   second_activate - precharge, allowed - precharge));
  endtask

  // MC RING FULL AT A MEM RESET
  // With mc_rsp_ready low, a request of 128 bursts fills the MC ring and the rest of it waits in
  // the mapper, with one more request queued behind it. A burst that returns with data must have
  // been read from the SDRAM before mem_rst_n fell, and every other burst of both requests, up to
  // mc_rsp_last, must be an error.
  task automatic test_mc_ring_reset();
    rect_t big;
    rect_t behind;
    int requests;
    int reads;
    int n;
    int data_bursts;
    int error_bursts;
    int late;
    int read_at_fall [int unsigned];
    plain_traffic();
    bring_up(1, fast_regs());
    u_sdram.read_count.delete();
    big = '0;
    big.frame = 2'd3;
    big.mbx = 7'd4;
    big.mby = 6'd11;
    big.cols = 2'd3;
    big.pairs = 5'd31;
    behind = '0;
    behind.frame = 2'd3;
    behind.plane = 1'b1;
    behind.mbx = 7'd30;
    behind.mby = 6'd20;
    behind.cols = 2'd1;
    behind.pairs = 5'd1;
    mc_rsp_ready_pct = 0;
    requests = mc_requests;
    push_mc(big);
    push_mc(behind);
    while (mc_requests < requests + 2) @(posedge core_clk);

    // the ring is full once the READs stop
    n = 0;
    do begin
      reads = u_sdram.reads;
      wait_cycles(200);
      n++;
    end while (u_sdram.reads != reads && n < 50);
    need(u_sdram.reads == reads, "MC ring test: READs did not stop with mc_rsp_ready low");
    read_at_fall = u_sdram.read_count;
    reads = 0;
    foreach (read_at_fall[key])
      reads += read_at_fall[key];
    mc_burst_log.delete();
    mc_burst_logging = 1;
    mem_reset_pulse(16);
    wait_sdram_ready(5000);
    wait_cycles(100);
    mc_rsp_ready_pct = 100;
    drain();
    mc_burst_logging = 0;

    data_bursts = 0;
    error_bursts = 0;
    late = 0;
    foreach (mc_burst_log[i]) begin
      if (mc_burst_log[i].request < requests)
        continue;
      if (mc_burst_log[i].error) begin
        error_bursts++;
      end else begin
        data_bursts++;
        if (!read_at_fall.exists(mc_burst_log[i].key))
          late++;
      end
    end
    $display("MC ring test: %0d READs before mem_rst_n fell, %0d bursts with data, %0d with mc_rsp_error",
             reads, data_bursts, error_bursts);
    need(data_bursts + error_bursts == 132, $sformatf("MC ring test: %0d bursts returned, 132 expected",
                                                       data_bursts + error_bursts));
    need(late == 0, $sformatf("MC ring test: %0d bursts returned with data that were read only after mem_rst_n fell",
                              late));
    need(error_bursts >= 132 - reads, $sformatf("MC ring test: %0d error bursts, at least %0d had not been read",
                                                error_bursts, 132 - reads));
    random_mc(4);
    drain();
  endtask

  // APPLIES IN A ROW
  // APPLY is written again and again with the same registers, first every few cfg_clk cycles with
  // traffic, then back to back with a long tRP. Every mode load must be followed by its AUTO
  // REFRESH, which the SDRAM model checks, and the refresh interval must hold throughout.
  task automatic apply_burst(realtime length, int most_gap);
    logic [1:0] resp;
    realtime stop;
    logic [31:0] status;
    int n;
    int loads;
    bit bursting;
    stop = $realtime + length;
    bursting = 1;

    // Every mode load up to the quiet end is taken as an apply's, since all of them carry the same
    // set. A reload may still follow once APPLY_PENDING reads 0.
    fork
      while (bursting) begin
        u_sdram.apply_pending = 1;
        @(negedge mem_clk);
      end
      begin
        while ($realtime < stop) begin
          apply_outstanding = 0;
          axi_write(ADDR_CTRL, 32'h1, 4'hF, resp, 0, 0);
          need(resp == RESP_OKAY, $sformatf("write of CTRL answered %b", resp));
          if (most_gap > 0)
            cfg_wait($urandom_range(most_gap));
        end

        n = 0;
        do begin
          reg_read(ADDR_STATUS, status);
          n++;
        end while (status[0] && n < 1000);
        need(!status[0], "apply stream: APPLY_PENDING stayed 1");
        n = 0;
        do begin
          loads = u_sdram.mode_loads;
          repeat (300) @(posedge mem_clk);
          n++;
        end while (u_sdram.mode_loads != loads && n < 20);
        bursting = 0;
      end
    join
    u_sdram.apply_pending = 0;
    apply_window = 0;
    apply_outstanding = 0;
  endtask

  task automatic test_apply_stream();
    reg_set_t r;
    int refreshes;
    int mode_loads;
    longint start;
    int least;
    r = fast_regs();
    r.timing0 = make_timing0(3, 3, 5, 7, 10, 2, 2);
    r.timing1 = make_timing1(10, 300);
    plain_traffic();
    bring_up(1, r);

    mode_loads = u_sdram.mode_loads;
    fork
      random_traffic(12, 8, 2);
      apply_burst(25us, 4);
    join
    drain();
    need(u_sdram.mode_loads - mode_loads >= 2,
         $sformatf("apply stream: %0d mode loads with traffic", u_sdram.mode_loads - mode_loads));

    r.timing0 = make_timing0(3, 3, 15, 7, 16, 2, 2);
    apply_config(r);
    mode_loads = u_sdram.mode_loads;
    refreshes = u_sdram.refreshes;
    start = u_sdram.cycle;
    apply_burst(15us, 0);
    least = int'((u_sdram.cycle - start) / longint'(refresh_allowed_cycles(r) + t_rp(r) + 1));
    $display("apply stream: %0d mode loads and %0d refreshes in %0d mem_clk cycles of back-to-back applies",
             u_sdram.mode_loads - mode_loads, u_sdram.refreshes - refreshes, u_sdram.cycle - start);
    need(u_sdram.refreshes - refreshes >= least,
         $sformatf("apply stream: %0d refreshes in %0d cycles, at least %0d expected", u_sdram.refreshes - refreshes,
                   u_sdram.cycle - start, least));
    need(u_sdram.mode_loads - mode_loads >= 10,
         $sformatf("apply stream: %0d mode loads back to back", u_sdram.mode_loads - mode_loads));
    random_traffic(4, 4, 1);
    drain();
  endtask

  function automatic int refresh_allowed_cycles(reg_set_t r);
    return int'(u_sdram.refresh_allowed(r));
  endfunction

  // CFG RESET RIGHT AFTER AN APPLY
  // cfg_rst_n falls at a sweep of small offsets after the B transfer of the APPLY write. The apply
  // must still load the written set whole: the mode register and timing on the mem side, the base
  // rows and frame width in the mapper. The sets alternate, so a lost apply and one completed with
  // reset values both show.
  function automatic reg_set_t cfg_apply_regs(int which);
    reg_set_t r;
    r = fast_regs();
    r.timing0 = which == 0 ? make_timing0(2, 5, 5, 11, 16, 3, 4) : make_timing0(2, 4, 6, 12, 18, 4, 3);
    r.timing1 = make_timing1(which == 0 ? 13 : 15, 600);
    r.frame = make_frame(which == 0 ? 46 : 60, 40);
    for (int f = 0; f < 4; f++) begin
      r.luma[f] = 32'(1100 + 1000 * which + 300 * f);
      r.chroma[f] = 32'(1469 + 1000 * which + 300 * f - 600);
    end
    return r;
  endfunction

  task automatic test_cfg_reset_apply();
    reg_set_t r;
    rect_t rects [3];
    int unsigned keys [$];
    int earlier_reads [int unsigned];
    int missing;
    int b_count;
    real offset;
    logic [1:0] resp;
    plain_traffic();
    bring_up(1, fast_regs());
    rects = '{default: '0};
    rects[0].frame = 2'd2;
    rects[0].plane = 1'b1;
    rects[0].mbx = 7'd24;
    rects[0].mby = 6'd36;
    rects[1].mbx = 7'd50;
    rects[1].mby = 6'd20;
    rects[1].cols = 2'd1;
    rects[2].frame = 2'd3;
    rects[2].plane = 1'b1;
    rects[2].mbx = 7'd37;
    rects[2].mby = 6'd30;
    for (int k = 0; k < 9; k++) begin
      r = cfg_apply_regs(k % 2);
      write_registers(r);
      offset = k < 4 ? 0.4 + 0.9 * k : 0.4 + 0.5 * (k - 3) * core_period_ns;
      b_count = axi_b_count;
      fork
        axi_write(ADDR_CTRL, 32'h1, 4'hF, resp, 0, 0);
        begin
          wait (axi_b_count > b_count);
          #((offset - 0.37) * 1ns);
          cfg_reset_pulse(16);
        end
      join
      need(resp == RESP_OKAY, $sformatf("write of CTRL answered %b", resp));
      wait_apply_done();
      need(u_sdram.mode_cl == cas_latency(r),
           $sformatf("cfg reset %0.2f ns after the APPLY response: mode register loaded CAS latency %0d, %0d written",
                     offset, u_sdram.mode_cl, cas_latency(r)));
      check_all_registers();

      earlier_reads = u_sdram.read_count;
      foreach (rects[i])
        push_mc(rects[i]);
      drain();
      missing = 0;
      foreach (rects[i]) begin
        rect_keys(r, rects[i], keys);
        foreach (keys[j])
          if (!u_sdram.read_count.exists(keys[j]) ||
              u_sdram.read_count[keys[j]] <= (earlier_reads.exists(keys[j]) ? earlier_reads[keys[j]] : 0))
            missing++;
      end
      need(missing == 0,
           $sformatf("cfg reset %0.2f ns after the APPLY response: %0d MC bursts not read at the rows of the written set",
                     offset, missing));
      random_traffic(2, 2, 0);
      drain();
    end
  endtask

  // CFG RESET AT THE APPLY HANDSHAKE
  // The APPLY write is driven here by a master on core_clk that the cfg reset leaves running, and
  // cfg_rst_n falls at a sweep of offsets after the cfg_clk edge at which awready and wready take
  // the address and data. An apply answered OKAY must load the written set in both domains. With
  // no response either set may stand, or none may be applied, but only as a whole, and the next
  // apply must complete. The written set has CAS latency 2 and every other value above or away
  // from the reset values, so the mode load names the set that the mem side took.
  task automatic apply_against_cfg_reset(real offset_cycles, output bit answered, output logic [1:0] resp);
    int n;
    answered = 0;
    resp = 2'bxx;
    axi_quiet();
    cfg_wait();
    #1ns;
    axi_awaddr = ADDR_CTRL;
    axi_awvalid = 1;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 1;
    n = 0;
    do begin
      cfg_wait();
      n++;
    end while (!(axi_awready && axi_wready) && n < 20);
    need(n < 20, "cfg reset at the APPLY handshake: awready and wready did not rise together");

    // the model may see either set in the mode load
    applies++;
    u_sdram.holding = regs_ref;
    u_sdram.holding_other = reset_regs();
    u_sdram.apply_either = 1;
    u_sdram.apply_pending = 1;
    fork
      begin
        #(offset_cycles * core_period_ns * 1ns);
        cfg_rst_n = 1'b0;
        regs_ref = reset_regs();
        dropped_min = 0;
        dropped_max = 0;
        #(16 * core_period_ns * 1ns);
        cfg_rst_n = 1'b1;
      end
      begin
        #1ns;
        axi_awvalid = 0;
        axi_wvalid = 0;
        for (int i = 0; i < 24 && !answered; i++) begin
          cfg_wait();
          if (axi_bvalid === 1'b1) begin
            answered = 1;
            resp = axi_bresp;
          end
        end
        #1ns;
        axi_bready = 0;
      end
    join
    axi_hold = 0;
  endtask

  task automatic test_cfg_reset_apply_edge();
    reg_set_t written;
    reg_set_t previous;
    reg_set_t taken;
    rect_t rects [3];
    int unsigned keys [$];
    int earlier_reads [int unsigned];
    int mode_loads;
    int missing;
    int n;
    int okay_count;
    int silent_written;
    int silent_reset;
    int silent_none;
    string okay_offsets;
    string silent_offsets;
    real offset;
    bit answered;
    logic [1:0] resp;
    logic [31:0] status;

    plain_traffic();
    bring_up(1, fast_regs());
    written = cfg_apply_regs(0);
    rects = '{default: '0};
    rects[0].frame = 2'd2;
    rects[0].plane = 1'b1;
    rects[0].mbx = 7'd24;
    rects[0].mby = 6'd36;
    rects[1].mbx = 7'd50;
    rects[1].mby = 6'd20;
    rects[1].cols = 2'd1;
    rects[2].frame = 2'd3;
    rects[2].plane = 1'b1;
    rects[2].mbx = 7'd37;
    rects[2].mby = 6'd30;
    okay_count = 0;
    silent_written = 0;
    silent_reset = 0;
    silent_none = 0;
    okay_offsets = "";
    silent_offsets = "";

    for (int k = 0; k < 30; k++) begin
      offset = 0.05 + 0.1 * k;
      previous = applied;
      write_registers(written);
      mode_loads = u_sdram.mode_loads;
      apply_against_cfg_reset(offset, answered, resp);

      // outcome of the apply
      n = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        n++;
      end while (status[0] && n < 1000);
      need(!status[0], $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: APPLY_PENDING stayed 1",
                                 offset));
      n = 0;
      while (u_sdram.apply_pending && n < 300) begin
        @(posedge mem_clk);
        n++;
      end
      if (u_sdram.mode_loads == mode_loads) begin
        u_sdram.apply_pending = 0;
        u_sdram.apply_either = 0;
        u_sdram.holding = previous;
        taken = previous;
      end else begin
        taken = u_sdram.took_other ? reset_regs() : written;
      end
      need(u_sdram.mode_loads <= mode_loads + 1,
           $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: %0d mode loads", offset,
                     u_sdram.mode_loads - mode_loads));
      if (answered) begin
        okay_count++;
        okay_offsets = {okay_offsets, $sformatf(" %0.2f", offset)};
        need(resp == RESP_OKAY, $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: response %b",
                                          offset, resp));
        need(u_sdram.mode_loads == mode_loads + 1 && !u_sdram.took_other,
             $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: APPLY answered OKAY, but %s",
                       offset, u_sdram.mode_loads == mode_loads ? "no mode register load followed" :
                       $sformatf("the mode register was loaded with CAS latency %0d, %0d written", u_sdram.mode_cl,
                                 cas_latency(written))));
      end else begin
        silent_offsets = {silent_offsets, $sformatf(" %0.2f", offset)};
        if (u_sdram.mode_loads == mode_loads)
          silent_none++;
        else if (u_sdram.took_other)
          silent_reset++;
        else
          silent_written++;
      end
      applied = taken;
      core_cfg = taken;
      apply_window = 0;
      apply_outstanding = 0;

      // the mapper must hold the set that the mem side took
      earlier_reads = u_sdram.read_count;
      foreach (rects[i])
        push_mc(rects[i]);
      drain();
      missing = 0;
      foreach (rects[i]) begin
        rect_keys(taken, rects[i], keys);
        foreach (keys[j])
          if (!u_sdram.read_count.exists(keys[j]) ||
              u_sdram.read_count[keys[j]] <= (earlier_reads.exists(keys[j]) ? earlier_reads[keys[j]] : 0))
            missing++;
      end
      need(missing == 0,
           $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: the mem side took the %s set, but %0d MC bursts were not read at its rows",
                     offset, taken == written ? "written" : "earlier or reset", missing));

      // a later apply of the reset values completes
      if (!answered) begin
        reg_write(ADDR_CTRL, 32'h1);
        wait_apply_done();
        need(u_sdram.mode_cl == 3,
             $sformatf("cfg reset %0.2f core_clk cycles after the APPLY handshake: the next apply loaded CAS latency %0d",
                       offset, u_sdram.mode_cl));
      end
    end
    $display("cfg reset at the APPLY handshake, core_clk %0.3f ns: %0d offsets answered OKAY (%s ), %0d without a response (%s ): %0d loaded the written set, %0d the reset values, %0d no apply",
             core_period_ns, okay_count, okay_offsets, 30 - okay_count, silent_offsets, silent_written, silent_reset,
             silent_none);
    need(okay_count >= 10 && okay_count <= 25, "cfg reset at the APPLY handshake: the sweep missed the response edge");
    random_traffic(2, 2, 0);
    drain();
  endtask

  // RUN CONTROL
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    errors += u_sdram.errors;
    $display("%s: %0d bench checks, %0d SDRAM checks, %0d MC beats (%0d error), %0d ME responses (%0d checked), %0d write bursts, %0d SDRAM reads, %0d SDRAM writes, %0d power-ups",
             test_name, checks, u_sdram.checks, mc_beats, mc_error_beats, me_responses, me_checked, rw_bursts,
             u_sdram.reads, u_sdram.writes, u_sdram.powerups);
    $display("%s: refresh at most %0d mem_clk cycles after tREFI, %0d data ready checks", test_name,
             u_sdram.refresh_late_max, rw_ready_checks);
    if (errors == 0 && checks >= 50 && u_sdram.checks >= 1000) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      if (errors == 0)
        $display("too few checks");
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    split_test_names();
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    u_sdram.trace = trace;
    void'($urandom(seed));
    #1ns;
    case (test_name)
      "workload":    test_workload();
      "backpressure": test_backpressure();
      "order":       test_order();
      "me_edges":    test_me_edges();
      "apply":       test_apply();
      "core_reset":  test_core_reset();
      "mem_reset": begin
        test_mem_reset();
        test_mem_reset_window();
      end
      "cfg_reset":   test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      "reset_all":   test_reset_all();
      "starvation":  test_starvation();
      "axi":         test_axi();
      "power_up":    test_power_up();
      // The bench may list only twelve runs, so this one starts with the reset_all test.
      "hold_overlap": begin
        run_limit = 8ms;
        test_reset_all();
        test_hold_overlap();
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    run_later_tests();
    wait_cycles(20);
    need(u_sdram.write_log.size() == 0 && pending_count == 0, "writes left over at the end");
    finish_run();
  end

  // WATCHDOG
  // A test may raise the limit when it starts, so it is read again every 10 us.
  realtime run_limit = 1.5ms;

  initial begin
    while ($realtime < run_limit)
      #(10us);
    fail($sformatf("watchdog: run did not finish in %0.2f ms of simulated time", run_limit / 1ms));
    $display("at the watchdog: MC %0d queued, valid %0d ready %0d, %0d beats due; RW %0d queued, valid %0d ready %0d, %0d beats queued, data valid %0d ready %0d; ME %0d queued, valid %0d ready %0d, %0d responses due; %0d writes pending",
             mc_todo.size(), mc_req_valid, mc_req_ready, mc_expect.size(), rw_todo.size(), rw_req_valid, rw_req_ready,
             rw_beats.size(), rw_data_valid, rw_data_ready, me_todo.size(), me_req_valid, me_req_ready, me_expect.size(),
             pending_count);
    finish_run();
  end

endmodule
