// Core half of the write buffer control: slot allocation, beat writes, completions and dropped bursts.
module wb_ctrl
  import mif_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        cross_core_reset_n,
  input  logic        cfg_reset_n,
  input  logic        scan_en,
  input  logic        cfg_phase,

  // BEATS FROM THE RW PORT
  input  logic        rw_beat_valid,
  input  logic [63:0] rw_beat_data,
  input  logic        rw_data_ready,
  input  logic [7:0]  rw_unstarted_bursts,
  output logic        wb_space,

  // WB WRITE PORT
  output logic        wb_write_enable,
  output logic [8:0]  wb_write_address,
  output logic [63:0] wb_write_data,

  // COMPLETIONS
  input  logic        cpl_valid,
  input  cpl_t        cpl,

  // SLOTS TO THE ARBITER
  output logic        wb_token_valid,
  output logic        wb_token_skip,
  output logic [6:0]  wb_token_slot,
  input  logic        wb_token_take,

  // READS WAITING AT THE ARBITER
  input  logic [1:0]  read_waiting,     // MC, fill
  input  logic [1:0]  read_taken,
  output logic [1:0]  writes_ahead,

  // DROPPED COUNT
  output logic        drop_increment
);

  // SLOT STATE

  // Slot state stays on core_reset_n rather than the crossing reset, because the busy slots must be
  // counted as dropped before they are freed. While the crossing reset is asserted they are freed
  // synchronously, which gives the same state as the crossing reset one cycle later.
  logic [7:0]   fill_slot;        // slot taking beats, with a wrap bit
  logic [1:0]   fill_beat;
  logic [7:0]   command_slot;     // oldest complete slot not yet commanded
  logic [127:0] busy;
  logic [7:0]   busy_count;
  logic [9:0]   skip_count;

  logic         completion;
  logic         first_beat;
  logic         last_beat;
  logic         take_skip;
  logic         take_slot;
  logic         crossing_reset;

  assign crossing_reset = ~cross_core_reset_n;
  assign completion     = cpl_valid & cpl.write & cross_core_reset_n;
  assign first_beat     = rw_beat_valid & (fill_beat == 2'd0);
  assign last_beat      = rw_beat_valid & (fill_beat == 2'd3);
  assign take_skip      = wb_token_take & wb_token_skip;
  assign take_slot      = wb_token_take & ~wb_token_skip;

  // LOSSES AT A CROSSING RESET

  // The losses are registered before they are added, to keep the sum off the path from rw_port.
  // In the first cycle of a crossing reset they hold every burst the RW walker must skip and every
  // burst to count as dropped, and zero after it, because the slots are freed by then.
  logic [8:0] lost_walker_bursts;
  logic [8:0] lost_data_bursts;
  logic [7:0] uncommanded_bursts;
  logic       drop_load;
  logic       drop_clk;

  // Take the pointer distance in eight bits before widening it. A nine-bit difference would gain 256
  // whenever fill_slot has wrapped and command_slot has not.
  assign uncommanded_bursts = fill_slot - command_slot;

  always_ff @(posedge drop_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lost_walker_bursts <= 9'd0;
      lost_data_bursts   <= 9'd0;
    end else if (crossing_reset) begin
      lost_walker_bursts <= 9'(uncommanded_bursts) + 9'(fill_beat != 2'd0) + 9'(rw_unstarted_bursts);
      lost_data_bursts   <= 9'(busy_count) + 9'(rw_unstarted_bursts);
    end else begin
      lost_walker_bursts <= 9'd0;
      lost_data_bursts   <= 9'd0;
    end
  end

  // POINTERS AND TOKEN FLAGS

  // The token flags are registered from the next pointer values, so that the pointer compare does
  // not sit ahead of the arbiter and the RW walker in the same cycle.
  logic [7:0] fill_slot_next;
  logic [7:0] command_slot_next;
  logic       wb_write_pending;
  logic [9:0] skip_count_next;

  assign fill_slot_next    = crossing_reset ? fill_slot : fill_slot + 8'(last_beat);
  assign command_slot_next = crossing_reset ? fill_slot : command_slot + 8'(take_slot);
  assign skip_count_next   = skip_count - 10'(take_skip) + 10'(lost_walker_bursts);

  // fill_slot and fill_beat address the write buffer and stay on the macro's ungated write clock.
  // They clear at a clock edge, so a core reset that cuts a beat's write can reach only the slot
  // being filled, which is neither complete nor commanded.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_slot <= 8'd0;
    end else begin
      fill_slot <= fill_slot_next;
    end
  end

  // The token state keeps its value unless a token is offered, a burst completes its data, losses
  // are counted or the crossing is in reset. wb_token_take needs a token, so it is left off the enable.
  logic token_load;
  logic token_clk;

  assign token_load = crossing_reset | wb_token_valid | last_beat | (|lost_walker_bursts);

  clock_gate u_gate_token (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      command_slot     <= 8'd0;
      skip_count       <= 10'd0;
      wb_write_pending <= 1'b0;
      wb_token_skip    <= 1'b0;
    end else begin
      command_slot     <= command_slot_next;
      skip_count       <= skip_count_next;
      wb_write_pending <= fill_slot_next != command_slot_next;
      wb_token_skip    <= skip_count_next != 10'd0;
    end
  end

  // WRITES AHEAD OF A WAITING READ
  // A read waits only for the write bursts that were complete when it reached the arbiter, so a
  // steady write stream cannot hold it back. The fill pointer is marked when reads wait and none is
  // marked yet, and the mark covers the reads waiting then. A covered read goes once every write
  // before the mark has been commanded. A read that arrives later goes only with no complete write
  // pending, or under the next mark, which is taken once the covered reads have gone. The flag is
  // registered from the next pointer values, as the token flags are.
  logic [1:0] covered;
  logic [7:0] mark;
  logic [1:0] covered_next;
  logic [7:0] mark_next;
  logic       writes_before_mark;

  always_comb begin
    covered_next = covered & read_waiting & ~read_taken;
    mark_next    = mark;
    if (covered == 2'b00) begin
      covered_next = read_waiting & ~read_taken;
      mark_next    = fill_slot_next;
    end
    if (crossing_reset) begin
      covered_next = 2'b00;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      covered            <= 2'b00;
      mark               <= 8'd0;
      writes_before_mark <= 1'b0;
    end else begin
      covered            <= covered_next;
      mark               <= mark_next;
      writes_before_mark <= command_slot_next != mark_next;
    end
  end

  assign writes_ahead = (covered & {2{writes_before_mark}}) | (~covered & {2{wb_write_pending}});

  // BEATS AND BUSY SLOTS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_beat <= 2'd0;
    end else if (crossing_reset) begin
      fill_beat <= 2'd0;
    end else if (rw_beat_valid) begin
      fill_beat <= fill_beat + 2'd1;
    end
  end

  logic busy_load;
  logic busy_clk;

  assign busy_load = crossing_reset | first_beat | completion;

  clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (busy_load),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy       <= '0;
      busy_count <= 8'd0;
    end else if (busy_load) begin
      if (crossing_reset) begin
        busy       <= '0;
        busy_count <= 8'd0;
      end else begin
        for (int slot = 0; slot < 128; slot++) begin
          if (first_beat && fill_slot[6:0] == 7'(slot)) begin
            busy[slot] <= 1'b1;
          end else if (completion && cpl.tag == 7'(slot)) begin
            busy[slot] <= 1'b0;
          end
        end
        busy_count <= busy_count + 8'(first_beat) - 8'(completion);
      end
    end
  end

  // WB WRITES
  assign wb_write_enable  = rw_beat_valid;
  assign wb_write_address = {fill_slot[6:0], fill_beat};
  assign wb_write_data    = rw_beat_data;

  // SPACE FOR THE NEXT BEATS

  // rw_data_ready is registered, so it must cover a beat two edges ahead. The next beat needs a free
  // slot if it opens a burst, and with ready already 1 the beat after it can open one too.
  logic [1:0] beat_after;
  logic [6:0] slot_after;
  logic [6:0] slot_following;

  assign beat_after     = fill_beat + 2'(rw_beat_valid);
  assign slot_after     = fill_slot[6:0] + 7'(last_beat);
  assign slot_following = slot_after + 7'd1;

  always_comb begin
    if (beat_after == 2'd0) begin
      wb_space = ~busy[slot_after];
    end else if (rw_data_ready && beat_after == 2'd3) begin
      wb_space = ~busy[slot_following];
    end else begin
      wb_space = 1'b1;
    end
  end

  // TOKENS

  // Skip tokens come first after a crossing reset, one for each burst of the RW walker whose data
  // was lost, so the walker lines up again with the first request that had no data yet.
  assign wb_token_valid   = wb_token_skip | wb_write_pending;
  assign wb_token_slot    = command_slot[6:0];

  // DROPPED BURSTS

  // DROPPED is on cfg_clk, so the count is handed over at one per cfg_clk edge and the increment
  // changes only at the core edges that are also cfg_clk edges.
  logic [9:0] drop_pending;
  logic [9:0] drop_total;
  logic [10:0] drop_sum;

  assign drop_sum   = 11'(drop_pending) + 11'(lost_data_bursts);
  assign drop_total = drop_sum[10] ? 10'h3ff : drop_sum[9:0];

  // The losses and the dropped count are all 0 outside a crossing reset and the hand-over of its
  // count, and then every flop of the group would load the 0 it holds.
  assign drop_load = crossing_reset | (|lost_walker_bursts) | (|lost_data_bursts) | (|drop_pending);

  clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_pending <= 10'd0;
    end else if (cfg_phase) begin
      drop_pending <= drop_total - 10'(drop_total != 10'd0);
    end else begin
      drop_pending <= drop_total;
    end
  end

  // drop_increment is on the cfg reset of DROPPED and the ungated clock, because a core reset that
  // cleared it, or cut a pulse of the drop group's gate, between clock edges could pass a runt through
  // DROPPED's gate. It takes the core side's count like the first flop of a synchronizer, and DROPPED
  // samples it one cfg_clk cycle later.
  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      drop_increment <= 1'b0;
    end else if (cfg_phase) begin
      drop_increment <= drop_total != 10'd0;
    end
  end

  // ASSERTIONS
  beat_into_busy_slot: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(first_beat && busy[fill_slot[6:0]]));
  completion_of_free_slot: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(completion && !busy[cpl.tag]));

endmodule
