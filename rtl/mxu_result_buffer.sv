// Result buffer: two words of eight FP32 results toward the top.
// The head register drives the tile's res_* outputs straight from flops. A
// word is assembled in the spare entry, four results from an even repeat in
// its low half and four from the odd repeat in its high half; the push moves
// it into the head when the head is free or popped in the same cycle.
//
// Two entries are enough. A tile completes at most one word in 32 advancing
// cycles and starts the next word's low half 16 advancing cycles after a
// push (64 and 32 at P = 16). The push that fills the buffer raises
// res_full in the next cycle, and the top drops run within about 8 cycles,
// so neither half of another word can arrive before run is low.
//
// res_pop arrives late from the top, so it reaches only the count, the flags
// and the head's clock gate. The head's data select follows full alone,
// because a full buffer takes no push and a buffer that is not full loads
// the head only from a push.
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

  logic       [1:0] count;
  logic       [1:0] count_next;
  logic             push;
  logic             head_load;
  logic             spare_load;
  logic             low_clk;
  logic             spare_clk;
  logic             head_clk;
  logic     [127:0] spare_low;
  logic     [127:0] spare_high;
  logic       [4:0] spare_tag;

  assign push = capture && capture_high;
  assign count_next = count + 2'(push) - 2'(pop);

  // head: a push into a free or popped head, or the spare moving up
  assign head_load = (push && (count == 2'd0 || pop)) || (pop && full);

  // spare: a push that finds the head held (a simultaneous pop makes it unused)
  assign spare_load = push && count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      word_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      assert (!capture || !full);
      assert (!pop || word_valid);
      count <= count_next;
      word_valid <= (count_next != 2'd0);
      full <= (count_next == 2'd2);
    end
  end

  mxu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture && !capture_high),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  mxu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  mxu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge low_clk) begin
    spare_low <= capture_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_high <= capture_data;
    spare_tag <= {capture_pass, capture_index};
  end

  // The low half of the head always comes from the spare's low half: a push
  // completes the word assembled there, and the spare moving up is whole.
  always_ff @(posedge head_clk) begin
    word_data[127:0] <= spare_low;
    if (full) begin
      word_data[255:128] <= spare_high;
      {word_pass, word_index} <= spare_tag;
    end else begin
      word_data[255:128] <= capture_data;
      {word_pass, word_index} <= {capture_pass, capture_index};
    end
  end

endmodule
