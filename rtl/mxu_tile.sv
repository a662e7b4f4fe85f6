// Mondulkiro-MXU tile partition.
// Four weight banks feed a strip buffer through the rotation and transpose
// network; two lanes multiply strip rows against the broadcast activation
// half (a quarter at P = 16), and each block product is scaled and
// accumulated into FP32. Inputs are registered at the port, and the whole
// tile moves in lockstep on run.
module mxu_tile
  import mxu_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      run,
  // activation stream
  input  logic                      act_valid,
  input  logic                      act_first,
  input  logic                      act_pass,
  input  logic [7:0]                act_scale,
  input  logic [ACT_BITS-1:0]       act_data,
  output logic                      act_credit,
  // weight-load stream
  input  logic                      wgt_valid,
  input  logic                      wgt_scale,
  input  logic [WGT_ADDR_BITS-1:0]  wgt_addr,
  input  logic [WGT_BITS-1:0]       wgt_data,
  // results
  output logic                      res_valid,
  output logic                      res_pass,
  output logic [RES_INDEX_BITS-1:0] res_index,
  output logic [RES_BITS-1:0]       res_data,
  input  logic                      res_pop,
  output logic                      res_full,
  // scan
  input  logic                      scan_en,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // port registers
  logic         run_port;
  logic         act_valid_port;
  logic         act_first_port;
  logic         act_pass_port;
  logic [7:0]   act_scale_port;
  logic [127:0] act_data_port;
  logic         wgt_valid_port;
  logic         wgt_scale_port;
  logic [9:0]   wgt_addr_port;
  logic [127:0] wgt_data_port;
  logic         act_port_clk;
  logic         wgt_port_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_port <= 1'b0;
      act_valid_port <= 1'b0;
      wgt_valid_port <= 1'b0;
    end else begin
      run_port <= run;
      act_valid_port <= act_valid;
      wgt_valid_port <= wgt_valid;
    end
  end

  mxu_clock_gate u_act_port_gate (
    .clk         (clk_core),
    .enable      (act_valid),
    .test_enable (scan_en),
    .gated_clk   (act_port_clk)
  );

  always_ff @(posedge act_port_clk) begin
    act_first_port <= act_first;
    act_pass_port <= act_pass;
    act_scale_port <= act_scale;
    act_data_port <= act_data;
  end

  mxu_clock_gate u_wgt_port_gate (
    .clk         (clk_core),
    .enable      (wgt_valid),
    .test_enable (scan_en),
    .gated_clk   (wgt_port_clk)
  );

  always_ff @(posedge wgt_port_clk) begin
    wgt_scale_port <= wgt_scale;
    wgt_addr_port <= wgt_addr;
    wgt_data_port <= wgt_data;
  end

  // control
  logic         next_available;
  logic         next_pass;
  logic [4:0]   next_repeat;
  logic [1:0]   next_segment;
  logic [7:0]   next_scale;
  logic         start;
  logic         load_segment;
  logic         scale_write;
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address [4];
  logic         rotate_load;
  logic [7:0]   slot_select [READ_TILES];
  logic [STRIP_CYCLES-1:0] write_group;
  logic         read_valid;
  logic [$clog2(ROW_PARTS)-1:0] read_high;
  logic         read_odd_rows;
  logic [STRIP_CYCLES-1:0] operand_select;
  logic         product_load;
  logic         tree_load;
  logic         tree_high;
  logic         sum_load;
  logic [3:0]   block_index;
  logic [7:0]   segment_scale;
  logic         magnitude_load;
  logic         normalize_load;
  logic         add_valid;
  logic [1:0]   add_read;
  logic         add_row;
  logic         round_valid;
  logic         capture;
  logic         capture_high;
  logic [3:0]   capture_index;
  logic         capture_pass;

  mxu_tile_ctrl u_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .run            (run_port),
    .next_available (next_available),
    .next_pass      (next_pass),
    .next_repeat    (next_repeat),
    .next_segment   (next_segment),
    .next_scale     (next_scale),
    .start          (start),
    .load_segment   (load_segment),
    .write_valid    (wgt_valid_port),
    .write_scale    (wgt_scale_port),
    .write_address  (wgt_addr_port),
    .scale_write    (scale_write),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .rotate_load    (rotate_load),
    .slot_select    (slot_select),
    .write_group    (write_group),
    .read_valid     (read_valid),
    .read_high      (read_high),
    .read_odd_rows  (read_odd_rows),
    .operand_select (operand_select),
    .product_load   (product_load),
    .tree_load      (tree_load),
    .tree_high      (tree_high),
    .sum_load       (sum_load),
    .block_index    (block_index),
    .segment_scale  (segment_scale),
    .magnitude_load (magnitude_load),
    .normalize_load (normalize_load),
    .add_valid      (add_valid),
    .add_read       (add_read),
    .add_row        (add_row),
    .round_valid    (round_valid),
    .capture        (capture),
    .capture_high   (capture_high),
    .capture_index  (capture_index),
    .capture_pass   (capture_pass)
  );

  // segment queue
  logic [255:0] segment_data;

  mxu_act_operand u_act (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (act_valid_port),
    .beat_first     (act_first_port),
    .beat_pass      (act_pass_port),
    .beat_scale     (act_scale_port),
    .beat_data      (act_data_port),
    .start          (start),
    .next_available (next_available),
    .next_pass      (next_pass),
    .next_repeat    (next_repeat),
    .next_segment   (next_segment),
    .next_scale     (next_scale),
    .load           (load_segment),
    .segment_data   (segment_data),
    .credit         (act_credit)
  );

  // weight banks
  logic [127:0] bank_data [4];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mxu_sram_256x128 u_sram (
      .clk          (clk_core),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write),
      .address      (bank_address[bank]),
      .write_data   (wgt_data_port),
      .read_data    (bank_data[bank])
    );
  end

  // rotation, transpose and strip buffer
  logic [32*READ_TILES-1:0] pair_rows [4];
  logic [255:0] strip_rows [4];

  mxu_rotate_transpose u_rotate (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .load        (rotate_load),
    .slot_select (slot_select),
    .bank_data   (bank_data),
    .pair_rows   (pair_rows)
  );

  mxu_strip_buffer u_strip (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_group   (write_group),
    .pair_rows     (pair_rows),
    .read_valid    (read_valid),
    .read_high     (read_high),
    .read_odd_rows (read_odd_rows),
    .strip_rows    (strip_rows)
  );

  // lanes: lane 0 owns strip rows 0 and 1, lane 1 rows 2 and 3
  logic signed [20:0] block_sum [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    mxu_lane u_lane (
      .clk            (clk_core),
      .scan_en        (scan_en),
      .first_row      (strip_rows[2*lane]),
      .second_row     (strip_rows[2*lane+1]),
      .segment_data   (segment_data),
      .operand_select (operand_select),
      .product_load   (product_load),
      .tree_load      (tree_load),
      .tree_high      (tree_high),
      .sum_load       (sum_load),
      .lane_sum       (block_sum[lane])
    );
  end

  // block scale and normalization
  logic              value_sign [2];
  logic [23:0]       value_significand [2];
  logic signed [9:0] value_exponent [2];
  logic              value_nan;

  mxu_block_scale u_scale (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .scale_write     (scale_write),
    .scale_data      (wgt_data_port),
    .block_index     (block_index),
    .segment_scale   (segment_scale),
    .magnitude_load  (magnitude_load),
    .normalize_load  (normalize_load),
    .block_sum       (block_sum),
    .value_sign      (value_sign),
    .value_significand (value_significand),
    .value_exponent  (value_exponent),
    .value_nan       (value_nan)
  );

  // FP32 accumulators
  logic [31:0] accumulator_word [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_accumulate
    mxu_fp32_accumulate u_accumulate (
      .clk             (clk_core),
      .add_valid       (add_valid),
      .add_read          (add_read),
      .add_row           (add_row),
      .value_sign        (value_sign[lane]),
      .value_significand (value_significand[lane]),
      .value_exponent    (value_exponent[lane]),
      .value_nan         (value_nan),
      .round_valid       (round_valid),
      .accumulator_word  (accumulator_word[lane])
    );
  end

  // result buffer: strip row k in bits [32k+31:32k] of the half
  mxu_result_buffer u_result (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture       (capture),
    .capture_high  (capture_high),
    .capture_index (capture_index),
    .capture_pass  (capture_pass),
    .capture_data  ({accumulator_word[1][1], accumulator_word[1][0], accumulator_word[0][1], accumulator_word[0][0]}),
    .pop           (res_pop),
    .word_valid    (res_valid),
    .word_pass     (res_pass),
    .word_index    (res_index),
    .word_data     (res_data),
    .full          (res_full)
  );

endmodule
