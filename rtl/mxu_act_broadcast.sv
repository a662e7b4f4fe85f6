// Activation broadcast from the west pins to the eight tiles.
// A beat passes the west input register and one spine register per tile
// column, and the tile's port register puts it in the segment queue four
// cycles after it was accepted. The input stage counts beats to frame passes,
// discards beats until act_first after run is enabled, and meters the stream
// with a credit count of queue beats; run follows the same registers.
module mxu_act_broadcast
  import mxu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  // west pins
  input  logic                                   act_valid,
  output logic                                   act_ready,
  input  logic [ACT_BITS-1:0]                    act_data,
  input  logic [7:0]                             act_scale,
  input  logic                                   act_pass,
  input  logic                                   act_first,
  // control
  input  logic                                   tiles_on,
  input  logic                                   stay_on,
  input  logic                                   run_enable,
  input  logic                                   run_start,
  // clamped tile outputs
  input  logic [TILES-1:0]                       tile_credit,
  input  logic [TILES-1:0]                       tile_full,
  // spine registers, one per tile column
  output logic [TILE_COLUMNS-1:0]                column_valid,
  output logic [TILE_COLUMNS-1:0]                column_first,
  output logic [TILE_COLUMNS-1:0]                column_pass,
  output logic [TILE_COLUMNS-1:0][7:0]           column_scale,
  output logic [TILE_COLUMNS-1:0][ACT_BITS-1:0]  column_data,
  output logic [TILE_COLUMNS-1:0]                column_run,
  // state and events
  output logic                                   accept,
  output logic                                   pass_started,
  output logic                                   discarding,
  output logic                                   discard_pulse,
  output logic                                   framing_set
);

  localparam int CREDIT_MAX = 2 * ACT_QUEUE_SEGMENTS;
  localparam int CREDIT_BITS = $clog2(CREDIT_MAX + 3);
  localparam int COUNT_BITS = $clog2(PASS_BEATS);

  logic                    ready;
  logic                    in_valid;
  logic                    in_first;
  logic                    in_pass;
  logic [7:0]              in_scale;
  logic [ACT_BITS-1:0]     in_data;
  logic [COUNT_BITS-1:0]   count;
  logic                    pass_start;
  logic                    send;
  logic                    segment_start;
  logic                    held_pass;
  logic [7:0]              held_scale;
  logic                    beat_pass;
  logic [7:0]              beat_scale;
  logic [TILE_COLUMNS-1:0] full_seen;
  logic [TILE_COLUMNS-1:0] credit_seen;
  logic                    refund;
  logic                    run;
  logic [CREDIT_BITS-1:0]  credit;
  logic [CREDIT_BITS-1:0]  credit_next;
  logic [COUNT_BITS-1:0]   accepted;
  logic                    accepted_none;
  logic                    accepted_last;
  logic                    go_on;
  logic                    restart;

  // west input register
  assign accept = act_valid && ready;
  assign act_ready = ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The payload register loads whenever ready is high, so act_valid, which
  // arrives late, only reaches in_valid and not the enable of 138 flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_first <= 1'b0;
      in_pass <= 1'b0;
      in_scale <= '0;
      in_data <= '0;
    end else if (ready) begin
      in_first <= act_first;
      in_pass <= act_pass;
      in_scale <= act_scale;
      in_data <= act_data;
    end
  end

  // Run enabled again while a pass is still being finished: that pass goes
  // on, and nothing restarts or is discarded.
  assign restart = run_start && accepted_none;

  // beat count and framing
  assign send = in_valid && (!discarding || in_first);
  assign segment_start = !count[0];
  assign beat_pass = pass_start ? in_pass : held_pass;
  assign beat_scale = segment_start ? in_scale : held_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on || restart) begin
      count <= '0;
      pass_start <= 1'b1;
    end else if (send) begin
      count <= count + 1'b1;
      pass_start <= (count == COUNT_BITS'(PASS_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pass <= 1'b0;
      held_scale <= '0;
    end else if (send) begin
      held_pass <= beat_pass;
      held_scale <= beat_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      discarding <= 1'b0;
    end else if (restart) begin
      discarding <= 1'b1;
    end else if (in_valid && in_first) begin
      discarding <= 1'b0;
    end
  end

  assign pass_started = send && pass_start;
  assign discard_pulse = in_valid && discarding && !in_first;
  assign framing_set = send && (in_first != pass_start);

  // Tile feedback, one register per column. The eight credit pulses are
  // equal in lockstep, and a refund needs all of them, so a tile that fell
  // behind would stop the stream rather than overrun its queue.
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_feedback
    always_ff @(posedge clk) begin
      if (!rst_n || !tiles_on) begin
        full_seen[column] <= 1'b0;
        credit_seen[column] <= 1'b0;
      end else begin
        full_seen[column] <= tile_full[column] || tile_full[column + TILE_COLUMNS];
        credit_seen[column] <= tile_credit[column] && tile_credit[column + TILE_COLUMNS];
      end
    end
  end

  assign refund = &credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      run <= 1'b0;
    end else begin
      run <= (full_seen == '0);
    end
  end

  // Credit in queue beats. A beat is charged when it leaves the input
  // register; the beat that may be accepted in this cycle is covered by
  // keeping one more credit while ready is high.
  assign credit_next = credit - CREDIT_BITS'(send) + (refund ? CREDIT_BITS'(2) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      credit <= CREDIT_BITS'(CREDIT_MAX);
    end else begin
      credit <= credit_next;
    end
  end

  // Beats of the open pass accepted before this cycle: those counted, and
  // the one in the input register if it is sent
  assign accepted = count + COUNT_BITS'(send);
  assign accepted_none = (accepted == '0);
  assign accepted_last = (accepted == '1);

  // Clearing run-enable stops the stream at the next pass boundary, so no
  // pass is left half sent. ready drops at once with the core reset.
  // act_valid and act_first arrive late and far from here, so ready follows
  // registers alone. While run-enable is low it stays up inside a pass, and
  // falls for one cycle after any cycle in which the pass's last beat could
  // have been taken; a pass started in the cycle of the last ready waits one
  // cycle more for the next.
  assign go_on = !accepted_none && !(accepted_last && ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= stay_on && (run_enable || go_on) && (credit_next > CREDIT_BITS'(ready));
    end
  end

  // Spine registers, one copy per tile column. The copies have the same
  // input, so each is kept, or synthesis would merge them into one register
  // that cannot reach every column in a cycle.
  // Each copy clears from a register of its own, one cycle after the reset
  // or the sequencer asks, so that no single net fans out along the spine.
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_spine
    logic clear;

    (* keep *)
    always_ff @(posedge clk) begin
      clear <= !rst_n || !tiles_on;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (clear) begin
        column_valid[column] <= 1'b0;
        column_first[column] <= 1'b0;
        column_pass[column] <= 1'b0;
        column_scale[column] <= '0;
        column_data[column] <= '0;
        column_run[column] <= 1'b0;
      end else begin
        column_valid[column] <= send;
        column_first[column] <= send && pass_start;
        column_pass[column] <= beat_pass;
        column_scale[column] <= beat_scale;
        column_data[column] <= in_data;
        column_run[column] <= run;
      end
    end
  end

endmodule
