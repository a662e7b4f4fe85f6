// Power cycle of the cluster netlist in four-state simulation
`timescale 1ns/1ps
module mxu_power_cycle_tb;

  // Icarus assigns a package variable only through an import.
  import mxu_sim_rail_pkg::vdd_tile_on;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime CORE_DRIVE = 0.3;
  localparam realtime FAB_DRIVE = 0.6;

  // The regulator answers in 150 ns instead of microseconds, to keep the
  // run short; the sequencer only waits for the edges.
  localparam realtime RAIL_DELAY = 150.0;

  localparam int MAX_BEATS = 16384;
  localparam int CASE_PASSES = 8;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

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
  logic ahb_hready;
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

  `include "probes.svh"

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) clk_fab = !clk_fab;
  end

  int errors = 0;
  longint core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("FAIL power cycle: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk_core) core_cycle++;

  // case data
  logic [143:0] load_mem [0:MAX_BEATS-1];
  logic [143:0] port_mem [0:MAX_BEATS-1];
  logic [139:0] act_mem [0:8*CASE_PASSES-1];
  logic [255:0] res_mem [0:128*CASE_PASSES-1];
  int load_beats;

  // ------------------------------------------------------------------
  // Regulator and tile rail. While the rail is off every tile output is
  // forced unknown and the SRAM model loses its contents.

  bit rail_on = 1'b0;

  initial begin
    vdd_tile_on = 1'b0;
    force_tile_outputs();
    forever begin
      @(rail_req);
      #(RAIL_DELAY);
      if (rail_req === 1'b1 && !rail_on) begin
        vdd_tile_on = 1'b1;
        release_tile_outputs();
        rail_on = 1'b1;
        rail_good = 1'b1;
      end else if (rail_req !== 1'b1 && rail_on) begin
        rail_good = 1'b0;
        rail_on = 1'b0;
        vdd_tile_on = 1'b0;
        force_tile_outputs();
      end
    end
  end

  // ------------------------------------------------------------------
  // Unknowns. Outputs are watched from the end of reset on. The tiles
  // count as clamped while any clamp enable is low, so that a clamp whose
  // enable is stuck high is caught. While they are clamped every clamp
  // output must be low, and no top flop that was known at the clamp may
  // become unknown until every clamp passes again. Once they pass, the
  // tiles' credit, res_valid and res_full must be known.

  wire clamped = probe_clamp_enable !== '1;

  bit watching = 1'b0;
  bit clamped_window = 1'b0;
  logic [TOP_FLOPS-1:0] known_flops;
  int reported_flops = 0;

  // Icarus once reported an unknown in an inline concatenation of these
  // outputs whose parts all printed known, so each check copies them to a
  // variable first and prints what it tested.
  logic [5:0] control_outputs;
  logic [7:0] chain_outputs;
  logic [23:0] tile_controls;
  logic [263:0] result_word;

  always @(negedge clk_core) begin
    if (watching) begin
      control_outputs = {act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req};
      chain_outputs = scan_out[7:0];
      tile_controls = probe_clamp_control;
      result_word = {res_data, res_tile, res_index, res_pass};

      // Chains 0 to 7 end in tile flops, which are unknown after power-up
      // until shifted, so their outputs are watched only while clamped.
      // Chains 8 and 9 end in top flops, which the flop check covers.
      if ($isunknown(control_outputs) || (clamped && $isunknown(chain_outputs))) begin
        fail($sformatf("unknown at a control output: act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req %b, scan_out[7:0] %b",
                       control_outputs, chain_outputs));
      end
      if (res_valid === 1'b1 && $isunknown(result_word)) begin
        fail($sformatf("unknown in a result word: res_data, res_tile, res_index, res_pass %h", result_word));
      end
      if (clamped && probe_clamp_out !== '0) begin
        fail("a clamp output is not low while the tiles are clamped");
      end
      if (!clamped && probe_tile_reset_n === '1 && $isunknown(tile_controls)) begin
        fail("unknown tile control output after power-up");
      end
    end
    if (clamped_window) begin
      for (int flop = 0; flop < TOP_FLOPS; flop++) begin
        if (known_flops[flop] && $isunknown(probe_top_flops[flop])) begin
          known_flops[flop] = 1'b0;
          reported_flops++;
          if (reported_flops <= 10) begin
            fail($sformatf("top flop %0d became unknown while the tiles were clamped", flop));
          end
        end
      end
      if (!clamped) begin
        clamped_window = 1'b0;
      end
    end
  end

  task automatic start_clamped_window();
    for (int flop = 0; flop < TOP_FLOPS; flop++) begin
      known_flops[flop] = !$isunknown(probe_top_flops[flop]);
    end
    clamped_window = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time

  bit bus_ours = 1'b0;
  assign ahb_hready = bus_ours ? ahb_hreadyout : 1'b1;

  task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    bus_ours = 1'b1;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      @(posedge clk_fab);
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    @(posedge clk_fab);
    #(FAB_DRIVE);
    bus_ours = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic resp;
    ahb_transfer(1'b1, addr, data, unused, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered with ERROR", data, addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic resp;
    ahb_transfer(1'b0, addr, 32'h0, data, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("read of 0x%02h answered with ERROR", addr));
    end
  endtask

  task automatic wait_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(addr, data);
      if ((data & mask) === (value & mask)) begin
        return;
      end
    end
    fail($sformatf("timed out waiting for %s: register 0x%02h reads 0x%08h", what, addr, data));
    $display("FAIL power cycle: stopped");
    $finish;
  endtask

  task automatic command(input logic [7:0] addr, input logic [31:0] data);
    wait_register(8'h00, 32'h8000_0000, 32'h0, "CTRL.pending low");
    reg_write(addr, data);
    wait_register(8'h00, 32'h8000_0000, 32'h0, "command taken");
  endtask

  // ------------------------------------------------------------------
  // Weight-load stream

  int wgt_next = 0;
  int wgt_count = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
        wgt_next++;
      end
      @(posedge clk_core);
      #(CORE_DRIVE);
      wgt_valid = wgt_next < wgt_count;
      if (wgt_valid) begin
        {wgt_scale, wgt_tile, wgt_addr, wgt_data} = port_mem[wgt_next][141:0];
      end
    end
  end

  task automatic send_beats(input int count);
    longint started;
    started = core_cycle;
    wgt_next = 0;
    wgt_count = count;
    wait (wgt_next == wgt_count);
    @(posedge clk_core);
    $display("%0d weight beats sent in %0d core cycles", count, core_cycle - started);
  endtask

  task automatic load_weights();
    for (int beat = 0; beat < load_beats; beat++) begin
      port_mem[beat] = load_mem[beat];
    end
    send_beats(load_beats);
  endtask

  // A full load through the stream takes 8,200 cycles, about ten minutes
  // of this simulation, so all loads but one write the SRAM arrays
  // directly and send only the scale beats.
  task automatic load_weights_directly();
    int scales;
    scales = 0;
    for (int beat = 0; beat < load_beats; beat++) begin
      logic [9:0] addr;
      logic [1:0] bank;
      addr = load_mem[beat][137:128];
      bank = addr[6:5] + addr[1:0];
      if (load_mem[beat][141]) begin
        port_mem[scales] = load_mem[beat];
        scales++;
      end else begin
        backdoor_word(int'(load_mem[beat][140:138]), int'(bank), int'({addr[9:5], addr[4:2]}),
                      load_mem[beat][127:0]);
      end
    end
    send_beats(scales);
  endtask

  // ------------------------------------------------------------------
  // Activation stream. A pass runs up to stop_beat, where the driver
  // either waits with valid low or presents the next beat once released.

  int act_case = 0;
  int act_beat = 0;
  int act_end = 0;
  int stop_beat = 256;
  bit act_release = 1'b0;
  bit beat_left = 1'b0;
  longint act_transfers = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (act_valid === 1'b1 && act_ready === 1'b1) begin
        act_beat++;
        act_transfers++;
      end
      @(posedge clk_core);
      #(CORE_DRIVE);
      act_valid = act_beat < act_end && (act_beat < stop_beat || act_release);
      if (act_valid) begin
        {act_pass, act_scale, act_data} = act_mem[8 * act_case + act_beat % 8][136:0];
        act_first = act_beat == 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Results against the reference model's words

  int tile_case [0:7];
  int tile_word [0:7];
  bit tile_checked [0:7];
  int words_checked = 0;

  always @(negedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      int tile;
      tile = int'(res_tile);
      if (!tile_checked[tile]) begin
        fail($sformatf("result word from tile %0d with no checked pass in flight", tile));
      end else begin
        if (int'(res_index) != tile_word[tile]) begin
          fail($sformatf("tile %0d: res_index %0d, expected %0d", tile, res_index, tile_word[tile]));
        end
        if (res_data !== res_mem[128 * tile_case[tile] + 16 * tile + tile_word[tile]]) begin
          fail($sformatf("tile %0d case pass %0d word %0d: %h, expected %h", tile, tile_case[tile], tile_word[tile],
                         res_data, res_mem[128 * tile_case[tile] + 16 * tile + tile_word[tile]]));
        end
        words_checked++;
        tile_word[tile]++;
        if (tile_word[tile] == 16) begin
          tile_checked[tile] = 1'b0;
        end
      end
    end
  end

  task automatic run_pass(input int case_pass, input int stop);
    act_case = case_pass;
    act_beat = 0;
    stop_beat = stop;
    act_release = 1'b0;
    for (int tile = 0; tile < 8; tile++) begin
      tile_case[tile] = case_pass;
      tile_word[tile] = 0;
      tile_checked[tile] = 1'b1;
    end
    act_end = 256;
  endtask

  task automatic wait_results();
    bit busy;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int tile = 0; tile < 8; tile++) begin
        busy |= tile_checked[tile];
      end
    end while (busy);
  endtask

  // ------------------------------------------------------------------
  // Power steps

  task automatic power_up();
    command(8'h00, 32'h1);
    wait_register(8'h04, 32'h1, 32'h1, "tiles on");
  endtask

  task automatic reload(input bit through_stream);
    if (through_stream) begin
      load_weights();
    end else begin
      load_weights_directly();
    end
    command(8'h00, 32'h3);
    if (beat_left) begin
      logic [31:0] discards;
      wait (act_beat == act_end);
      repeat (20) @(posedge clk_fab);
      reg_read(8'h0C, discards);
      if (discards !== 32'd1) begin
        fail($sformatf("DISCARDS reads %0d after the pending beat, expected 1", discards));
      end
      beat_left = 1'b0;
    end
  endtask

  // Clamp in mid-pass. The driver stops after stop beats; with a pending
  // beat it offers the next one as soon as the power-down is asked for,
  // and with words held res_ready is low for the last 8 beats and after.

  task automatic clamp_in_pass(input int case_pass, input int stop, input bit pending, input bit held);
    logic [31:0] events;
    run_pass(case_pass, stop);
    if (held) begin
      wait (act_beat >= stop - 8);
      res_ready = 1'b0;
    end
    fork
      wait (act_beat >= stop);
      repeat (600) @(posedge clk_core);
    join_any
    disable fork;
    if (act_beat < stop) begin
      fail($sformatf("stream stalled at beat %0d before the clamp", act_beat));
    end
    repeat (20) @(posedge clk_core);
    #(CORE_DRIVE);
    if (held && res_valid !== 1'b1) begin
      fail("no result word held before the clamp");
    end
    act_release = pending;
    command(8'h00, 32'h0);
    wait (clamped);
    start_clamped_window();
    $display("clamped at beat %0d of case pass %0d: act_valid %b, res_ready %b, %0d words checked so far",
             act_beat, case_pass, act_valid, res_ready, words_checked);
    if (pending && act_valid !== 1'b1) begin
      fail("no beat pending at the clamp");
    end
    wait_register(8'h04, 32'h3, 32'h0, "tiles off");
    wait (rail_good === 1'b0);
    repeat (100) @(posedge clk_core);
    #(CORE_DRIVE);

    // The abandoned pass ends here. A pending beat stays offered, as the
    // stream requires, and is discarded once run is enabled again.
    beat_left = act_valid === 1'b1;
    act_end = act_beat + int'(beat_left);
    res_ready = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      tile_checked[tile] = 1'b0;
    end
    reg_read(8'h08, events);
    if (events[0] !== 1'b1) begin
      fail($sformatf("EVENTS reads 0x%08h, abandoned not set", events));
    end
    command(8'h08, 32'h1);
    power_up();
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    int phases;
    load_beats = 0;
    $readmemh("tests/cases/weights_a.hex", load_mem);
    while (load_beats < MAX_BEATS && load_mem[load_beats][143] === 1'b0) begin
      load_beats++;
    end
    $readmemh("tests/cases/workload_act.hex", act_mem);
    $readmemh("tests/cases/workload_res.hex", res_mem);
    // the run uses case passes 0 to 5
    if (load_beats == 0 || load_beats == MAX_BEATS || $isunknown(act_mem[0]) || $isunknown(act_mem[8 * 6 - 1])
        || $isunknown(res_mem[0]) || $isunknown(res_mem[128 * 6 - 1])) begin
      $display("FAIL power cycle: case files not read");
      $finish;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 3;
    end

    repeat (10) @(posedge clk_fab);
    #(FAB_DRIVE);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (10) @(posedge clk_fab);
    watching = 1'b1;
    start_clamped_window();
    power_up();
    $display("tiles on at core cycle %0d", core_cycle);
    load_weights_directly();
    command(8'h00, 32'h3);

    // Each clamp falls in a pass whose first words are checked before it:
    // at beat phases 4, 5 and 2 of a segment. The first power-up reloads
    // through the stream. A whole pass after the last power-up ends the run.
    if (phases >= 1) begin
      clamp_in_pass(0, 100, 1'b1, 1'b1);
      reload(1'b1);
    end
    if (phases >= 2) begin
      clamp_in_pass(3, 61, 1'b0, 1'b0);
      reload(1'b0);
    end
    if (phases >= 3) begin
      clamp_in_pass(5, 202, 1'b0, 1'b1);
      reload(1'b0);
    end
    run_pass(1, 256);
    wait_results();

    $display("%0d result words checked, %0d activation beats sent", words_checked, act_transfers);
    if (errors == 0) begin
      $display("PASS power cycle: %0d clamps, no unknown past a clamp, results after power-up match the model",
               phases);
    end else begin
      $display("FAIL power cycle: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(5ms);
    $display("FAIL power cycle: watchdog");
    $finish;
  end

endmodule
