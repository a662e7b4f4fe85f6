// Kogge-Stone adder giving a + b and a + b + 1 together
module mxu_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry,
  output logic             carry_plus_one
);

  localparam int LEVELS = $clog2(WIDTH) > 0 ? $clog2(WIDTH) : 1;

  // group generate and propagate of bits [i:i-2^level+1], clipped at bit 0
  logic [WIDTH-1:0] generate_group [LEVELS+1];
  logic [WIDTH-1:0] propagate_group [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_group[0] = a & b;
  assign propagate_group[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign generate_group[level+1][index] = generate_group[level][index]
                                              | (propagate_group[level][index] & generate_group[level][index-SPAN]);
        assign propagate_group[level+1][index] = propagate_group[level][index] & propagate_group[level][index-SPAN];
      end else begin : g_pass
        assign generate_group[level+1][index] = generate_group[level][index];
        assign propagate_group[level+1][index] = propagate_group[level][index];
      end
    end
  end

  // carries into each bit for carry-in 0 and 1
  logic [WIDTH:0] carry_zero;
  logic [WIDTH:0] carry_one;

  assign carry_zero = {generate_group[LEVELS], 1'b0};
  assign carry_one = {generate_group[LEVELS] | propagate_group[LEVELS], 1'b1};
  assign sum = half_sum ^ carry_zero[WIDTH-1:0];
  assign sum_plus_one = half_sum ^ carry_one[WIDTH-1:0];
  assign carry = carry_zero[WIDTH];
  assign carry_plus_one = carry_one[WIDTH];

endmodule
