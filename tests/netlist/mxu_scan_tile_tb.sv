// Scan shift and capture through the four chains of the tile netlist
`timescale 1ns/1ps
module mxu_scan_tile_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 2.0;
  localparam int CHAINS = 4;
  localparam int MARGIN = 64;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic run = 1'b1;
  logic act_valid = 1'b0;
  logic act_first = 1'b0;
  logic act_pass = 1'b0;
  logic [7:0] act_scale = 8'd127;
  logic [127:0] act_data = '0;
  logic act_credit;
  logic wgt_valid = 1'b0;
  logic wgt_scale = 1'b0;
  logic [9:0] wgt_addr = '0;
  logic [127:0] wgt_data = '0;
  logic res_valid;
  logic res_pass;
  logic [3:0] res_index;
  logic [255:0] res_data;
  logic res_pop = 1'b0;
  logic res_full;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mxu_tile dut (.*);

  always #(PERIOD / 2.0) clk_core = !clk_core;

  int length [CHAINS];
  int longest = 0;
  int errors = 0;

  `include "scan_shift.svh"

  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("tile_length%0d=%%d", chain), given)) begin
        $display("FAIL tile scan: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // a few functional cycles in reset give the flops known values
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #(DRIVE);
    rst_n = 1'b1;
    scan_en = 1'b1;

    shift_and_check("tile", 32'd7);
    capture_and_unload("tile", 4'b1111, 1'b0);
    if (errors == 0) begin
      $display("PASS tile scan: %0d chains shift intact at their lengths and capture", CHAINS);
    end else begin
      $display("FAIL tile scan: %0d errors", errors);
    end
    $finish;
  end

endmodule
