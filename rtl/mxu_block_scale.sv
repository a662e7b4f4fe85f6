// Block scales and normalization of the block products.
// The 16 E8M0 weight scales sit in flops, written whole by a scale beat.
// In the first step the block's weight scale and the segment's scale are
// summed while each lane's block product is made positive and its leading
// one found. In the second the magnitude is shifted up to a 24-bit
// significand, and the exponent of its LSB is formed with a bias of 150, so
// that an FP32 operand's LSB exponent equals its exponent field.
module mxu_block_scale (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               scale_write,
  input  logic [127:0]       scale_data,
  // block (p, q) as 4p + q, and the segment's scale
  input  logic [3:0]         block_index,
  input  logic [7:0]         segment_scale,
  input  logic               magnitude_load,
  input  logic               normalize_load,
  input  logic signed [20:0] block_sum [2],
  output logic               value_sign [2],
  output logic [23:0]        value_significand [2],
  output logic signed [9:0]  value_exponent [2],
  output logic               value_nan
);

  // scale flops
  logic [7:0] weight_scale [16];
  logic       scale_clk;

  mxu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_write),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int block = 0; block < 16; block++) begin
      weight_scale[block] <= scale_data[8*block +: 8];
    end
  end

  // exponent sum: ew + ea - 254 for the block, plus 127 for the LSB bias
  logic [7:0]        block_scale;
  logic signed [9:0] exponent_sum;
  logic              block_nan;

  assign block_scale = weight_scale[block_index];

  always_ff @(posedge clk) begin
    if (magnitude_load) begin
      exponent_sum <= 10'(block_scale) + 10'(segment_scale) - 10'sd127;
      block_nan <= (block_scale == 8'hFF) || (segment_scale == 8'hFF);
    end
    if (normalize_load) begin
      value_nan <= block_nan;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // magnitude and leading one; |p| <= 2^19 fits in 20 bits
    logic [20:0]       negated;
    logic [19:0]       magnitude_next;
    logic [4:0]        lead_next;
    logic [19:0]       magnitude;
    logic [4:0]        lead;
    logic              negative;

    mxu_prefix_adder #(
      .WIDTH (21)
    ) u_negate (
      .a              (~block_sum[lane]),
      .b              (21'd0),
      .sum            (),
      .sum_plus_one   (negated),
      .carry          (),
      .carry_plus_one ()
    );

    always_comb begin
      magnitude_next = block_sum[lane][20] ? negated[19:0] : block_sum[lane][19:0];
      lead_next = '0;
      for (int bit_index = 1; bit_index < 20; bit_index++) begin
        if (magnitude_next[bit_index]) begin
          lead_next = 5'(bit_index);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (magnitude_load) begin
        magnitude <= magnitude_next;
        lead <= lead_next;
        negative <= block_sum[lane][20];
      end
    end

    // significand and LSB exponent; a zero gets the lowest exponent so that
    // it never sets the alignment of the sum
    logic [19:0]       normalized;
    logic signed [9:0] exponent;
    logic              zero;

    always_comb begin
      normalized = magnitude << (5'd19 - lead);
      zero = (magnitude == '0);
      exponent = zero ? -10'sd256 : exponent_sum + 10'(lead);
    end

    always_ff @(posedge clk) begin
      if (normalize_load) begin
        value_sign[lane] <= negative;
        value_significand[lane] <= {normalized, 4'b0};
        value_exponent[lane] <= exponent;
      end
    end
  end

endmodule
