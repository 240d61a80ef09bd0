// Checking model of the 512 Mbit x32 SDR SDRAM with burst length 8.
module sdram_model
  import mif_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_o,
  input  logic        dq_oe,
  output logic [31:0] dq_i
);
  timeunit 1ns;
  timeprecision 1ps;

  // COMMAND CODES
  localparam logic [3:0] CMD_NOP  = 4'b0111;
  localparam logic [3:0] CMD_ACT  = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE  = 4'b0010;
  localparam logic [3:0] CMD_REF  = 4'b0001;
  localparam logic [3:0] CMD_LMR  = 4'b0000;

  typedef enum int {
    S_IDLE,         // before the first mem reset
    S_RESET,        // reset or after it, CKE low
    S_WAIT,         // CKE high, INIT.WAIT of NOP
    S_REFRESH,      // precharge all done, eight refreshes due
    S_MODE,         // mode register due
    S_READY
  } state_t;

  localparam longint NEVER = -64'sd1000000;
  localparam int POWERUP_REFRESHES = 8;

  typedef struct packed {
    int unsigned key;
    logic [255:0] data;
    longint cycle;
  } write_record_t;

  typedef struct packed {
    int unsigned key;
    longint cycle;
  } read_record_t;

  // CONFIGURATION SET BY THE BENCH
  reg_set_t holding = reset_regs();    // loaded at each power-up
  reg_set_t active = reset_regs();     // timing in force
  bit apply_pending = 0;               // an apply waits for its mode register load
  int unsigned init_slack = 3;         // extra NOP cycles allowed after INIT.WAIT
  bit trace = 0;
  reg_set_t holding_other = reset_regs();  // second set that the next power-up may take
  bit either_set = 0;                  // next power-up may take holding or holding_other
  bit took_other = 0;                  // last power-up took holding_other
  bit apply_either = 0;                // next apply's mode load may take holding or holding_other

  // STATE
  state_t state = S_IDLE;
  longint cycle = 0;
  bit open_bank [4] = '{default: 0};
  int open_row [4] = '{default: 0};
  longint last_act [4] = '{default: NEVER};
  longint last_pre [4] = '{default: NEVER};
  longint last_read [4] = '{default: NEVER};
  longint last_write [4] = '{default: NEVER};
  longint last_column = NEVER;
  longint last_read_any = NEVER;
  longint last_ref = NEVER;
  longint last_lmr = NEVER;
  // A rule takes its distance from the set in force when its first command was sampled, and an
  // apply changes that set at its LOAD MODE REGISTER. A refresh just before an apply keeps the old
  // tRFC, and the refresh interval that ends at the apply's refresh keeps the old tREFI and
  // allowance, with the new tRP and one cycle more for the mode load.
  reg_set_t act_set [4] = '{default: reset_regs()};
  reg_set_t pre_set [4] = '{default: reset_regs()};
  reg_set_t write_set [4] = '{default: reset_regs()};
  reg_set_t ref_set = reset_regs();
  int read_cl = 3;
  longint cke_rise = 0;
  longint refresh_limit = 0;
  bit refresh_overdue = 0;
  int refresh_late_max = 0;            // cycles beyond tREFI, over the run
  bit command_since_ref = 1;           // a command other than AUTO REFRESH since the last one
  bit refresh_after_mode = 0;          // an apply's mode load waits for its AUTO REFRESH
  int idle_refreshes = 0;              // refresh intervals with nothing else in them
  int powerup_refreshes = 0;
  longint powerup_precharge = NEVER;   // PRECHARGE all of the last power-up sequence
  longint powerup_refresh [$];         // its AUTO REFRESH commands
  longint powerup_mode = NEVER;        // its LOAD MODE REGISTER
  int mode_cl = 3;
  bit dqm_low = 0;
  int reset_edges = 0;

  logic [31:0] memory [int unsigned];
  int unsigned read_plan [longint];    // capture edge to word address
  int unsigned write_key = 0;
  int write_word = 8;
  logic [255:0] write_data = '0;

  // RESULTS READ BY THE BENCH
  write_record_t write_log [$];
  read_record_t read_log [$];
  int errors = 0;
  int checks = 0;
  int reads = 0;
  int writes = 0;
  int activates = 0;
  int precharges = 0;
  int refreshes = 0;
  int mode_loads = 0;
  int powerups = 0;
  int cl_reads [4] = '{default: 0};
  int read_count [int unsigned];       // READs of each burst
  bit measure = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_bursts = 0;

  int error_kinds [string];

  function automatic void fail(string message);
    string kind;
    errors++;
    kind = message.substr(0, message.len() < 16 ? message.len() - 1 : 15);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && errors <= 200)
      $display("%t SDRAM ERROR %s", $realtime, message);
  endfunction

  function automatic void need(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void need_gap(longint from_cycle, int least, string rule);
    checks++;
    if (cycle - from_cycle < longint'(least))
      fail($sformatf("%s violated: %0d cycles, %0d needed", rule, cycle - from_cycle, least));
  endfunction

  // A refresh may wait for the burst in progress and the precharges it needs.
  function automatic longint refresh_allowed(reg_set_t r);
    int recovery;
    recovery = t_ras(r) > 8 + t_wr(r) ? t_ras(r) : 8 + t_wr(r);
    return longint'(t_refi(r) + 16 + recovery + t_rp(r));
  endfunction

  function automatic logic [31:0] read_word(int unsigned address);
    if (memory.exists(address))
      return memory[address];
    return init_word(address);
  endfunction

  function automatic void close_all_state();
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 1;
      open_row[b] = -1;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
    end
    last_column = NEVER;
    last_read_any = NEVER;
    last_ref = NEVER;
    last_lmr = NEVER;
    command_since_ref = 1;
    refresh_after_mode = 0;
  endfunction

  function automatic bit all_closed();
    return !(open_bank[0] || open_bank[1] || open_bank[2] || open_bank[3]);
  endfunction

  // Rules common to every non-NOP command: tRFC and tMRD.
  function automatic void check_after_ref_lmr();
    need_gap(last_ref, t_rfc(ref_set), "tRFC");
    need_gap(last_lmr, 2, "tMRD");
  endfunction

  function automatic void precharge_bank(int b);
    if (open_bank[b] && open_row[b] >= 0) begin
      need_gap(last_act[b], t_ras(act_set[b]), $sformatf("tRAS bank %0d", b));
      need_gap(last_read[b], 8, $sformatf("read to precharge bank %0d", b));
      need_gap(last_write[b], 8 + t_wr(write_set[b]), $sformatf("write to precharge (8 + tWR) bank %0d", b));
    end
    open_bank[b] = 0;
    last_pre[b] = cycle;
    pre_set[b] = active;
  endfunction

  function automatic void do_precharge();
    precharges++;
    check_after_ref_lmr();
    if (addr[10]) begin
      for (int b = 0; b < 4; b++)
        precharge_bank(b);
    end else begin
      precharge_bank(int'(ba));
    end
  endfunction

  function automatic void do_refresh();
    refreshes++;
    check_after_ref_lmr();
    need(all_closed(), "AUTO REFRESH with a bank open");
    for (int b = 0; b < 4; b++)
      need_gap(last_pre[b], t_rp(pre_set[b]), $sformatf("tRP bank %0d to AUTO REFRESH", b));
    if (state == S_READY && last_ref != NEVER && cycle - last_ref - t_refi(ref_set) > refresh_late_max)
      refresh_late_max = int'(cycle - last_ref - t_refi(ref_set));
    // With no burst and no open bank to wait for, the interval may exceed tREFI only by the one
    // cycle that the controller takes to see the count end, which still catches a tREFI off by more.
    if (state == S_READY && last_ref != NEVER && !command_since_ref) begin
      idle_refreshes++;
      need(cycle - last_ref <= longint'(t_refi(ref_set) + 1),
           $sformatf("AUTO REFRESH %0d cycles after the last one with no command between, tREFI is %0d",
                     cycle - last_ref, t_refi(ref_set)));
    end
    command_since_ref = 0;
    last_ref = cycle;
    ref_set = active;
    refresh_limit = refresh_allowed(active);
    refresh_overdue = 0;
  endfunction

  function automatic void do_mode_load();
    logic [12:0] expected;
    mode_loads++;
    check_after_ref_lmr();
    need(all_closed(), "LOAD MODE REGISTER with a bank open");
    need(ba == 2'b00, "LOAD MODE REGISTER with ba not 0");
    expected = 13'b0_0000_0000_0011;
    expected[6:4] = 3'(cas_latency(holding));
    need(addr == expected, $sformatf("mode register 0x%03h, expected 0x%03h (burst 8, sequential, CL %0d)",
                                      addr, expected, cas_latency(holding)));
    if (addr[6:4] == 3'd2 || addr[6:4] == 3'd3)
      mode_cl = int'(addr[6:4]);
    last_lmr = cycle;
  endfunction

  function automatic void do_activate();
    int b;
    b = int'(ba);
    activates++;
    check_after_ref_lmr();
    need(!open_bank[b], $sformatf("ACTIVATE to open bank %0d", b));
    need_gap(last_pre[b], t_rp(pre_set[b]), $sformatf("tRP bank %0d", b));
    need_gap(last_act[b], t_rc(act_set[b]), $sformatf("tRC bank %0d", b));
    for (int other = 0; other < 4; other++)
      if (other != b)
        need_gap(last_act[other], t_rrd(act_set[other]), $sformatf("tRRD bank %0d after bank %0d", b, other));
    open_bank[b] = 1;
    open_row[b] = int'(addr);
    last_act[b] = cycle;
    act_set[b] = active;
  endfunction

  function automatic void do_column(bit is_write);
    int b;
    int unsigned key;
    b = int'(ba);
    check_after_ref_lmr();
    need(open_bank[b] && open_row[b] >= 0, $sformatf("%s to closed bank %0d", is_write ? "WRITE" : "READ", b));
    need(addr[10] == 1'b0, "auto precharge requested");
    need(addr[2:0] == 3'b000, $sformatf("column 0x%03h not a multiple of 8", addr[8:0]));
    need(dqm == 4'b0000, "dqm not 0000 at a column command");
    need_gap(last_act[b], t_rcd(act_set[b]), $sformatf("tRCD bank %0d", b));
    need_gap(last_column, 8, "burst spacing");
    if (is_write)
      need_gap(last_read_any, 9 + read_cl, "read to write turnaround");
    key = word_address(b, open_row[b] < 0 ? 0 : open_row[b], int'(addr[8:0]));
    if (measure) begin
      if (measure_first < 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_bursts++;
    end
    last_column = cycle;
    if (is_write) begin
      writes++;
      last_write[b] = cycle;
      write_set[b] = active;
      write_key = key;
      write_word = 0;
    end else begin
      reads++;
      cl_reads[mode_cl]++;
      last_read[b] = cycle;
      last_read_any = cycle;
      read_cl = mode_cl;
      read_log.push_back('{key: key, cycle: cycle});
      read_count[key] = read_count.exists(key) ? read_count[key] + 1 : 1;
      for (int i = 0; i < 8; i++)
        read_plan[cycle + mode_cl + i] = key + i;
    end
  endfunction

  function automatic void take_write_word();
    memory[write_key + write_word] = dq_o;
    write_data[32*write_word +: 32] = dq_o;
    write_word++;
    if (write_word == 8)
      write_log.push_back('{key: write_key, data: write_data, cycle: cycle});
  endfunction

  function automatic string command_name(logic [3:0] command);
    case (command)
      CMD_NOP:   return "NOP";
      CMD_ACT:   return "ACTIVATE";
      CMD_READ:  return "READ";
      CMD_WRITE: return "WRITE";
      CMD_PRE:   return "PRECHARGE";
      CMD_REF:   return "AUTO REFRESH";
      CMD_LMR:   return "LOAD MODE REGISTER";
      default:   return $sformatf("command %b", command);
    endcase
  endfunction

  function automatic void end_power_up();
    do_mode_load();
    powerup_mode = cycle;
    apply_pending = 0;
    state = S_READY;
    powerups++;
  endfunction

  // COMMAND SAMPLING
  logic [31:0] drive_next = '0;

  always @(posedge clk) begin
    logic [3:0] command;
    cycle++;
    command = {cs_n, ras_n, cas_n, we_n};

    // The device takes DESELECT as NOP, and the power-up sequence may use either between its commands.
    if (cs_n === 1'b1 && (state == S_WAIT || state == S_REFRESH || state == S_MODE))
      command = CMD_NOP;

    if (!rst_n) begin
      // Pins that are not reset asynchronously still show their last word at the first edge of a
      // reset, and the device takes it.
      if (state != S_RESET) begin
        if (trace)
          $display("%t sdram reset edge: write word %0d dq_oe %0d", $realtime, write_word, dq_oe);
        if (write_word < 8 && dq_oe)
          take_write_word();
        state = S_RESET;
        reset_edges = 0;
        read_plan.delete();
        write_word = 8;
        dqm_low = 0;
        close_all_state();
      end
      // The pin registers take their reset values at the first edge of the reset.
      if (reset_edges > 0) begin
        need(cke == 1'b0, "CKE high during mem reset");
        need(command == CMD_NOP, "command not NOP during mem reset");
        need(dqm == 4'b1111, "dqm not 1111 during mem reset");
        need(dq_oe == 1'b0, "dq_oe high during mem reset");
      end
      reset_edges++;
    end else if (state != S_IDLE) begin
      reset_edges = 0;

      // CLOCK ENABLE
      if (state == S_RESET) begin
        if (cke) begin
          state = S_WAIT;
          cke_rise = cycle;
          active = holding;
          mode_cl = cas_latency(active);
        end else begin
          need(command == CMD_NOP, "command not NOP while CKE is low");
        end
      end else begin
        need(cke == 1'b1, "CKE fell outside a mem reset");
      end

      // DATA MASK
      if (state != S_READY) begin
        need(dqm == 4'b1111, "dqm not 1111 before the power-up sequence ended");
      end else if (dqm == 4'b0000) begin
        dqm_low = 1;
      end else begin
        need(!dqm_low && dqm == 4'b1111, $sformatf("dqm %b after the power-up sequence", dqm));
      end

      // COMMANDS
      if (trace && command != CMD_NOP)
        $display("%t sdram %b ba %0d addr 0x%04h", $realtime, command, ba, addr);
      if (cke && state != S_RESET && command != CMD_NOP) begin
        if (command != CMD_REF)
          command_since_ref = 1;
        if (state == S_READY && refresh_after_mode)
          need(command == CMD_REF, $sformatf("%s after an apply's LOAD MODE REGISTER, AUTO REFRESH expected first",
                                             command_name(command)));
        refresh_after_mode = 0;
        case (state)
          S_WAIT: begin
            // The power-up wait tells which set the mem domain took, and every later check uses that set.
            if (either_set) begin
              either_set = 0;
              took_other = cycle - cke_rise >= longint'(init_wait(holding_other)) &&
                           cycle - cke_rise <= longint'(init_wait(holding_other) + init_slack);
              if (took_other) begin
                holding = holding_other;
                active = holding_other;
                mode_cl = cas_latency(active);
              end
            end
            need(command == CMD_PRE && addr[10], "first command after CKE is not PRECHARGE all");
            need(cycle - cke_rise >= longint'(init_wait(active)) &&
                 cycle - cke_rise <= longint'(init_wait(active) + init_slack),
                 $sformatf("power-up wait %0d cycles, INIT.WAIT is %0d", cycle - cke_rise, init_wait(active)));
            if (command == CMD_PRE) begin
              do_precharge();
              state = S_REFRESH;
              powerup_refreshes = 0;
              powerup_precharge = cycle;
              powerup_refresh.delete();
              powerup_mode = NEVER;
            end
          end
          // A LOAD MODE REGISTER that comes too early still ends the sequence, so that the run
          // goes on to report its traffic instead of stopping at the watchdog.
          S_REFRESH: begin
            need(command == CMD_REF,
                 $sformatf("power-up sequence: %s after %0d AUTO REFRESH commands, %0d required",
                           command_name(command), powerup_refreshes, POWERUP_REFRESHES));
            if (command == CMD_REF) begin
              do_refresh();
              powerup_refreshes++;
              powerup_refresh.push_back(cycle);
              if (powerup_refreshes == POWERUP_REFRESHES)
                state = S_MODE;
            end else if (command == CMD_LMR) begin
              end_power_up();
            end
          end
          S_MODE: begin
            need(command == CMD_LMR,
                 $sformatf("power-up sequence: %s after %0d AUTO REFRESH commands, LOAD MODE REGISTER required",
                           command_name(command), powerup_refreshes));
            if (command == CMD_LMR)
              end_power_up();
            else if (command == CMD_REF)
              do_refresh();
          end
          default: begin
            case (command)
              CMD_ACT: do_activate();
              CMD_READ: do_column(0);
              CMD_WRITE: do_column(1);
              CMD_PRE: do_precharge();
              CMD_REF: do_refresh();
              CMD_LMR: begin
                need(apply_pending, "LOAD MODE REGISTER without an apply");
                // The CAS latency in the mode word tells which set an apply whose outcome is open took.
                if (apply_either) begin
                  apply_either = 0;
                  took_other = addr[6:4] == 3'(cas_latency(holding_other)) &&
                               cas_latency(holding_other) != cas_latency(holding);
                  if (took_other)
                    holding = holding_other;
                end
                do_mode_load();
                refresh_limit = refresh_allowed(ref_set) + longint'(t_rp(holding) + 1);
                active = holding;
                apply_pending = 0;
                refresh_after_mode = 1;
              end
              default: fail($sformatf("command code %b is not a listed command", command));
            endcase
          end
        endcase
      end

      // REFRESH INTERVAL
      if (state == S_READY && !refresh_overdue && cycle - last_ref > refresh_limit) begin
        refresh_overdue = 1;
        fail($sformatf("no AUTO REFRESH for %0d cycles, tREFI is %0d", cycle - last_ref, t_refi(ref_set)));
      end

      // WRITE DATA
      if (write_word < 8) begin
        need(dq_oe == 1'b1, $sformatf("dq_oe low at word %0d of a write burst", write_word));
        if (state == S_READY)
          need(dqm == 4'b0000, "dqm not 0000 during write data");
        take_write_word();
      end else begin
        need(dq_oe == 1'b0, "dq_oe high outside a write burst");
      end
    end else begin
      // Outputs are not judged before the first mem reset has acted.
    end

    // READ DATA
    if (read_plan.exists(cycle + 1)) begin
      drive_next = read_word(read_plan[cycle + 1]);
      read_plan.delete(cycle + 1);
    end else begin
      drive_next = ~init_word(32'(cycle)) ^ 32'hC0DE_0000;
    end
  end

  always @(posedge clk) begin
    #1ns;
    dq_i = drive_next;
  end

  always @(negedge rst_n)
    if (state == S_IDLE)
      state = S_RESET;

  initial dq_i = '0;

endmodule
