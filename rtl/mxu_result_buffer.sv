// Result buffer: two words of eight FP32 results toward the top.
// A word is assembled in place at the tail, four results from an even repeat
// in its low half and four from the odd repeat in its high half, and becomes
// visible when the high half is written.
//
// Two entries are enough. A tile completes at most one word in 32 advancing
// cycles and starts the next word's low half 16 advancing cycles after a
// push. The push that fills the buffer raises res_full in the next cycle, and
// the top drops run within about 8 cycles, so neither half of another word
// can arrive before run is low.
module mxu_result_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         capture,
  input  logic         capture_high,
  input  logic [3:0]   capture_index,
  input  logic         capture_pass,
  input  logic [127:0] capture_data,
  input  logic         pop,
  output logic         word_valid,
  output logic         word_pass,
  output logic [3:0]   word_index,
  output logic [255:0] word_data,
  output logic         full
);

  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         push;
  logic [127:0] low_data [2];
  logic [127:0] high_data [2];
  logic [4:0]   tags [2];

  assign push = capture && capture_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      assert (!capture || count != 2'd2);
      assert (!pop || count != 2'd0);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic low_clk;
    logic high_clk;

    mxu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (capture && !capture_high && write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    mxu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [127:0] low_word;
    logic [127:0] high_word;
    logic [4:0]   tag_word;

    always_ff @(posedge low_clk) begin
      low_word <= capture_data;
    end

    always_ff @(posedge high_clk) begin
      high_word <= capture_data;
      tag_word <= {capture_pass, capture_index};
    end

    assign low_data[entry] = low_word;
    assign high_data[entry] = high_word;
    assign tags[entry] = tag_word;
  end

  assign word_valid = (count != 2'd0);
  assign full = (count == 2'd2);
  assign word_data = {high_data[read_pointer], low_data[read_pointer]};
  assign {word_pass, word_index} = tags[read_pointer];

endmodule
