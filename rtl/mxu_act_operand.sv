// Segment queue and segment register.
// Beats from the port register fill the queue two halves per segment, with
// the pass direction, segment index, repeat and scale kept as tags. The
// strip schedule takes segments in order by their tags, well ahead of the
// lanes. The oldest segment moves to the segment register in the cycle
// before its strip's first products, which frees its entry (one credit).
module mxu_act_operand
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // port register
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_pass,
  input  logic [7:0]   beat_scale,
  input  logic [127:0] beat_data,
  // strip schedule
  input  logic         start,
  output logic         next_available,
  output logic         next_pass,
  output logic [4:0]   next_repeat,
  output logic [1:0]   next_segment,
  output logic [7:0]   next_scale,
  // lanes
  input  logic         load,
  output logic [255:0] segment_data,
  output logic         credit
);

  // Four entries keep the stream ahead of the lanes. An entry is freed in
  // the cycle before its strip's first products, five cycles after the strip
  // was selected, and the credit pulses in the next cycle. The strip four
  // segments on is selected 16 cycles after this one (32 at P = 16), so the
  // lanes never wait while the credit pulse brings that segment's second beat
  // into the queue within ten cycles. The top's round trip is about seven.
  localparam int DEPTH = ACT_QUEUE_SEGMENTS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t advance(pointer_t pointer);
    return (pointer == pointer_t'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // beat position
  logic       high_half;
  logic       beat_high;
  logic [6:0] segment_count;
  logic [6:0] beat_segment;

  assign beat_high = high_half && !beat_first;
  assign beat_segment = beat_first ? 7'd0 : (beat_high ? segment_count : segment_count + 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      segment_count <= '0;
    end else if (beat_valid) begin
      high_half <= !beat_high;
      segment_count <= beat_segment;
    end
  end

  // pointers and counts
  pointer_t write_pointer;
  pointer_t start_pointer;
  pointer_t head_pointer;
  logic [POINTER_BITS:0] ready_count;
  logic [POINTER_BITS:0] used_count;
  logic                  complete;
  logic                  opened;

  assign complete = beat_valid && beat_high;
  assign opened = beat_valid && !beat_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      start_pointer <= '0;
      head_pointer <= '0;
      ready_count <= '0;
      used_count <= '0;
      credit <= 1'b0;
    end else begin
      assert (!start || ready_count != '0);
      assert (!opened || used_count != (POINTER_BITS + 1)'(DEPTH));
      assert (!load || used_count != '0);
      if (complete) begin
        write_pointer <= advance(write_pointer);
      end
      if (start) begin
        start_pointer <= advance(start_pointer);
      end
      if (load) begin
        head_pointer <= advance(head_pointer);
      end
      ready_count <= ready_count + (POINTER_BITS + 1)'(complete) - (POINTER_BITS + 1)'(start);
      used_count <= used_count + (POINTER_BITS + 1)'(opened) - (POINTER_BITS + 1)'(load);
      credit <= load;
    end
  end

  // entries: low half with the tags, high half
  logic [127:0] low_data [DEPTH];
  logic [127:0] high_data [DEPTH];
  logic [15:0]  tags [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic low_clk;
    logic high_clk;

    mxu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (opened && write_pointer == pointer_t'(entry)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    mxu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (complete && write_pointer == pointer_t'(entry)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [127:0] low_word;
    logic [127:0] high_word;
    logic [15:0]  tag_word;

    always_ff @(posedge low_clk) begin
      low_word <= beat_data;
      tag_word <= {beat_pass, beat_segment, beat_scale};
    end

    always_ff @(posedge high_clk) begin
      high_word <= beat_data;
    end

    assign low_data[entry] = low_word;
    assign high_data[entry] = high_word;
    assign tags[entry] = tag_word;
  end

  // next segment for the strip schedule
  assign next_available = (ready_count != '0);
  assign {next_pass, next_repeat, next_segment, next_scale} = tags[start_pointer];

  // segment register
  logic segment_clk;

  mxu_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_data <= {high_data[head_pointer], low_data[head_pointer]};
  end

endmodule
