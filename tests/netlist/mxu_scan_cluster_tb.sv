// Scan shift and capture through the ten chains of the cluster netlist
`timescale 1ns/1ps
module mxu_scan_cluster_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 2.0;
  localparam int CHAINS = 10;
  localparam int MARGIN = 64;

  logic clk_core = 1'b0;
  logic clk_fab;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [127:0] act_data = '0;
  logic [7:0] act_scale = '0;
  logic act_pass = 1'b0;
  logic act_first = 1'b0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [127:0] wgt_data = '0;
  logic [2:0] wgt_tile = '0;
  logic [9:0] wgt_addr = '0;
  logic wgt_scale = 1'b0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [255:0] res_data;
  logic [2:0] res_tile;
  logic [3:0] res_index;
  logic res_pass;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic rail_req;
  logic rail_good = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mxu_cluster dut (.*);

  `include "probes.svh"

  // Both clocks shift at 10 ns, in phase, since no chain crosses domains.
  always #(PERIOD / 2.0) clk_core = !clk_core;
  assign clk_fab = clk_core;

  int length [CHAINS];
  int longest = 0;
  int errors = 0;

  `include "scan_shift.svh"

  // Test controls stay still while the chains shift.
  logic rail_req_start;
  logic [7:0] tile_reset_start;
  logic [CLAMPS-1:0] clamp_enable_start;
  int moved = 0;

  always @(negedge clk_core) begin
    if (shifting) begin
      if (rail_req !== rail_req_start || probe_tile_reset_n !== tile_reset_start
          || probe_clamp_enable !== clamp_enable_start) begin
        moved++;
        if (moved <= 5) begin
          $display("FAIL cluster scan: test control moved at %0t: rail_req %b, tile resets %b, clamp enables %0s",
                   $realtime, rail_req, probe_tile_reset_n,
                   probe_clamp_enable === clamp_enable_start ? "steady" : "changed");
        end
      end
    end
  end

  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("cluster_length%0d=%%d", chain), given)) begin
        $display("FAIL cluster scan: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // With test_mode high the resets come from the pins; a short reset
    // gives the reset flops known values before shifting.
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #(DRIVE);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(DRIVE);
    scan_en = 1'b1;
    @(negedge clk_core);
    rail_req_start = rail_req;
    tile_reset_start = probe_tile_reset_n;
    clamp_enable_start = probe_clamp_enable;
    $display("test controls: rail_req %b, tile resets %b, clamp enables %0s", rail_req, probe_tile_reset_n,
             probe_clamp_enable === '1 ? "all high" : "not all high");
    if (rail_req !== 1'b1 || probe_tile_reset_n !== '1 || probe_clamp_enable !== '1) begin
      errors++;
      $display("FAIL cluster scan: test mode must hold rail_req high, the tile resets released and the clamps passing");
    end
    @(posedge clk_core);
    #(DRIVE);

    shift_and_check("cluster", 32'd11);
    // every tile is seen to capture, each through its own chain
    capture_and_unload("cluster", 10'h0FF, 1'b1);
    if (moved > 0) begin
      errors++;
      $display("FAIL cluster scan: test controls moved in %0d shift cycles", moved);
    end
    if (errors == 0) begin
      $display("PASS cluster scan: %0d chains shift intact at their lengths and capture, test controls steady",
               CHAINS);
    end else begin
      $display("FAIL cluster scan: %0d errors", errors);
    end
    $finish;
  end

endmodule
