--- a/tb/sdram_model.sv
+++ b/tb/sdram_model.sv
@@ -32,12 +32,13 @@
     S_IDLE,         // before the first mem reset
     S_RESET,        // reset or after it, CKE low
     S_WAIT,         // CKE high, INIT.WAIT of NOP
-    S_REFRESH,      // precharge all done, two refreshes due
+    S_REFRESH,      // precharge all done, eight refreshes due
     S_MODE,         // mode register due
     S_READY
   } state_t;
 
   localparam longint NEVER = -64'sd1000000;
+  localparam int POWERUP_REFRESHES = 8;
 
   typedef struct packed {
     int unsigned key;
@@ -80,6 +81,9 @@
   bit command_since_ref = 1;           // a command other than AUTO REFRESH since the last one
   int idle_refreshes = 0;              // refresh intervals with nothing else in them
   int powerup_refreshes = 0;
+  longint powerup_precharge = NEVER;   // PRECHARGE all of the last power-up sequence
+  longint powerup_refresh [$];         // its AUTO REFRESH commands
+  longint powerup_mode = NEVER;        // its LOAD MODE REGISTER
   int mode_cl = 3;
   bit dqm_low = 0;
   int reset_edges = 0;
@@ -293,6 +297,27 @@
       write_log.push_back('{key: write_key, data: write_data, cycle: cycle});
   endfunction
 
+  function automatic string command_name(logic [3:0] command);
+    case (command)
+      CMD_NOP:   return "NOP";
+      CMD_ACT:   return "ACTIVATE";
+      CMD_READ:  return "READ";
+      CMD_WRITE: return "WRITE";
+      CMD_PRE:   return "PRECHARGE";
+      CMD_REF:   return "AUTO REFRESH";
+      CMD_LMR:   return "LOAD MODE REGISTER";
+      default:   return $sformatf("command %b", command);
+    endcase
+  endfunction
+
+  function automatic void end_power_up();
+    do_mode_load();
+    powerup_mode = cycle;
+    apply_pending = 0;
+    state = S_READY;
+    powerups++;
+  endfunction
+
   // COMMAND SAMPLING
   logic [31:0] drive_next = '0;
 
@@ -301,6 +326,10 @@
     cycle++;
     command = {cs_n, ras_n, cas_n, we_n};
 
+    // The device takes DESELECT as NOP, and the power-up sequence may use either between its commands.
+    if (cs_n === 1'b1 && (state == S_WAIT || state == S_REFRESH || state == S_MODE))
+      command = CMD_NOP;
+
     if (!rst_n) begin
       // Pins that are not reset asynchronously still show their last word at the first edge of a
       // reset, and the device takes it.
@@ -377,25 +406,35 @@
               do_precharge();
               state = S_REFRESH;
               powerup_refreshes = 0;
+              powerup_precharge = cycle;
+              powerup_refresh.delete();
+              powerup_mode = NEVER;
             end
           end
+          // A LOAD MODE REGISTER that comes too early still ends the sequence, so that the run
+          // goes on to report its traffic instead of stopping at the watchdog.
           S_REFRESH: begin
-            need(command == CMD_REF, $sformatf("command %b instead of a power-up AUTO REFRESH", command));
+            need(command == CMD_REF,
+                 $sformatf("power-up sequence: %s after %0d AUTO REFRESH commands, %0d required",
+                           command_name(command), powerup_refreshes, POWERUP_REFRESHES));
             if (command == CMD_REF) begin
               do_refresh();
               powerup_refreshes++;
-              if (powerup_refreshes == 2)
+              powerup_refresh.push_back(cycle);
+              if (powerup_refreshes == POWERUP_REFRESHES)
                 state = S_MODE;
+            end else if (command == CMD_LMR) begin
+              end_power_up();
             end
           end
           S_MODE: begin
-            need(command == CMD_LMR, $sformatf("command %b instead of the power-up LOAD MODE REGISTER", command));
-            if (command == CMD_LMR) begin
-              do_mode_load();
-              apply_pending = 0;
-              state = S_READY;
-              powerups++;
-            end
+            need(command == CMD_LMR,
+                 $sformatf("power-up sequence: %s after %0d AUTO REFRESH commands, LOAD MODE REGISTER required",
+                           command_name(command), powerup_refreshes));
+            if (command == CMD_LMR)
+              end_power_up();
+            else if (command == CMD_REF)
+              do_refresh();
           end
           default: begin
             case (command)
