--- a/tb/adrastea_mif_tb.sv
+++ b/tb/adrastea_mif_tb.sv
@@ -2809,6 +2809,7 @@
         "response_queue":   test_response_queue();
         "buffer_full":      test_buffer_full();
         "dropped":          test_dropped();
+        "power_up":         test_power_up();
         default:            fail($sformatf("unknown test %s", later_tests[i]));
       endcase
     end
@@ -3327,6 +3328,190 @@
     drain();
   endtask
 
+  // POWER-UP SEQUENCE
+  // The pins are logged here, apart from the SDRAM model, from each rise of CKE onwards. A mem
+  // reset empties the log, and DESELECT (cs_n high) is not logged.
+  localparam logic [3:0] PIN_NOP  = 4'b0111;
+  localparam logic [3:0] PIN_PRE  = 4'b0010;
+  localparam logic [3:0] PIN_REF  = 4'b0001;
+  localparam logic [3:0] PIN_LMR  = 4'b0000;
+  localparam int POWER_UP_REFRESHES = 8;
+
+  typedef struct packed {
+    longint cycle;
+    logic [3:0] code;
+    logic all_banks;
+  } pin_command_t;
+
+  pin_command_t pin_commands [$];
+  longint pin_cycle = 0;
+  longint cke_rise_cycle = -1;
+  bit pin_cke_q = 0;
+
+  always @(posedge device_clk) begin
+    pin_cycle++;
+    if (mem_rst_n !== 1'b1)
+      pin_commands.delete();
+    if (sdram_cke === 1'b1 && !pin_cke_q) begin
+      cke_rise_cycle = pin_cycle;
+      pin_commands.delete();
+    end
+    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== PIN_NOP[2:0])
+      pin_commands.push_back('{cycle: pin_cycle, code: {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n},
+                               all_banks: sdram_addr[10]});
+    pin_cke_q = sdram_cke === 1'b1;
+  end
+
+  function automatic int pin_count(logic [3:0] code);
+    int count;
+    count = 0;
+    foreach (pin_commands[i])
+      if (pin_commands[i].code == code)
+        count++;
+    return count;
+  endfunction
+
+  // The logged commands from the last CKE rise must open with PRECHARGE all after INIT.WAIT,
+  // eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER. Each command after the
+  // PRECHARGE comes at least its rule's distance after the one before and at most two cycles
+  // more, since nothing else is due.
+  function automatic void check_power_up(reg_set_t r, string label);
+    int length;
+    longint gap;
+    longint least;
+    length = 2 + POWER_UP_REFRESHES;
+    need(pin_commands.size() >= length,
+         $sformatf("%s: %0d commands after CKE rose, at least %0d expected", label, pin_commands.size(), length));
+    if (pin_commands.size() < length)
+      return;
+    need(pin_commands[0].code == PIN_PRE && pin_commands[0].all_banks,
+         $sformatf("%s: first command %b is not PRECHARGE all", label, pin_commands[0].code));
+    gap = pin_commands[0].cycle - cke_rise_cycle;
+    need(gap >= longint'(init_wait(r)) && gap <= longint'(init_wait(r) + u_sdram.init_slack),
+         $sformatf("%s: PRECHARGE all %0d cycles after CKE rose, INIT.WAIT is %0d", label, gap, init_wait(r)));
+    for (int i = 1; i < length; i++) begin
+      bit last;
+      last = i == length - 1;
+      need(pin_commands[i].code == (last ? PIN_LMR : PIN_REF),
+           $sformatf("%s: command %0d of the sequence is %b, %s expected", label, i, pin_commands[i].code,
+                     last ? "LOAD MODE REGISTER" : "AUTO REFRESH"));
+      least = i == 1 ? longint'(t_rp(r)) : longint'(t_rfc(r));
+      gap = pin_commands[i].cycle - pin_commands[i - 1].cycle;
+      need(gap >= least && gap <= least + 2,
+           $sformatf("%s: command %0d of the sequence %0d cycles after the one before, %0d to %0d expected", label,
+                     i, gap, least, least + 2));
+    end
+  endfunction
+
+  // Index of the n-th logged command of a kind, or -1.
+  function automatic int pin_find(logic [3:0] code, int n);
+    int seen;
+    seen = 0;
+    foreach (pin_commands[i])
+      if (pin_commands[i].code == code) begin
+        seen++;
+        if (seen == n)
+          return i;
+      end
+    return -1;
+  endfunction
+
+  // Waits until the log holds a number of commands of a kind, in device cycles.
+  task automatic wait_pin_count(logic [3:0] code, int count, int limit);
+    int n;
+    n = 0;
+    while (pin_count(code) < count && n < limit) begin
+      @(posedge device_clk);
+      #1ns;
+      n++;
+    end
+    need(pin_count(code) >= count, $sformatf("power-up test: %0d of %0d commands %b seen", pin_count(code), count,
+                                             code));
+  endtask
+
+  task automatic test_power_up();
+    reg_set_t r;
+    logic [31:0] status;
+    int refresh;
+    int mode;
+    longint gap;
+    int powerups_at_start;
+    int requests;
+    run_limit = $realtime + 1ms;
+    powerups_at_start = u_sdram.powerups;
+
+    // first power-up, with tRFC and INIT.WAIT away from their reset values
+    r = fast_regs();
+    r.init = 32'd40;
+    r.timing1 = make_timing1(13, 700);
+    bring_up(1, r);
+    check_power_up(r, "power-up after the resets");
+    need(u_sdram.powerup_refresh.size() == POWER_UP_REFRESHES,
+         $sformatf("power-up test: the model counted %0d power-up refreshes", u_sdram.powerup_refresh.size()));
+
+    // The refresh interval restarts at the last power-up refresh, so with nothing queued the next
+    // AUTO REFRESH comes tREFI after it, give or take the two cycles of the timing rule.
+    wait_pin_count(PIN_REF, POWER_UP_REFRESHES + 1, t_refi(r) + 200);
+    refresh = pin_find(PIN_REF, POWER_UP_REFRESHES + 1);
+    if (refresh >= 0) begin
+      gap = pin_commands[refresh].cycle - pin_commands[pin_find(PIN_REF, POWER_UP_REFRESHES)].cycle;
+      $display("power-up: first refresh of the interval %0d cycles after the last power-up refresh, tREFI %0d", gap,
+               t_refi(r));
+      need(gap >= longint'(t_refi(r)) - 2 && gap <= longint'(t_refi(r)) + 2,
+           $sformatf("power-up test: first refresh %0d cycles after the last power-up refresh, tREFI is %0d", gap,
+                     t_refi(r)));
+    end
+    random_traffic(6, 4, 2);
+    drain();
+
+    // An apply loads the mode register and then issues one AUTO REFRESH, not a power-up sequence.
+    // It starts just after a refresh of the interval, so that no other refresh falls in the window.
+    r.timing1 = make_timing1(9, 800);
+    wait_pin_count(PIN_REF, pin_count(PIN_REF) + 1, 2000);
+    pin_commands.delete();
+    apply_config(r);
+    wait_cycles(300);
+    mode = pin_find(PIN_LMR, 1);
+    need(mode >= 0 && pin_count(PIN_LMR) == 1, $sformatf("apply: %0d mode register loads", pin_count(PIN_LMR)));
+    if (mode >= 0) begin
+      refresh = 0;
+      foreach (pin_commands[i])
+        if (i > mode && pin_commands[i].code == PIN_REF)
+          refresh++;
+      need(refresh == 1, $sformatf("apply: %0d AUTO REFRESH commands after the mode register, 1 expected", refresh));
+    end
+    need(u_sdram.powerups == powerups_before, "apply: the device saw a power-up sequence");
+    random_traffic(6, 4, 2);
+    drain();
+
+    // A mem reset in the middle of the power-up refreshes starts the sequence again from CKE low.
+    // Traffic queued in the new sequence waits for its end, and SDRAM_READY stays 0 until then.
+    mem_reset_pulse(16);
+    wait_pin_count(PIN_REF, 4, 4000);
+    need(pin_count(PIN_REF) == 4 && pin_count(PIN_LMR) == 0,
+         $sformatf("power-up test: %0d refreshes and %0d mode loads before the reset", pin_count(PIN_REF),
+                   pin_count(PIN_LMR)));
+    mem_reset_pulse(16);
+    requests = mc_requests;
+    fork
+      random_mc(4, 1);
+      begin
+        wait_pin_count(PIN_REF, 2, 4000);
+        reg_read(ADDR_STATUS, status);
+        need(!status[1] && pin_count(PIN_LMR) == 0,
+             $sformatf("STATUS 0x%08h read after %0d power-up refreshes", status, pin_count(PIN_REF)));
+        need(mc_requests > requests, "power-up test: no MC request accepted in the power-up sequence");
+      end
+    join
+    wait_sdram_ready(5000);
+    check_power_up(r, "power-up after a mem reset in the refreshes");
+    random_traffic(8, 6, 2);
+    drain();
+    need(u_sdram.powerups == powerups_at_start + 2,
+         $sformatf("%0d power-up sequences, expected 2", u_sdram.powerups - powerups_at_start));
+    need(mc_beats >= 50 && rw_bursts >= 20, "power-up test checked too little");
+  endtask
+
   // RUN CONTROL
   bit finished = 0;
 
@@ -3377,6 +3562,7 @@
       "reset_all":   test_reset_all();
       "starvation":  test_starvation();
       "axi":         test_axi();
+      "power_up":    test_power_up();
       // The bench may list only twelve runs, so this one starts with the reset_all test.
       "hold_overlap": begin
         run_limit = 8ms;
