// Four-state reset of the cluster netlist from an all-unknown start
`timescale 1ns/1ps
module mxu_reset_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;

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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  mxu_cluster dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) clk_fab = !clk_fab;
  end

  int errors = 0;
  int watched = 0;

  task automatic check_outputs(input string when);
    logic [15:0] control;
    control = {act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req, scan_out};
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s at %0.1f ns: act_ready %b wgt_ready %b res_valid %b ahb_hreadyout %b ahb_hresp %b rail_req %b scan_out %b",
                 when, $realtime, act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req, scan_out);
      end
    end
  endtask

  initial begin
    // Both resets go low after a few cycles of unknown reset level, as at
    // power-up of the always-on rail.
    rst_core_n = 1'bx;
    rst_fab_n = 1'bx;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #0.2;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_fab);

    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      check_outputs("after reset");
      watched++;
    end
    $display("control outputs: act_ready %b wgt_ready %b res_valid %b ahb_hreadyout %b ahb_hresp %b rail_req %b scan_out %b",
             act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req, scan_out);
    if (errors == 0) begin
      $display("PASS reset: no control output unknown in %0d core cycles after reset", watched);
    end else begin
      $display("FAIL reset: control outputs unknown in %0d of %0d core cycles after reset", errors, watched);
    end
    $finish;
  end

endmodule
