// FP32 accumulators of one lane, one per strip row that the lane owns.
// A block value enters unrounded (sign, 24-bit significand, LSB exponent)
// and is added exactly to the selected accumulator with a single rounding to
// nearest even. The first stage aligns the operand with the smaller LSB to
// the other one, keeping guard, round and sticky bits, and adds or subtracts
// the magnitudes; the second normalizes and rounds and writes the
// accumulator back, so each accumulator's loop closes in two cycles. The
// accumulators are kept unpacked and are packed to FP32 on their way out.
module mxu_fp32_accumulate (
  input  logic              clk,
  // stage 1: block value in, one-hot accumulator read (none for a load)
  input  logic              add_valid,
  input  logic [1:0]        add_read,
  input  logic              add_row,
  input  logic              value_sign,
  input  logic [23:0]       value_significand,
  input  logic signed [9:0] value_exponent,
  input  logic              value_nan,
  // stage 2
  input  logic              round_valid,
  output logic [31:0]       accumulator_word [2]
);

  // LSB exponents are biased by 150, so an FP32 operand's LSB exponent is
  // its exponent field, or 1 for zeros and subnormals.
  logic        acc_sign [2];
  logic [7:0]  acc_exponent [2];
  logic [23:0] acc_significand [2];
  logic        acc_infinite [2];
  logic        acc_nan [2];

  // right shift of an extended significand by distance (mod 32), the
  // shifted-out bits kept as sticky; saturate clears it to its sticky
  function automatic logic [26:0] shift_sticky(logic [26:0] value, logic [4:0] distance, logic saturate);
    logic [26:0] shifted;
    logic        sticky;
    shifted = value;
    sticky = 1'b0;
    for (int level = 0; level < 5; level++) begin
      if (distance[level]) begin
        sticky = sticky | ((shifted & ((27'd1 << (1 << level)) - 27'd1)) != '0);
        shifted = shifted >> (1 << level);
      end
    end
    if (saturate) begin
      sticky = (value != '0);
      shifted = '0;
    end
    return {shifted[26:1], shifted[0] | sticky};
  endfunction

  // add the late operand to the early one, or subtract them either way
  // round; the early operand is the one inverted for a subtraction
  function automatic logic [27:0] resolve(logic subtract, logic [27:0] sum, logic [27:0] sum_plus_one,
                                          logic late_not_smaller);
    if (!subtract) begin
      return sum;
    end else if (late_not_smaller) begin
      return sum_plus_one;
    end else begin
      return ~sum;
    end
  endfunction

  // stage 1: read the accumulator, or +0 on a load
  logic        left_sign;
  logic [7:0]  left_exponent;
  logic [23:0] left_significand;
  logic        left_infinite;
  logic        left_nan;

  always_comb begin
    left_sign = (add_read[0] && acc_sign[0]) || (add_read[1] && acc_sign[1]);
    left_exponent = ({8{add_read[0]}} & acc_exponent[0])
                  | ({8{add_read[1]}} & acc_exponent[1])
                  | {7'b0, add_read == 2'b00};
    left_significand = ({24{add_read[0]}} & acc_significand[0])
                     | ({24{add_read[1]}} & acc_significand[1]);
    left_infinite = (add_read[0] && acc_infinite[0]) || (add_read[1] && acc_infinite[1]);
    left_nan = (add_read[0] && acc_nan[0]) || (add_read[1] && acc_nan[1]);
  end

  // exponent difference: the low five bits steer the shifters, the full
  // difference only decides the side and saturation
  logic [10:0] value_wide;
  logic [10:0] acc_minus_value;
  logic [4:0]  low_acc_minus_value;
  logic [4:0]  low_value_minus_acc;
  logic        acc_larger;
  logic        value_far;
  logic        acc_far;

  assign value_wide = 11'(value_exponent);

  mxu_prefix_adder #(
    .WIDTH (11)
  ) u_difference (
    .a              ({3'b0, left_exponent}),
    .b              (~value_wide),
    .sum            (),
    .sum_plus_one   (acc_minus_value),
    .carry          (),
    .carry_plus_one ()
  );

  mxu_prefix_adder #(
    .WIDTH (5)
  ) u_low_acc_minus_value (
    .a              (left_exponent[4:0]),
    .b              (~value_wide[4:0]),
    .sum            (),
    .sum_plus_one   (low_acc_minus_value),
    .carry          (),
    .carry_plus_one ()
  );

  mxu_prefix_adder #(
    .WIDTH (5)
  ) u_low_value_minus_acc (
    .a              (value_wide[4:0]),
    .b              (~left_exponent[4:0]),
    .sum            (),
    .sum_plus_one   (low_value_minus_acc),
    .carry          (),
    .carry_plus_one ()
  );

  always_comb begin
    acc_larger = !acc_minus_value[10];
    value_far = acc_minus_value[10:5] != 6'b000000;
    acc_far = acc_minus_value[10:5] != 6'b111111 || acc_minus_value[4:0] == 5'b00000;
  end

  // both alignments and both sums; the side is chosen at the end
  logic        subtract;
  logic [26:0] acc_extended;
  logic [26:0] value_extended;
  logic [26:0] value_aligned;
  logic [26:0] acc_aligned;
  logic [27:0] acc_side_sum;
  logic [27:0] acc_side_sum_plus_one;
  logic        acc_side_carry;
  logic [27:0] value_side_sum;
  logic [27:0] value_side_sum_plus_one;
  logic        value_side_carry;

  always_comb begin
    subtract = left_sign ^ value_sign;
    acc_extended = {left_significand, 3'b0};
    value_extended = {value_significand, 3'b0};
    value_aligned = shift_sticky(value_extended, low_acc_minus_value, value_far);
    acc_aligned = shift_sticky(acc_extended, low_value_minus_acc, acc_far);
  end

  mxu_prefix_adder #(
    .WIDTH (28)
  ) u_acc_side (
    .a              ({1'b0, value_aligned}),
    .b              (subtract ? ~{1'b0, acc_extended} : {1'b0, acc_extended}),
    .sum            (acc_side_sum),
    .sum_plus_one   (acc_side_sum_plus_one),
    .carry          (),
    .carry_plus_one (acc_side_carry)
  );

  mxu_prefix_adder #(
    .WIDTH (28)
  ) u_value_side (
    .a              ({1'b0, acc_aligned}),
    .b              (subtract ? ~{1'b0, value_extended} : {1'b0, value_extended}),
    .sum            (value_side_sum),
    .sum_plus_one   (value_side_sum_plus_one),
    .carry          (),
    .carry_plus_one (value_side_carry)
  );

  logic [27:0]       magnitude_next;
  logic              sign_next;
  logic signed [9:0] larger_exponent;
  logic [27:0]       marker_next;

  always_comb begin
    if (acc_larger) begin
      magnitude_next = resolve(subtract, acc_side_sum, acc_side_sum_plus_one, acc_side_carry);
      sign_next = (subtract && acc_side_carry) ? value_sign : left_sign;
      larger_exponent = 10'(left_exponent);
    end else begin
      magnitude_next = resolve(subtract, value_side_sum, value_side_sum_plus_one, value_side_carry);
      sign_next = (subtract && value_side_carry) ? left_sign : value_sign;
      larger_exponent = value_exponent;
    end

    // The normalizing shift may not take the LSB below 2^-149: a marker bit
    // at 27 - exponent stops the leading-one search there.
    marker_next = '0;
    for (int position = 0; position < 27; position++) begin
      marker_next[position] = (larger_exponent == 10'(27 - position));
    end
  end

  logic        stage_row;
  logic [27:0] stage_magnitude;
  logic [27:0] stage_marker;
  logic        stage_sign;
  logic [7:0]  stage_exponent [4];
  logic [3:0]  stage_overflow;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_acc_sign;

  // exponent fields for a normalizing shift of 2, 1 and 0 (and one more
  // after a rounding carry), with their overflow to infinity
  always_ff @(posedge clk) begin
    if (add_valid) begin
      stage_row <= add_row;
      stage_magnitude <= magnitude_next;
      stage_marker <= marker_next;
      stage_sign <= sign_next;
      for (int offset = 0; offset < 4; offset++) begin
        stage_exponent[offset] <= 8'(larger_exponent + 10'(offset) - 10'sd1);
        stage_overflow[offset] <= larger_exponent + 10'(offset) - 10'sd1 >= 10'sd255;
      end
      stage_nan <= value_nan || left_nan;
      stage_infinite <= left_infinite;
      stage_acc_sign <= left_sign;
    end
  end

  // stage 2: a shift of 0, 1 or 2 may need rounding and is rounded in
  // parallel; a larger shift only follows a cancellation of exponents at
  // most one apart, so it is exact
  logic [23:0] rounded [3];
  logic        round_carry [3];
  logic        round_up [3];
  logic [2:0]  near;

  for (genvar shift_index = 0; shift_index < 3; shift_index++) begin : g_round
    logic [23:0] significand;
    logic [23:0] incremented;
    logic        carry;

    assign significand = stage_magnitude[27-shift_index -: 24];

    mxu_prefix_adder #(
      .WIDTH (24)
    ) u_increment (
      .a              (significand),
      .b              (24'd0),
      .sum            (),
      .sum_plus_one   (incremented),
      .carry          (),
      .carry_plus_one (carry)
    );

    always_comb begin
      logic [28:0] padded;
      logic [3:0]  low_bits;
      padded = {stage_magnitude, 1'b0};
      low_bits = padded[5-shift_index -: 4];
      round_up[shift_index] = low_bits[2] && (low_bits[3] || low_bits[1:0] != 2'b00 || (shift_index == 0 && stage_magnitude[0]));
      round_carry[shift_index] = round_up[shift_index] && carry;
      rounded[shift_index] = round_up[shift_index] ? incremented : significand;
    end
  end

  logic [27:0] search;
  logic [4:0]  shift;
  logic [27:0] shifted;
  logic [7:0]  general_exponent;

  always_comb begin
    search = stage_magnitude | stage_marker;
    near[0] = search[27];
    near[1] = !search[27] && search[26];
    near[2] = !search[27] && !search[26] && search[25];
    shift = 5'd27;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (search[bit_index]) begin
        shift = 5'(27 - bit_index);
      end
    end
    shifted = stage_magnitude << shift;
    general_exponent = stage_exponent[2] - 8'(shift);
  end

  logic        result_sign;
  logic [7:0]  result_exponent;
  logic [23:0] result_significand;
  logic        result_infinite;
  logic        overflow;

  always_comb begin
    result_significand = shifted[27:4];
    result_exponent = shifted[27] ? general_exponent : 8'd1;
    overflow = 1'b0;
    for (int shift_index = 0; shift_index < 3; shift_index++) begin
      if (near[shift_index]) begin
        if (round_carry[shift_index]) begin
          result_significand = 24'h80_0000;
          result_exponent = stage_exponent[3-shift_index];
          overflow = stage_overflow[3-shift_index];
        end else begin
          result_significand = rounded[shift_index];
          result_exponent = stage_exponent[2-shift_index];
          overflow = stage_overflow[2-shift_index];
        end
      end
    end
    result_infinite = stage_infinite || overflow;

    // an exact zero sum is +0
    if (stage_infinite) begin
      result_sign = stage_acc_sign;
    end else if (stage_magnitude == '0) begin
      result_sign = 1'b0;
    end else begin
      result_sign = stage_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      acc_sign[stage_row] <= result_sign;
      acc_exponent[stage_row] <= result_exponent;
      acc_significand[stage_row] <= result_significand;
      acc_infinite[stage_row] <= result_infinite;
      acc_nan[stage_row] <= stage_nan;
    end
  end

  // FP32 words
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      if (acc_nan[row]) begin
        accumulator_word[row] = 32'h7FC0_0000;
      end else if (acc_infinite[row]) begin
        accumulator_word[row] = {acc_sign[row], 31'h7F80_0000};
      end else begin
        accumulator_word[row] = {acc_sign[row],
                                 acc_significand[row][23] ? acc_exponent[row] : 8'h00,
                                 acc_significand[row][22:0]};
      end
    end
  end

endmodule
