// Dot-product lane: 16 INT8 products a cycle over two strip rows (8 at
// P = 16). The lane reads by column halves (first row low, second row low,
// first row high, second row high), or at P = 16 by column quarters in the
// same order. The first stage selects the operands, forms the Baugh-Wooley
// partial products of all its products and compresses them, the second
// compresses to two rows and the third adds them. On every part but a row's
// first, the second stage also takes the row's sum so far, which is then in
// the sum register, so that the sum register ends with the block product.
module mxu_lane
  import mxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [255:0]            first_row,
  input  logic [255:0]            second_row,
  input  logic [255:0]            segment_data,
  // one-hot: first low, second low, first high, second high (at P = 16,
  // first and second row of each quarter in turn)
  input  logic [STRIP_CYCLES-1:0] operand_select,
  input  logic                    product_load,
  input  logic                    tree_load,
  input  logic                    tree_high,
  input  logic                    sum_load,
  output logic signed [20:0]      lane_sum
);

  localparam int WIDTH = 21;
  localparam int PRODUCT_ROWS = LANE_PRODUCTS * 8 + 1;

  // At P = 16 the first stage keeps the six compressor levels of P = 32,
  // which leave 7 of the 65 rows.
  localparam int STAGE_ROWS = (LANE_PRODUCTS == 16) ? 12 : 7;

  // Each product contributes 2^8 - 2^15 besides its rows, so the 16 add up to
  // 2^12 - 2^19 (8 to 2^11 - 2^18), kept modulo 2^21.
  localparam logic [WIDTH-1:0] PRODUCT_CONSTANT = WIDTH'(LANE_PRODUCTS * (2 ** 8 - 2 ** 15));

  // operand bits of one part
  localparam int PART_BITS = 8 * LANE_PRODUCTS;

  // operand select and partial products
  logic [PART_BITS-1:0] weight_half;
  logic [PART_BITS-1:0] activation_half;
  logic [WIDTH-1:0]     product_rows [PRODUCT_ROWS];
  logic [WIDTH-1:0]     stage_next [STAGE_ROWS];

  always_comb begin
    if (LANE_PRODUCTS == 16) begin
      // Column halves, written out as in the signed-off tile: the loop below
      // gives the same logic but not the same netlist.
      weight_half = ({PART_BITS{operand_select[0]}} & first_row[0 +: PART_BITS])
                  | ({PART_BITS{operand_select[1]}} & second_row[0 +: PART_BITS])
                  | ({PART_BITS{operand_select[2]}} & first_row[PART_BITS +: PART_BITS])
                  | ({PART_BITS{operand_select[3]}} & second_row[PART_BITS +: PART_BITS]);
      activation_half = ({PART_BITS{operand_select[0] || operand_select[1]}} & segment_data[0 +: PART_BITS])
                      | ({PART_BITS{operand_select[2] || operand_select[3]}} & segment_data[PART_BITS +: PART_BITS]);
    end else begin
      // column quarters, the first row on even phases
      weight_half = '0;
      activation_half = '0;
      for (int phase = 0; phase < STRIP_CYCLES; phase++) begin
        weight_half = weight_half
                    | ({PART_BITS{operand_select[phase]}}
                       & (phase % 2 == 0 ? first_row[PART_BITS*(phase/2) +: PART_BITS]
                                         : second_row[PART_BITS*(phase/2) +: PART_BITS]));
        activation_half = activation_half
                        | ({PART_BITS{operand_select[phase]}} & segment_data[PART_BITS*(phase/2) +: PART_BITS]);
      end
    end
    for (int element = 0; element < LANE_PRODUCTS; element++) begin
      logic [7:0] weight;
      logic [7:0] value;
      weight = weight_half[8*element +: 8];
      value = activation_half[8*element +: 8];
      for (int row = 0; row < 8; row++) begin
        logic [7:0] bits;
        for (int column = 0; column < 8; column++) begin
          bits[column] = weight[column] & value[row];
        end
        if (row < 7) begin
          bits[7] = !bits[7];
        end else begin
          bits[6:0] = ~bits[6:0];
        end
        product_rows[8*element+row] = WIDTH'(bits) << row;
      end
    end
    product_rows[PRODUCT_ROWS-1] = PRODUCT_CONSTANT;
  end

  mxu_carry_save_tree #(
    .ROWS     (PRODUCT_ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (STAGE_ROWS)
  ) u_product_tree (
    .in_rows  (product_rows),
    .out_rows (stage_next)
  );

  logic [WIDTH-1:0] stage_rows [STAGE_ROWS];
  logic             product_clk;

  mxu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    stage_rows <= stage_next;
  end

  // rest of the tree, with the low half on high phases
  logic [WIDTH-1:0] tree_rows [STAGE_ROWS+1];
  logic [WIDTH-1:0] final_next [2];
  logic [WIDTH-1:0] final_rows [2];
  logic             tree_clk;

  always_comb begin
    for (int row = 0; row < STAGE_ROWS; row++) begin
      tree_rows[row] = stage_rows[row];
    end
    tree_rows[STAGE_ROWS] = tree_high ? lane_sum : '0;
  end

  mxu_carry_save_tree #(
    .ROWS     (STAGE_ROWS + 1),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_sum_tree (
    .in_rows  (tree_rows),
    .out_rows (final_next)
  );

  mxu_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_load),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    final_rows <= final_next;
  end

  // final add
  logic [WIDTH-1:0] sum_next;

  mxu_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_sum_adder (
    .a              (final_rows[0]),
    .b              (final_rows[1]),
    .sum            (sum_next),
    .sum_plus_one   (),
    .carry          (),
    .carry_plus_one ()
  );

  always_ff @(posedge clk) begin
    if (sum_load) begin
      lane_sum <= sum_next;
    end
  end

endmodule
