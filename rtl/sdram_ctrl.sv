// SDRAM controller with the power-up sequence, refresh, mode loads, the pin pipeline and the data beats.
module sdram_ctrl
  import mif_pkg::*;
(
  input  logic                      clk,
  input  logic                      mem_reset_n,
  input  logic                      cross_mem_reset_n,
  input  logic                      scan_en,

  // CONFIGURATION
  input  mem_cfg_t                  mem_cfg,
  input  logic                      mem_cfg_valid,
  input  logic                      mem_cfg_new,
  output logic                      sdram_ready,

  // SCHEDULER
  input  logic                      pick_activate,
  input  logic                      pick_read,
  input  logic                      pick_write,
  input  logic                      pick_precharge,
  input  logic [1:0]                pick_bank,
  input  logic [ROW_BITS-1:0]       pick_row,
  input  logic [BURST_COL_BITS-1:0] pick_col,
  input  logic [TAG_BITS-1:0]       pick_tag,
  input  logic                      banks_closed,
  output logic                      close_request,
  output logic                      completion_room,
  output mem_cfg_t                  timing,         // timing and CAS latency of the last mode load

  // COMPLETIONS
  input  logic [3:0]                cpl_free,
  output logic                      cpl_push,
  output cpl_t                      cpl_data,

  // BUFFERS
  output logic                      rrb_write_clk,
  output logic [1:0]                rrb_write_enable,
  output logic [8:0]                rrb_write_address,
  output logic [31:0]               rrb_write_data,
  output logic                      wb_read_enable,
  output logic [8:0]                wb_read_address,
  input  logic [63:0]               wb_read_data,

  // SDRAM PINS
  output logic                      sdram_cke,
  output logic                      sdram_cs_n,
  output logic                      sdram_ras_n,
  output logic                      sdram_cas_n,
  output logic                      sdram_we_n,
  output logic [1:0]                sdram_ba,
  output logic [12:0]               sdram_addr,
  output logic [3:0]                sdram_dqm,
  output logic [31:0]               sdram_dq_o,
  output logic                      sdram_dq_oe,
  input  logic [31:0]               sdram_dq_i
);

  // COMMAND CODES
  // cs_n, ras_n, cas_n, we_n
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVATE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  // SEQUENCER
  typedef enum logic [2:0] {
    COLD,
    POWER_WAIT,
    POWER_REFRESH,
    POWER_MODE,
    POWER_END,
    RUN,
    CLOSING
  } sequence_t;

  sequence_t   state;
  logic [15:0] wait_count;      // cycles until the sequencer may issue again
  logic [2:0]  power_refreshes; // AUTO REFRESH commands of the power-up sequence
  logic [15:0] refresh_count;
  logic        config_stale;    // mode register older than the applied configuration
  logic        maint_precharge_all;
  logic        maint_refresh;
  logic        maint_load_mode;
  logic        mode_cl3;

  logic [3:0]  timing_trcd;
  logic [3:0]  timing_trp;
  logic [4:0]  timing_tras;
  logic [4:0]  timing_trc;
  logic [3:0]  timing_trrd;
  logic [3:0]  timing_twr;
  logic [6:0]  timing_trfc;
  logic [15:0] timing_trefi;

  logic waited;
  logic refresh_due;

  assign timing = '{
    cl3: mode_cl3, trcd: timing_trcd, trp: timing_trp, tras: timing_tras, trc: timing_trc,
    trrd: timing_trrd, twr: timing_twr, trfc: timing_trfc, trefi: timing_trefi, init_wait: 16'd0
  };

  assign waited = wait_count == '0;
  assign refresh_due = refresh_count == '0;

  // MODE LOAD
  // The timing copy changes only here, so queued commands keep the old timing until the banks
  // are closed and the mode register holds the new CAS latency.
  // The gate is also open in COLD, which covers the reset. A simulation whose reset is held from
  // power-up sets the defaults only at a clock edge, and the state register keeps the reset net
  // and its buffer tree off the enable.
  logic timing_load;
  logic timing_clk;

  assign timing_load = waited & ((state == POWER_MODE) | ((state == CLOSING) & banks_closed & config_stale));

  clock_gate u_gate_timing (
    .clk         (clk),
    .enable      (timing_load | (state == COLD)),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      mode_cl3 <= MEM_CFG_RESET.cl3;
      timing_trcd <= MEM_CFG_RESET.trcd;
      timing_trp <= MEM_CFG_RESET.trp;
      timing_tras <= MEM_CFG_RESET.tras;
      timing_trc <= MEM_CFG_RESET.trc;
      timing_trrd <= MEM_CFG_RESET.trrd;
      timing_twr <= MEM_CFG_RESET.twr;
      timing_trfc <= MEM_CFG_RESET.trfc;
      timing_trefi <= MEM_CFG_RESET.trefi;
    end else if (timing_load) begin
      mode_cl3 <= mem_cfg.cl3;
      timing_trcd <= mem_cfg.trcd;
      timing_trp <= mem_cfg.trp;
      timing_tras <= mem_cfg.tras;
      timing_trc <= mem_cfg.trc;
      timing_trrd <= mem_cfg.trrd;
      timing_twr <= mem_cfg.twr;
      timing_trfc <= mem_cfg.trfc;
      timing_trefi <= mem_cfg.trefi;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      state <= COLD;
      wait_count <= '0;
      power_refreshes <= '0;
      refresh_count <= '0;
      config_stale <= 1'b0;
      close_request <= 1'b1;
      sdram_ready <= 1'b0;
      maint_precharge_all <= 1'b0;
      maint_refresh <= 1'b0;
      maint_load_mode <= 1'b0;
    end else begin
      maint_precharge_all <= 1'b0;
      maint_refresh <= 1'b0;
      maint_load_mode <= 1'b0;

      if (!waited) begin
        wait_count <= wait_count - 16'd1;
      end

      if (!refresh_due) begin
        refresh_count <= refresh_count - 16'd1;
      end

      if (mem_cfg_new) begin
        config_stale <= 1'b1;
      end

      unique case (state)
        COLD: begin
          if (mem_cfg_valid) begin
            state <= POWER_WAIT;
            wait_count <= mem_cfg.init_wait;
          end
        end

        POWER_WAIT: begin
          if (waited) begin
            maint_precharge_all <= 1'b1;
            wait_count <= 16'(mem_cfg.trp) - 16'd1;
            state <= POWER_REFRESH;
          end
        end

        POWER_REFRESH: begin
          if (waited) begin
            maint_refresh <= 1'b1;
            wait_count <= 16'(mem_cfg.trfc) - 16'd1;
            refresh_count <= mem_cfg.trefi - 16'd1;
            power_refreshes <= power_refreshes + 3'd1;
            if (power_refreshes == 3'd7) begin
              state <= POWER_MODE;
            end
          end
        end

        POWER_MODE: begin
          if (waited) begin
            maint_load_mode <= 1'b1;
            config_stale <= mem_cfg_new;
            wait_count <= 16'd3;
            state <= POWER_END;
          end
        end

        // The mode load needs three more cycles to reach the pins, and dqm may fall only after it.
        POWER_END: begin
          if (waited) begin
            sdram_ready <= 1'b1;
            close_request <= 1'b0;
            state <= RUN;
          end
        end

        RUN: begin
          if (refresh_due || config_stale) begin
            close_request <= 1'b1;
            state <= CLOSING;
          end
        end

        CLOSING: begin
          // A mode load clears the refresh count, so its refresh follows at once and a shorter tREFI
          // holds from the first refresh on. The refresh waits for the new tRP after the mode load,
          // because the closing precharges were timed with the old one. A due refresh goes ahead of
          // a mode load, so another apply that arrives within that wait cannot hold it off.
          if (waited && banks_closed) begin
            if (refresh_due) begin
              maint_refresh <= 1'b1;
              wait_count <= 16'(timing_trfc) - 16'd1;
              refresh_count <= timing_trefi - 16'd1;
            end else if (config_stale) begin
              maint_load_mode <= 1'b1;
              config_stale <= mem_cfg_new;
              refresh_count <= '0;
              wait_count <= mem_cfg.trp > 4'd1 ? 16'(mem_cfg.trp) : 16'd1;
            end else begin
              close_request <= 1'b0;
              state <= RUN;
            end
          end
        end

        default: begin
          state <= COLD;
        end
      endcase
    end
  end

  // PIN PIPELINE
  // The pick register and two stages lead to the pin flops, which lets the write-buffer read of
  // word pair 0 start from the pick register and land on the pins with the WRITE.
  logic [3:0]          stage_a_command;
  logic [1:0]          stage_a_bank;
  logic [12:0]         stage_a_address;
  logic [TAG_BITS-1:0] stage_a_tag;
  logic [3:0]          stage_b_command;
  logic [1:0]          stage_b_bank;
  logic [12:0]         stage_b_address;
  logic [TAG_BITS-1:0] stage_b_tag;
  logic                stage_b_read;
  logic                stage_b_write;
  logic [3:0]          pick_command;
  logic [12:0]         pick_address;
  logic [12:0]         mode_word;

  assign mode_word = {6'b000000, mode_cl3 ? 3'b011 : 3'b010, 1'b0, 3'b011};
  assign stage_b_read = stage_b_command == READ;
  assign stage_b_write = stage_b_command == WRITE;

  always_comb begin
    pick_command = NOP;
    pick_address = '0;
    if (pick_activate) begin
      pick_command = ACTIVATE;
      pick_address = pick_row;
    end else if (pick_read) begin
      pick_command = READ;
      pick_address = {4'b0000, pick_col, 3'b000};
    end else if (pick_write) begin
      pick_command = WRITE;
      pick_address = {4'b0000, pick_col, 3'b000};
    end else if (pick_precharge) begin
      pick_command = PRECHARGE;
    end else if (maint_precharge_all) begin
      pick_command = PRECHARGE;
      pick_address = 13'h0400;
    end else if (maint_refresh) begin
      pick_command = REFRESH;
    end else if (maint_load_mode) begin
      pick_command = LOAD_MODE;
      pick_address = mode_word;
    end
  end

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      stage_a_command <= NOP;
      stage_b_command <= NOP;
      sdram_cke <= 1'b0;
      sdram_cs_n <= NOP[3];
      sdram_ras_n <= NOP[2];
      sdram_cas_n <= NOP[1];
      sdram_we_n <= NOP[0];
      sdram_dqm <= 4'b1111;
    end else begin
      stage_a_command <= pick_command;
      stage_b_command <= stage_a_command;
      sdram_cke <= state != COLD;
      sdram_cs_n <= stage_b_command[3];
      sdram_ras_n <= stage_b_command[2];
      sdram_cas_n <= stage_b_command[1];
      sdram_we_n <= stage_b_command[0];
      sdram_dqm <= sdram_ready ? 4'b0000 : 4'b1111;
    end
  end

  // Bank, address and tag move only with a command. On a NOP they hold, and the pins then show the
  // last command's bank and address, which a NOP leaves free.
  logic stage_a_load;
  logic stage_b_load;
  logic pins_load;
  logic stage_a_clk;
  logic stage_b_clk;
  logic pins_clk;

  assign stage_a_load = pick_activate | pick_read | pick_write | pick_precharge
                      | maint_precharge_all | maint_refresh | maint_load_mode;
  assign stage_b_load = stage_a_command != NOP;
  assign pins_load = stage_b_command != NOP;

  clock_gate u_gate_stage_a (
    .clk         (clk),
    .enable      (stage_a_load),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  clock_gate u_gate_stage_b (
    .clk         (clk),
    .enable      (stage_b_load),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (pins_load),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  always_ff @(posedge stage_a_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      stage_a_bank <= '0;
      stage_a_address <= '0;
      stage_a_tag <= '0;
    end else begin
      stage_a_bank <= pick_bank;
      stage_a_address <= pick_address;
      stage_a_tag <= pick_tag;
    end
  end

  always_ff @(posedge stage_b_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      stage_b_bank <= '0;
      stage_b_address <= '0;
      stage_b_tag <= '0;
    end else begin
      stage_b_bank <= stage_a_bank;
      stage_b_address <= stage_a_address;
      stage_b_tag <= stage_a_tag;
    end
  end

  always_ff @(posedge pins_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      sdram_ba <= '0;
      sdram_addr <= '0;
    end else begin
      sdram_ba <= stage_b_bank;
      sdram_addr <= stage_b_address;
    end
  end

  // BURST LIFE
  // These bits clear with the crossing reset, which lets a burst already picked finish on the
  // pins with its buffer writes and completion suppressed.
  logic stage_a_live;
  logic stage_b_live;

  always_ff @(posedge clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      stage_a_live <= 1'b0;
      stage_b_live <= 1'b0;
    end else begin
      stage_a_live <= pick_read;
      stage_b_live <= stage_a_live;
    end
  end

  // WRITE-BUFFER READ
  // Each address is read in two consecutive cycles, so that the capture register holds a word pair
  // for both of its beats without relying on the macro output holding.
  logic                write_active;
  logic [2:0]          write_step;
  logic [TAG_BITS-1:0] write_tag;
  logic                write_live;
  logic [63:0]         write_capture;

  assign wb_read_enable = pick_write | write_active;
  assign wb_read_address = write_active ? {write_tag, write_step[2:1]} : {pick_tag, 2'b00};

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      write_active <= 1'b0;
      write_step <= '0;
      write_tag <= '0;
      write_capture <= '0;
    end else begin
      write_capture <= wb_read_data;
      if (pick_write) begin
        write_active <= 1'b1;
        write_step <= 3'd1;
        write_tag <= pick_tag;
      end else if (write_active) begin
        write_step <= write_step + 3'd1;
        if (write_step == 3'd7) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      write_live <= 1'b0;
    end else if (pick_write) begin
      write_live <= 1'b1;
    end
  end

  // WRITE BEATS
  logic       beat_active;
  logic [2:0] beat;

  logic data_out_load;
  logic data_out_clk;

  assign data_out_load = stage_b_write | beat_active;

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      beat_active <= 1'b0;
      beat <= '0;
      sdram_dq_oe <= 1'b0;
    end else begin
      sdram_dq_oe <= data_out_load;
      if (stage_b_write) begin
        beat_active <= 1'b1;
        beat <= 3'd1;
      end else if (beat_active) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          beat_active <= 1'b0;
        end
      end
    end
  end

  // Write data pins
  clock_gate u_gate_data_out (
    .clk         (clk),
    .enable      (data_out_load),
    .test_enable (scan_en),
    .gated_clk   (data_out_clk)
  );

  always_ff @(posedge data_out_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      sdram_dq_o <= '0;
    end else begin
      sdram_dq_o <= beat_active && beat[0] ? write_capture[63:32] : write_capture[31:0];
    end
  end

  // READ CAPTURE
  // A READ leaves the pins at edge L, the device samples it at L + 1 and word i reaches the input
  // register at L + 1 + CL + i. The input register drives the RRB data directly, and the enable
  // and address are loaded at the same edge.
  logic                latency_active;
  logic [1:0]          latency_count;
  logic [TAG_BITS-1:0] latency_tag;
  logic                read_active;
  logic [2:0]          read_word;
  logic [TAG_BITS-1:0] read_tag;
  logic                latency_done;

  logic                read_track_load;
  logic                read_track_clk;

  assign latency_done = latency_active && latency_count == '0;

  // Nothing here moves between bursts, when no READ is in the pipeline and both counters are idle.
  assign read_track_load = stage_b_read | latency_active | read_active;

  clock_gate u_gate_read_track (
    .clk         (clk),
    .enable      (read_track_load),
    .test_enable (scan_en),
    .gated_clk   (read_track_clk)
  );

  always_ff @(posedge read_track_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      latency_active <= 1'b0;
      latency_count <= '0;
      latency_tag <= '0;
      read_active <= 1'b0;
      read_word <= '0;
      read_tag <= '0;
    end else if (read_track_load) begin
      if (stage_b_read) begin
        latency_active <= 1'b1;
        latency_count <= mode_cl3 ? 2'd2 : 2'd1;
        latency_tag <= stage_b_tag;
      end else if (latency_done) begin
        latency_active <= 1'b0;
      end else if (latency_active) begin
        latency_count <= latency_count - 2'd1;
      end

      if (latency_done) begin
        read_active <= 1'b1;
        read_word <= '0;
        read_tag <= latency_tag;
      end else if (read_active) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // READ LIFE AND RRB WRITES
  logic latency_live;
  logic read_live;
  logic read_finish;

  logic rrb_write_load;

  always_ff @(posedge clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      latency_live <= 1'b0;
      read_live <= 1'b0;
      read_finish <= 1'b0;
    end else begin
      if (stage_b_read) begin
        latency_live <= stage_b_live;
      end

      if (latency_done) begin
        read_live <= latency_live;
      end

      read_finish <= read_active && read_live && read_word == 3'd7;
    end
  end

  // RRB write port gate
  // The macro's write clock shares this gate with the flops that drive its inputs, so its pin stays
  // on their leaf. The gate is open from the first word of a live burst until the write enable is
  // back at 0, and the pin register holds between bursts.
  assign rrb_write_load = (read_active & read_live) | (|rrb_write_enable);

  clock_gate u_gate_rrb_write (
    .clk         (clk),
    .enable      (rrb_write_load),
    .test_enable (scan_en),
    .gated_clk   (rrb_write_clk)
  );

  always_ff @(posedge rrb_write_clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      rrb_write_data <= '0;
    end else begin
      rrb_write_data <= sdram_dq_i;
    end
  end

  always_ff @(posedge rrb_write_clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      rrb_write_enable <= '0;
      rrb_write_address <= '0;
    end else begin
      rrb_write_enable <= read_active && read_live ? {read_word[0], ~read_word[0]} : 2'b00;
      rrb_write_address <= {read_tag, read_word[2:1]};
    end
  end

  // COMPLETIONS
  // A read completes in the cycle after its last RRB write. A write completes only once the device
  // has sampled its last word, two edges after the last write-buffer read, because a mem reset
  // that cuts the burst before then must leave it counted as dropped.
  logic                write_finish;
  logic [1:0]          write_delay;
  logic [TAG_BITS-1:0] write_delay_tag [2];
  logic                write_held;
  logic [TAG_BITS-1:0] write_held_tag;
  logic                write_complete;
  logic [TAG_BITS-1:0] write_complete_tag;
  logic                column_start;
  logic [3:0]          outstanding;

  assign write_finish = write_active && write_live && write_step == 3'd7;
  assign column_start = pick_read | pick_write;
  assign write_complete = write_held | write_delay[1];
  assign write_complete_tag = write_held ? write_held_tag : write_delay_tag[1];

  always_ff @(posedge clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      write_delay <= '0;
      write_held <= 1'b0;
      cpl_push <= 1'b0;
      outstanding <= '0;
      completion_room <= 1'b0;
    end else begin
      write_delay <= {write_delay[0], write_finish};

      // A read finishing in the same cycle goes first and the write waits one cycle.
      write_held <= read_finish && write_complete;

      cpl_push <= read_finish | write_complete;
      outstanding <= outstanding + 4'(column_start) - 4'(cpl_push);
      completion_room <= cpl_free > outstanding;
    end
  end

  // Each tag is read only under its own valid bit, so the tags are clocked only while one of those
  // bits is set or about to be.
  logic completion_load;
  logic completion_clk;

  assign completion_load = write_finish | (|write_delay) | write_held | read_finish;

  clock_gate u_gate_completion (
    .clk         (clk),
    .enable      (completion_load),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk or negedge cross_mem_reset_n) begin
    if (!cross_mem_reset_n) begin
      write_delay_tag[0] <= '0;
      write_delay_tag[1] <= '0;
      write_held_tag <= '0;
      cpl_data <= '0;
    end else begin
      write_delay_tag[0] <= write_tag;
      write_delay_tag[1] <= write_delay_tag[0];
      write_held_tag <= write_complete_tag;
      cpl_data <= read_finish ? '{write: 1'b0, tag: rrb_write_address[8:2]}
                              : '{write: 1'b1, tag: write_complete_tag};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!cross_mem_reset_n) !(write_held && write_delay[1]));
  assert property (@(posedge clk) disable iff (!mem_reset_n)
    !((pick_activate || pick_read || pick_write || pick_precharge)
      && (maint_precharge_all || maint_refresh || maint_load_mode)));
  assert property (@(posedge clk) disable iff (!mem_reset_n) !(maint_load_mode && pick_bank != 2'b00));

endmodule
