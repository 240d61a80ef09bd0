// Apply handshake that hands the configuration registers to the mem and core domains.
module cfg_cdc
  import mif_pkg::*;
(
  input  logic      cfg_clk,
  input  logic      hold_reset_n,
  input  logic      scan_en,
  input  logic      apply_write,
  input  mem_cfg_t  register_mem_cfg,
  input  core_cfg_t register_core_cfg,
  output logic      apply_pending,
  output logic      apply_copy_due,
  input  logic      mem_clk_root,
  input  logic      mem_reset_n,
  input  logic      hold_mem_reset_n,
  output mem_cfg_t  mem_cfg,
  output logic      mem_cfg_valid,
  output logic      mem_cfg_new,
  input  logic      core_clk_root,
  input  logic      core_reset_n,
  input  logic      ports_open,
  input  logic      requests_ahead,
  output core_cfg_t core_cfg,
  output logic      core_cfg_waiting
);

  // HANDSHAKE SIGNALS
  logic      request;        // cfg to mem toggle
  logic      acknowledge;    // mem to cfg toggle, follows request
  logic      ask;            // mem to cfg toggle, asks for the holding set after a mem reset
  logic      core_request;   // cfg to core toggle, one for each apply
  logic      core_acknowledge;
  mem_cfg_t  hold_mem_cfg;
  core_cfg_t hold_core_cfg;

  // CFG SIDE
  logic acknowledge_cfg;
  logic ask_cfg;
  logic core_acknowledge_cfg;
  logic ask_seen;
  logic apply_started;
  logic idle;
  logic start_apply;
  logic answer_ask;

  sync_2ff #(.WIDTH(2), .STAGES(2)) u_mem_to_cfg (
    .clk     (cfg_clk),
    .reset_n (hold_reset_n),
    .d       ({acknowledge, ask}),
    .q       ({acknowledge_cfg, ask_cfg})
  );

  // The core acknowledge is cleared by a core reset, which the apply state keeps, so it comes
  // through a synchronizer although both sides run on core_clk edges.
  sync_2ff #(.WIDTH(1), .STAGES(2)) u_core_to_cfg (
    .clk     (cfg_clk),
    .reset_n (hold_reset_n),
    .d       (core_acknowledge),
    .q       (core_acknowledge_cfg)
  );

  // An apply's copy is due from the edge that takes the APPLY write, one edge before apply_pending
  // rises, until the holding set has taken the registers. A write while an apply is pending is
  // ignored and owes no copy.
  assign idle = request == acknowledge_cfg;
  assign apply_copy_due = apply_pending ? ~apply_started : apply_write;
  assign start_apply = apply_pending & ~apply_started & idle;
  assign answer_ask = (ask_cfg != ask_seen) & idle;

  // The holding set changes only while no request is open, so the mem side always loads it stable.
  // Its mem half is read across the clocks and stays on cfg_clk itself.
  always_ff @(posedge cfg_clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      hold_mem_cfg <= MEM_CFG_RESET;
    end else if (start_apply) begin
      hold_mem_cfg <= register_mem_cfg;
    end
  end

  // Gates in front of non-zero defaults also open during their reset. A reset held from power-up
  // has no falling edge, and a simulation then sets the defaults only at a clock edge.
  logic hold_core_load;
  logic hold_core_clk;

  assign hold_core_load = start_apply | ~hold_reset_n;

  clock_gate u_gate_hold_core (
    .clk         (cfg_clk),
    .enable      (hold_core_load),
    .test_enable (scan_en),
    .gated_clk   (hold_core_clk)
  );

  always_ff @(posedge hold_core_clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      hold_core_cfg <= CORE_CFG_RESET;
    end else if (start_apply) begin
      hold_core_cfg <= register_core_cfg;
    end
  end

  always_ff @(posedge cfg_clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      request <= 1'b0;
      ask_seen <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (start_apply) begin
        core_request <= ~core_request;
      end
      if (start_apply | answer_ask) begin
        request <= ~request;
        ask_seen <= ask_cfg;
      end
    end
  end

  // APPLY STATE
  always_ff @(posedge cfg_clk or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      apply_pending <= 1'b0;
      apply_started <= 1'b0;
    end else if (!apply_pending) begin
      apply_pending <= apply_write;
      apply_started <= 1'b0;
    end else if (start_apply) begin
      apply_started <= 1'b1;
    end else if (apply_started & idle & (core_acknowledge_cfg == core_request)) begin
      apply_pending <= 1'b0;
    end
  end

  // MEM SIDE
  // The toggles run on the hold reset, so a mem reset alone never breaks an open request.
  // mem_live follows mem_reset_n through a synchronizer because its assertion is asynchronous.
  logic request_mem;
  logic mem_live;
  logic asked;
  logic load;

  sync_2ff #(.WIDTH(2), .STAGES(2)) u_cfg_to_mem (
    .clk     (mem_clk_root),
    .reset_n (hold_mem_reset_n),
    .d       ({request, mem_reset_n}),
    .q       ({request_mem, mem_live})
  );

  assign load = (request_mem != acknowledge) & mem_live;

  always_ff @(posedge mem_clk_root or negedge hold_mem_reset_n) begin
    if (!hold_mem_reset_n) begin
      acknowledge <= 1'b0;
      ask <= 1'b0;
      asked <= 1'b0;
    end else begin
      asked <= mem_live;
      if (mem_live & ~asked) begin
        ask <= ~ask;
      end
      if (load) begin
        acknowledge <= request_mem;
      end
    end
  end

  always_ff @(posedge mem_clk_root or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mem_cfg_new <= 1'b0;
    end else begin
      mem_cfg_new <= load;
    end
  end

  // MEM COPY
  logic mem_cfg_load;
  logic mem_cfg_clk;

  // mem_live is 0 through the reset, so the defaults are also set in a simulation whose reset is
  // held from power-up, without the reset net on the enable.
  assign mem_cfg_load = load | ~mem_live;

  clock_gate u_gate_mem_cfg (
    .clk         (mem_clk_root),
    .enable      (mem_cfg_load),
    .test_enable (scan_en),
    .gated_clk   (mem_cfg_clk)
  );

  always_ff @(posedge mem_cfg_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mem_cfg <= MEM_CFG_RESET;
      mem_cfg_valid <= 1'b0;
    end else if (load) begin
      mem_cfg <= hold_mem_cfg;
      mem_cfg_valid <= 1'b1;
    end
  end

  // CORE SIDE
  // cfg_clk is core_clk with pulses removed, so the holding set and the request toggle are read here
  // on timed paths. A new copy waits until the requests that the ports held when it came have
  // entered the walkers, because each of them keeps the configuration it was accepted with. While
  // the client ports are closed after a reset, the copy follows the holding set whenever no request
  // waits in the MC and RW queues: requests kept through a mem reset enter their walkers after the
  // release with the copy that they were accepted with. The ports stay closed past the first
  // cfg_clk edges, so a holding set that starts without a reset edge in simulation is cleared
  // before the mapper can use it.
  logic core_cfg_load;
  logic core_cfg_clk;

  assign core_cfg_waiting = core_request != core_acknowledge;
  assign core_cfg_load = (~ports_open | core_cfg_waiting) & ~requests_ahead;

  clock_gate u_gate_core_cfg (
    .clk         (core_clk_root),
    .enable      (core_cfg_load),
    .test_enable (scan_en),
    .gated_clk   (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_cfg <= CORE_CFG_RESET;
      core_acknowledge <= 1'b0;
    end else if (core_cfg_load) begin
      core_cfg <= hold_core_cfg;
      core_acknowledge <= core_request;
    end
  end

endmodule
