// Mondulkiro-MXU cluster: eight GEMM tiles on a switched rail and the top around them
module mxu_cluster
  import mxu_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_fab,
  input  logic                      rst_core_n,
  input  logic                      rst_fab_n,
  // activation stream
  input  logic                      act_valid,
  output logic                      act_ready,
  input  logic [ACT_BITS-1:0]       act_data,
  input  logic [7:0]                act_scale,
  input  logic                      act_pass,
  input  logic                      act_first,
  // weight-load stream
  input  logic                      wgt_valid,
  output logic                      wgt_ready,
  input  logic [WGT_BITS-1:0]       wgt_data,
  input  logic [2:0]                wgt_tile,
  input  logic [WGT_ADDR_BITS-1:0]  wgt_addr,
  input  logic                      wgt_scale,
  // result stream
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RES_BITS-1:0]       res_data,
  output logic [2:0]                res_tile,
  output logic [RES_INDEX_BITS-1:0] res_index,
  output logic                      res_pass,
  // register port
  input  logic                      ahb_hsel,
  input  logic [7:0]                ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  // rail handshake
  output logic                      rail_req,
  input  logic                      rail_good,
  // test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

  localparam int CLAMP_BITS = TILE_CHAINS + 1 + RES_BITS + RES_INDEX_BITS + 3;

  // resets
  logic core_rst_n;
  logic fab_rst_n;

  // sequencer
  logic power_on;
  logic clamp_pass;
  logic tile_clock_enable;
  logic sequencer_tile_reset_n;
  logic tile_reset_n;
  logic tiles_on;
  logic stay_on;
  logic leave_on;
  logic clamping;
  logic in_transition;
  logic rail_good_seen;
  logic rail_fault_set;

  // core registers and commands
  logic        run_enable;
  logic        run_start;
  logic        command_busy;
  logic        command_send;
  logic [3:0]  command_send_data;
  logic        command_valid;
  logic [3:0]  command_data;
  logic [5:0]  core_status;
  logic [2:0]  core_events;
  logic [15:0] core_discards_gray;

  // streams
  logic act_accept;
  logic pass_started;
  logic discarding;
  logic discard_pulse;
  logic framing_set;
  logic busy;
  logic word_sent;

  logic [TILE_COLUMNS-1:0]                     act_column_valid;
  logic [TILE_COLUMNS-1:0]                     act_column_first;
  logic [TILE_COLUMNS-1:0]                     act_column_pass;
  logic [TILE_COLUMNS-1:0][7:0]                act_column_scale;
  logic [TILE_COLUMNS-1:0][ACT_BITS-1:0]       act_column_data;
  logic [TILE_COLUMNS-1:0]                     run_column;
  logic [TILES-1:0]                            wgt_tile_valid;
  logic [TILE_COLUMNS-1:0]                     wgt_column_scale;
  logic [TILE_COLUMNS-1:0][WGT_ADDR_BITS-1:0]  wgt_column_addr;
  logic [TILE_COLUMNS-1:0][WGT_BITS-1:0]       wgt_column_data;

  // tile outputs, raw and clamped
  logic [TILES-1:0][CLAMP_BITS-1:0]     tile_outputs;
  logic [TILES-1:0][CLAMP_BITS-1:0]     clamped_outputs;
  logic [TILES-1:0]                     tile_credit;
  logic [TILES-1:0]                     tile_res_valid;
  logic [TILES-1:0]                     tile_res_pass;
  logic [TILES-1:0][RES_INDEX_BITS-1:0] tile_res_index;
  logic [TILES-1:0][RES_BITS-1:0]       tile_res_data;
  logic [TILES-1:0]                     tile_full;
  logic [TILES-1:0][TILE_CHAINS-1:0]    tile_scan_out;
  logic [TILES-1:0]                     tile_pop;

  // merge bus, one stage per column
  logic [TILE_COLUMNS-1:0]               merge_valid;
  logic [TILE_COLUMNS-1:0]               merge_filling;
  logic [TILE_COLUMNS-1:0]               merge_pass;
  logic [TILE_COLUMNS-1:0][2:0]          merge_tile;
  logic [TILE_COLUMNS-1:0][3:0]          merge_index;
  logic [TILE_COLUMNS-1:0][RES_BITS-1:0] merge_data;
  logic [TILE_COLUMNS-1:0]               merge_take;
  logic                                  result_take;

  // reset synchronizers
  mxu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mxu_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // register port and command crossing
  mxu_ahb_regs u_ahb_regs (
    .clk                (clk_fab),
    .rst_n              (fab_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .command_busy       (command_busy),
    .command_send       (command_send),
    .command_data       (command_send_data),
    .core_ctrl          ({run_enable, power_on}),
    .core_status        (core_status),
    .core_events        (core_events),
    .core_discards_gray (core_discards_gray)
  );

  mxu_cdc_handshake #(
    .WIDTH (4)
  ) u_command_crossing (
    .source_clk        (clk_fab),
    .source_rst_n      (fab_rst_n),
    .send              (command_send),
    .send_data         (command_send_data),
    .busy              (command_busy),
    .destination_clk   (clk_core),
    .destination_rst_n (core_rst_n),
    .receive           (command_valid),
    .receive_data      (command_data)
  );

  mxu_core_regs u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .tiles_on       (tiles_on),
    .stay_on        (stay_on),
    .leave_on       (leave_on),
    .in_transition  (in_transition),
    .rail_req       (rail_req),
    .rail_good_seen (rail_good_seen),
    .rail_fault_set (rail_fault_set),
    .busy           (busy),
    .discarding     (discarding),
    .discard_pulse  (discard_pulse),
    .abandoned_set  (clamping && busy),
    .framing_set    (framing_set),
    .power_on       (power_on),
    .run_enable     (run_enable),
    .run_start      (run_start),
    .status         (core_status),
    .events         (core_events),
    .discards_gray  (core_discards_gray)
  );

  // rail sequencer
  mxu_rail_sequencer u_rail_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .power_on          (power_on),
    .rail_good         (rail_good),
    .rail_req          (rail_req),
    .clamp_pass        (clamp_pass),
    .tile_clock_enable (tile_clock_enable),
    .tile_reset_n      (sequencer_tile_reset_n),
    .tiles_on          (tiles_on),
    .stay_on           (stay_on),
    .leave_on          (leave_on),
    .clamping          (clamping),
    .in_transition     (in_transition),
    .rail_good_seen    (rail_good_seen),
    .rail_fault_set    (rail_fault_set)
  );

  // the tester owns the tile reset in test mode
  assign tile_reset_n = test_mode ? rst_core_n : sequencer_tile_reset_n;

  // activation and weight streams
  mxu_act_broadcast u_act_broadcast (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_scale     (act_scale),
    .act_pass      (act_pass),
    .act_first     (act_first),
    .tiles_on      (tiles_on),
    .stay_on       (stay_on),
    .run_enable    (run_enable),
    .run_start     (run_start),
    .tile_credit   (tile_credit),
    .tile_full     (tile_full),
    .column_valid  (act_column_valid),
    .column_first  (act_column_first),
    .column_pass   (act_column_pass),
    .column_scale  (act_column_scale),
    .column_data   (act_column_data),
    .column_run    (run_column),
    .accept        (act_accept),
    .pass_started  (pass_started),
    .discarding    (discarding),
    .discard_pulse (discard_pulse),
    .framing_set   (framing_set)
  );

  mxu_weight_router u_weight_router (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_tile     (wgt_tile),
    .wgt_addr     (wgt_addr),
    .wgt_scale    (wgt_scale),
    .tiles_on     (tiles_on),
    .stay_on      (stay_on),
    .act_accept   (act_accept),
    .pass_started (pass_started),
    .word_sent    (word_sent),
    .tile_valid   (wgt_tile_valid),
    .column_scale (wgt_column_scale),
    .column_addr  (wgt_column_addr),
    .column_data  (wgt_column_data),
    .busy         (busy)
  );

  // tiles, their clock-stop gates and clamps
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int COLUMN = tile % TILE_COLUMNS;

    logic                   tile_clk;
    logic [TILE_CHAINS-1:0] tile_scan_in;

    mxu_clock_gate u_clock_stop (
      .clk         (clk_core),
      .enable      (tile_clock_enable),
      .test_enable (test_mode),
      .gated_clk   (tile_clk)
    );

    // scan inputs stay low while the tile is clamped
    assign tile_scan_in = {tile_scan_out[tile][TILE_CHAINS-2:0], scan_in[tile] && clamp_pass};

    mxu_tile u_tile (
      .clk_core   (tile_clk),
      .rst_n      (tile_reset_n),
      .run        (run_column[COLUMN]),
      .act_valid  (act_column_valid[COLUMN]),
      .act_first  (act_column_first[COLUMN]),
      .act_pass   (act_column_pass[COLUMN]),
      .act_scale  (act_column_scale[COLUMN]),
      .act_data   (act_column_data[COLUMN]),
      .act_credit (tile_outputs[tile][0]),
      .wgt_valid  (wgt_tile_valid[tile]),
      .wgt_scale  (wgt_column_scale[COLUMN]),
      .wgt_addr   (wgt_column_addr[COLUMN]),
      .wgt_data   (wgt_column_data[COLUMN]),
      .res_valid  (tile_outputs[tile][1]),
      .res_pass   (tile_outputs[tile][2]),
      .res_index  (tile_outputs[tile][3 +: RES_INDEX_BITS]),
      .res_data   (tile_outputs[tile][3 + RES_INDEX_BITS +: RES_BITS]),
      .res_pop    (tile_pop[tile]),
      .res_full   (tile_outputs[tile][3 + RES_INDEX_BITS + RES_BITS]),
      .scan_en    (scan_en && clamp_pass),
      .scan_in    (tile_scan_in),
      .scan_out   (tile_outputs[tile][CLAMP_BITS-1 -: TILE_CHAINS])
    );

    mxu_clamp #(
      .WIDTH (CLAMP_BITS)
    ) u_tile_clamp (
      .pass     (clamp_pass),
      .data_in  (tile_outputs[tile]),
      .data_out (clamped_outputs[tile])
    );

    assign tile_credit[tile] = clamped_outputs[tile][0];
    assign tile_res_valid[tile] = clamped_outputs[tile][1];
    assign tile_res_pass[tile] = clamped_outputs[tile][2];
    assign tile_res_index[tile] = clamped_outputs[tile][3 +: RES_INDEX_BITS];
    assign tile_res_data[tile] = clamped_outputs[tile][3 + RES_INDEX_BITS +: RES_BITS];
    assign tile_full[tile] = clamped_outputs[tile][3 + RES_INDEX_BITS + RES_BITS];
    assign tile_scan_out[tile] = clamped_outputs[tile][CLAMP_BITS-1 -: TILE_CHAINS];
  end

  // result merge, west to east
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_merge
    localparam int WEST = (column == 0) ? 0 : column - 1;

    mxu_result_merge #(
      .COLUMN (column)
    ) u_result_merge (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .tiles_on     (tiles_on),
      .tile_valid   ({tile_res_valid[column + TILE_COLUMNS], tile_res_valid[column]}),
      .tile_pass    ({tile_res_pass[column + TILE_COLUMNS], tile_res_pass[column]}),
      .tile_index   ({tile_res_index[column + TILE_COLUMNS], tile_res_index[column]}),
      .tile_data    ({tile_res_data[column + TILE_COLUMNS], tile_res_data[column]}),
      .tile_pop     ({tile_pop[column + TILE_COLUMNS], tile_pop[column]}),
      .west_valid   ((column > 0) && merge_valid[WEST]),
      .west_filling ((column > 0) && merge_filling[WEST]),
      .west_pass    ((column > 0) && merge_pass[WEST]),
      .west_tile    ((column > 0) ? merge_tile[WEST] : 3'd0),
      .west_index   ((column > 0) ? merge_index[WEST] : 4'd0),
      .west_data    ((column > 0) ? merge_data[WEST] : '0),
      .west_take    (merge_take[column]),
      .word_valid   (merge_valid[column]),
      .word_filling (merge_filling[column]),
      .word_pass    (merge_pass[column]),
      .word_tile    (merge_tile[column]),
      .word_index   (merge_index[column]),
      .word_data    (merge_data[column]),
      .east_take    ((column < TILE_COLUMNS - 1) ? merge_take[column + 1] : result_take)
    );
  end

  mxu_result_output u_result_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .stay_on      (stay_on),
    .west_valid   (merge_valid[TILE_COLUMNS-1]),
    .west_filling (merge_filling[TILE_COLUMNS-1]),
    .west_pass    (merge_pass[TILE_COLUMNS-1]),
    .west_tile    (merge_tile[TILE_COLUMNS-1]),
    .west_index   (merge_index[TILE_COLUMNS-1]),
    .west_data    (merge_data[TILE_COLUMNS-1]),
    .west_take    (result_take),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_tile     (res_tile),
    .res_index    (res_index),
    .res_pass     (res_pass),
    .word_sent    (word_sent)
  );

  // scan chains 0 to 7 through the tiles; 8 and 9 are stitched by the flow
  for (genvar chain = 0; chain < TILES; chain++) begin : g_scan_out
    assign scan_out[chain] = tile_scan_out[chain][TILE_CHAINS-1];
  end

  assign scan_out[CLUSTER_CHAINS-1:TILES] = '0;

endmodule
