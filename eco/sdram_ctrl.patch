--- a/rtl/sdram_ctrl.sv
+++ b/rtl/sdram_ctrl.sv
@@ -78,7 +78,7 @@
 
   sequence_t   state;
   logic [15:0] wait_count;      // cycles until the sequencer may issue again
-  logic        second_refresh;
+  logic [2:0]  power_refreshes; // AUTO REFRESH commands of the power-up sequence
   logic [15:0] refresh_count;
   logic        config_stale;    // mode register older than the applied configuration
   logic        maint_precharge_all;
@@ -153,7 +153,7 @@
     if (!mem_reset_n) begin
       state <= COLD;
       wait_count <= '0;
-      second_refresh <= 1'b0;
+      power_refreshes <= '0;
       refresh_count <= '0;
       config_stale <= 1'b0;
       close_request <= 1'b1;
@@ -199,8 +199,8 @@
             maint_refresh <= 1'b1;
             wait_count <= 16'(mem_cfg.trfc) - 16'd1;
             refresh_count <= mem_cfg.trefi - 16'd1;
-            second_refresh <= 1'b1;
-            if (second_refresh) begin
+            power_refreshes <= power_refreshes + 3'd1;
+            if (power_refreshes == 3'd7) begin
               state <= POWER_MODE;
             end
           end
