// Marks the end of each SDRAM power-up sequence in a bench run.
module traffic_probe (
  input logic ready,
  input int   refreshes
);
  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge ready)
    $display("TRAFFIC_START %0.3f ns after %0d power-up refreshes", $realtime, refreshes);
endmodule

bind adrastea_mif_tb traffic_probe u_traffic_probe (
  .ready     (dut.u_sdram_ctrl.sdram_ready),
  .refreshes (u_sdram.powerup_refreshes)
);
