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

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVENTS = 8'h08;
  localparam logic [7:0] DISCARDS = 8'h0C;

  // STATUS with the tiles on, no pass in flight and no discarding
  localparam logic [5:0] STATUS_ON = 6'h0D;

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
  `include "cycle_probes.svh"

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) clk_fab = !clk_fab;
  end

  string case_name = "";
  int errors = 0;
  longint core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("FAIL power cycle %s: stopped after %0d errors", case_name, errors);
      $finish;
    end
  endtask

  task automatic stop_case(input string message);
    fail(message);
    $display("FAIL power cycle %s: stopped", case_name);
    $finish;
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
  // forced unknown and the SRAM model loses its contents. A rail fault
  // drops rail_good alone: the rail stays up while rail_req is high, as the
  // chip's rail controller keeps it for any cluster that requests it, and
  // goes down with the usual delay once rail_req falls.

  bit rail_on = 1'b0;

  initial begin
    vdd_tile_on = 1'b0;
    force_tile_outputs();
    forever begin
      wait (rail_req === 1'b1);
      #(RAIL_DELAY);
      if (rail_req === 1'b1) begin
        if (!rail_on) begin
          vdd_tile_on = 1'b1;
          release_tile_outputs();
          rail_on = 1'b1;
        end
        rail_good = 1'b1;
        wait (rail_req !== 1'b1);
        #(RAIL_DELAY);
        rail_good = 1'b0;
        if (rail_req !== 1'b1) begin
          rail_on = 1'b0;
          vdd_tile_on = 1'b0;
          force_tile_outputs();
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Unknowns and the power sequence at the ports. Outputs are watched from
  // the end of reset on. The tiles count as clamped while any clamp enable
  // is low, so that a clamp whose enable is stuck high is caught. While
  // they are clamped every clamp output must be low, and no top flop that
  // was known at the clamp may become unknown until every clamp passes
  // again. Once they pass, the tiles' credit, res_valid and res_full must
  // be known.

  wire clamped = probe_clamp_enable !== '1;

  bit watching = 1'b0;
  bit clamped_window = 1'b0;
  logic [TOP_FLOPS-1:0] known_flops;
  int reported_flops = 0;

  // bench state that the sequence checks compare against
  bit run_allowed = 1'b0;
  bit power_on_asked = 1'b0;
  bit was_clamped = 1'b1;
  logic last_rail_req = 1'b0;
  logic [7:0] last_reset_n = '0;
  logic last_res_valid = 1'b0;
  logic [7:0] tile_clocks = '0;

  // ports at the latest clamp
  longint clamp_cycle = 0;
  logic clamp_act_valid;
  logic clamp_res_valid;
  logic [3:0] clamp_merge_valid;

  // Icarus once reported an unknown in an inline concatenation of these
  // outputs whose parts all printed known, so each check copies them to a
  // variable first and prints what it tested.
  logic [5:0] control_outputs;
  logic [7:0] chain_outputs;
  logic [23:0] tile_controls;
  logic [263:0] result_word;
  logic [2:0] stream_ready;

  // A running tile clock is high a quarter period after the edge.
  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4.0);
    tile_clocks = probe_tile_clock;
  end

  always @(negedge clk_core) begin
    if (watching) begin
      control_outputs = {act_ready, wgt_ready, res_valid, ahb_hreadyout, ahb_hresp, rail_req};
      chain_outputs = scan_out[7:0];
      tile_controls = probe_clamp_control;
      result_word = {res_data, res_tile, res_index, res_pass};
      stream_ready = {act_ready, wgt_ready, res_valid};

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

      // quiet ports
      if (clamped && stream_ready !== 3'b000) begin
        fail($sformatf("act_ready, wgt_ready, res_valid %b while the tiles are clamped", stream_ready));
      end
      if (!clamped && was_clamped && wgt_ready !== 1'b0) begin
        fail("wgt_ready high in the first cycle of the on state");
      end
      if (act_ready === 1'b1 && !run_allowed) begin
        fail("act_ready high while run is not enabled");
      end
      if (clamped && probe_tile_reset_n === '0 && probe_tile_inputs !== '0) begin
        fail("a tile input is not low while the tiles are off");
      end

      // sequencer outputs against the rail
      if (!clamped && !(vdd_tile_on && rail_req === 1'b1 && probe_tile_reset_n === '1 && tile_clocks === '1)) begin
        fail($sformatf("tiles unclamped with rail %0d, rail_req %b, tile resets %b, tile clocks %b", vdd_tile_on,
                       rail_req, probe_tile_reset_n, tile_clocks));
      end
      if (rail_req !== 1'b1 && !(clamped && probe_tile_reset_n === '0 && tile_clocks === '0)) begin
        fail($sformatf("rail_req %b with clamped %0d, tile resets %b, tile clocks %b", rail_req, clamped,
                       probe_tile_reset_n, tile_clocks));
      end
      if (!clamped && was_clamped && last_reset_n !== '1) begin
        fail("clamps released before the tile reset had been released for a cycle");
      end
      if (rail_req === 1'b1 && last_rail_req === 1'b0) begin
        if (rail_good !== 1'b0) begin
          fail("rail_req raised while rail_good is still high");
        end
        if (!power_on_asked) begin
          fail("rail_req raised with no power-on command since the last power-down");
        end
      end

      if (clamped && !was_clamped) begin
        clamp_cycle = core_cycle;
        clamp_act_valid = act_valid;
        clamp_res_valid = last_res_valid;
        clamp_merge_valid = probe_merge_valid;
        run_allowed = 1'b0;
      end
      was_clamped = clamped;
      last_rail_req = rail_req;
      last_reset_n = probe_tile_reset_n;
      last_res_valid = res_valid;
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
    end else if (watching && clamped) begin
      for (int flop = 0; flop < TOP_FLOPS; flop++) begin
        known_flops[flop] = !$isunknown(probe_top_flops[flop]);
      end
      clamped_window = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time. The only wait state allowed
  // is the first cycle of an ERROR response.

  bit bus_ours = 1'b0;
  bit error_cycle = 1'b0;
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
    error_cycle = 1'b0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      if (ahb_hresp === 1'b1 && !error_cycle) begin
        error_cycle = 1'b1;
      end else begin
        fail($sformatf("wait state with ahb_hresp %b on a transfer to 0x%02h", ahb_hresp, addr));
      end
      @(posedge clk_fab);
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    if (resp === 1'b1 && !error_cycle) begin
      fail($sformatf("one-cycle ERROR response to 0x%02h", addr));
    end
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

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     value, mask));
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
    stop_case($sformatf("timed out waiting for %s: register 0x%02h reads 0x%08h", what, addr, data));
  endtask

  task automatic command(input logic [7:0] addr, input logic [31:0] data);
    wait_register(CTRL, 32'h8000_0000, 32'h0, "CTRL.pending low");
    reg_write(addr, data);
    wait_register(CTRL, 32'h8000_0000, 32'h0, "command taken");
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

  task automatic wait_beat(input int beat, input int cycles);
    for (int cycle = 0; act_beat < beat; cycle++) begin
      if (cycle == cycles) begin
        stop_case($sformatf("activation stream stalled at beat %0d, waiting for beat %0d", act_beat, beat));
      end
      @(posedge clk_core);
    end
  endtask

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
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      busy = 1'b0;
      for (int tile = 0; tile < 8; tile++) begin
        busy |= tile_checked[tile];
      end
      if (busy && cycles == 4000) begin
        stop_case($sformatf("results of the pass not complete after %0d cycles, %0d words checked", cycles,
                            words_checked));
      end
    end while (busy);
  endtask

  // ------------------------------------------------------------------
  // Power steps

  task automatic power_up();
    power_on_asked = 1'b1;
    command(CTRL, 32'h1);
    wait_register(STATUS, 32'h1, 32'h1, "tiles on");
  endtask

  task automatic power_down();
    power_on_asked = 1'b0;
    command(CTRL, 32'h0);
  endtask

  task automatic enable_run();
    run_allowed = 1'b1;
    command(CTRL, 32'h3);
  endtask

  task automatic wait_clamp();
    for (int cycle = 0; !clamped; cycle++) begin
      if (cycle == 200) begin
        stop_case("no clamp after the power-down");
      end
      @(posedge clk_core);
    end
    @(negedge clk_core);
  endtask

  // The abandoned pass ends once the tiles are off. A pending beat stays
  // offered, as the stream requires, and is discarded once run is enabled
  // again. Every event flag is cleared before the next power-up.
  int expected_discards = 0;

  task automatic finish_power_down(input logic [2:0] events);
    logic [31:0] data;
    wait_register(STATUS, 32'h3, 32'h0, "tiles off");
    wait (rail_good === 1'b0);
    repeat (100) @(posedge clk_core);
    #(CORE_DRIVE);
    beat_left = act_valid === 1'b1;
    act_end = act_beat + int'(beat_left);
    res_ready = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      tile_checked[tile] = 1'b0;
    end
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with the tiles off");
    expect_register(STATUS, 32'h3F, 32'h0, "STATUS with the tiles off");
    expect_register(EVENTS, 32'h7, 32'(events), "EVENTS after the power-down");
    command(EVENTS, 32'h7);
    expect_register(EVENTS, 32'h7, 32'h0, "EVENTS after the clear");
  endtask

  task automatic restore(input bit through_stream);
    power_up();
    expect_register(STATUS, 32'h3F, 32'(STATUS_ON), "STATUS after the power-up");
    if (through_stream) begin
      load_weights();
    end else begin
      load_weights_directly();
    end
    enable_run();
    expected_discards = int'(beat_left);
    if (beat_left) begin
      logic [31:0] discards;
      for (int cycle = 0; act_beat != act_end; cycle++) begin
        if (cycle == 200) begin
          stop_case("pending beat not taken after run was enabled");
        end
        @(posedge clk_core);
      end
      repeat (20) @(posedge clk_fab);
      reg_read(DISCARDS, discards);
      if (discards !== 32'd1) begin
        fail($sformatf("DISCARDS reads %0d after the pending beat, expected 1", discards));
      end
      beat_left = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Cases

  // Clamp in mid-pass. The driver stops after stop beats; with a pending
  // beat it offers the next one as soon as the power-down is asked for,
  // and with words held res_ready is low for the last 8 beats and after.
  task automatic clamp_in_pass(input int case_pass, input int stop, input bit pending, input bit held);
    run_pass(case_pass, stop);
    if (held) begin
      wait_beat(stop - 8, 600);
      res_ready = 1'b0;
    end
    wait_beat(stop, 600);
    repeat (20) @(posedge clk_core);
    #(CORE_DRIVE);
    if (held && res_valid !== 1'b1) begin
      fail("no result word held before the clamp");
    end
    act_release = pending;
    power_down();
    wait_clamp();
    $display("clamped at beat %0d of case pass %0d: act_valid %b, res_ready %b, %0d words checked so far",
             act_beat, case_pass, act_valid, res_ready, words_checked);
    if (pending && clamp_act_valid !== 1'b1) begin
      fail("no beat pending at the clamp");
    end
    finish_power_down(3'b001);
  endtask

  // Results back up with res_ready low until a word waits in every merge
  // stage and at the east edge, with the stream stopped and nothing pending.
  task automatic held_results();
    int cycles;
    run_pass(2, 136);
    wait_beat(128, 600);
    res_ready = 1'b0;
    wait_beat(136, 600);
    cycles = 0;
    while (probe_merge_valid !== 4'b1111 && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (8) @(posedge clk_core);
    #(CORE_DRIVE);
    power_down();
    wait_clamp();
    $display("clamped at beat %0d of case pass 2: merge stages holding %b, res_valid %b, %0d words checked so far",
             act_beat, clamp_merge_valid, clamp_res_valid, words_checked);
    if (clamp_merge_valid !== 4'b1111 || clamp_res_valid !== 1'b1) begin
      fail($sformatf("words not held at the clamp: merge stages %b, res_valid %b", clamp_merge_valid,
                     clamp_res_valid));
    end
    if (clamp_act_valid !== 1'b0) begin
      fail("an activation beat was pending at the clamp");
    end
    finish_power_down(3'b001);
    if (probe_merge_valid !== 4'b0000) begin
      fail($sformatf("merge stages hold %b with the tiles off", probe_merge_valid));
    end
  endtask

  // The stream runs at full rate when the power-down comes, so a beat is
  // offered and not taken at the clamp.
  task automatic pending_beat();
    run_pass(3, 256);
    wait_beat(150, 600);
    power_down();
    wait_clamp();
    $display("clamped at beat %0d of case pass 3: act_valid %b, %0d words checked so far", act_beat,
             clamp_act_valid, words_checked);
    if (clamp_act_valid !== 1'b1) begin
      fail("no beat pending at the clamp");
    end
    finish_power_down(3'b001);
  endtask

  // STATUS[3:0] in the order of a power-down: on, tiles_on and
  // in_transition seen a read apart, CLAMP to RESET, DROP, rail_good low
  // seen before off, off.
  function automatic int status_step(input logic [3:0] status);
    case (status)
      4'hD: return 0;
      4'hC, 4'hF: return 1;
      4'hE: return 2;
      4'hA: return 3;
      4'h2: return 4;
      4'h0: return 5;
      default: return -1;
    endcase
  endfunction

  // Power-down written over the register port, followed at once by a
  // power-on that must be refused while the first command is pending.
  // STATUS is read back to back through the whole sequence.
  task automatic register_command();
    logic [31:0] data;
    logic resp;
    int step;
    int last_step;
    bit drop_seen;
    string trail;
    run_pass(4, 120);
    wait_beat(120, 600);
    repeat (20) @(posedge clk_core);
    wait_register(CTRL, 32'h8000_0000, 32'h0, "CTRL.pending low");
    power_on_asked = 1'b0;
    reg_write(CTRL, 32'h0);
    ahb_transfer(1'b1, CTRL, 32'h1, data, resp);
    if (resp !== 1'b1) begin
      fail("power-on written while the power-down was pending was not answered with ERROR");
    end

    last_step = 0;
    drop_seen = 1'b0;
    trail = "";
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(STATUS, data);
      step = status_step(data[3:0]);
      if (trail.len() == 0 || step != last_step) begin
        trail = {trail, $sformatf(" 0x%02h", data[5:0])};
      end
      if (step < last_step) begin
        fail($sformatf("STATUS reads 0x%02h out of the power-down order", data[5:0]));
      end
      last_step = step < 0 ? last_step : step;
      drop_seen |= step == 3;
      if (data[5:0] == 6'h0) begin
        break;
      end
    end
    $display("STATUS during the power-down:%s; clamped at beat %0d of case pass 4, core cycle %0d", trail, act_beat,
             clamp_cycle);
    if (data[5:0] !== 6'h0) begin
      stop_case($sformatf("tiles not off after the power-down command: STATUS 0x%02h", data[5:0]));
    end
    if (!drop_seen) begin
      fail("STATUS never showed rail_req low with rail_good still high");
    end
    finish_power_down(3'b001);

    // the refused power-on must not act
    repeat (200) @(posedge clk_core);
    expect_register(CTRL, 32'h1, 32'h0, "CTRL.power_on after the refused write");
  endtask

  // rail_good falls while the tiles are on and the stream is running. The
  // sequencer must clamp at the third or fourth core edge, power down and
  // stay off until it is told to power up.
  task automatic rail_fault();
    int edges;
    run_pass(6, 256);
    wait_beat(170, 600);
    @(posedge clk_core);
    #(0.4);
    power_on_asked = 1'b0;
    rail_good = 1'b0;
    edges = 0;
    while (!clamped && edges < 10) begin
      @(posedge clk_core);
      edges++;
      #(CORE_PERIOD / 4.0);
    end
    $display("rail fault at beat %0d of case pass 6: clamped at core edge %0d after rail_good fell, %0d words checked",
             act_beat, edges, words_checked);
    if (edges < 3 || edges > 4) begin
      fail($sformatf("clamp at core edge %0d after the rail fault, expected the third or fourth", edges));
    end
    for (int cycle = 0; rail_req !== 1'b0; cycle++) begin
      if (cycle == 200) begin
        stop_case("rail_req still high after the rail fault");
      end
      @(posedge clk_core);
    end
    repeat (300) @(posedge clk_core);
    finish_power_down(3'b011);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    logic [31:0] data;
    load_beats = 0;
    $readmemh("tests/cases/weights_a.hex", load_mem);
    while (load_beats < MAX_BEATS && load_mem[load_beats][143] === 1'b0) begin
      load_beats++;
    end
    $readmemh("tests/cases/workload_act.hex", act_mem);
    $readmemh("tests/cases/workload_res.hex", res_mem);
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL power cycle: no +case given");
      $finish;
    end
    if (load_beats == 0 || load_beats == MAX_BEATS || $isunknown(act_mem[0])
        || $isunknown(act_mem[8 * CASE_PASSES - 1]) || $isunknown(res_mem[0])
        || $isunknown(res_mem[128 * CASE_PASSES - 1])) begin
      $display("FAIL power cycle %s: case files not read", case_name);
      $finish;
    end

    repeat (10) @(posedge clk_fab);
    #(FAB_DRIVE);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (10) @(posedge clk_fab);
    watching = 1'b1;
    power_up();
    $display("tiles on at core cycle %0d", core_cycle);
    load_weights_directly();
    enable_run();

    // The first three cases clamp at beat phases 4, 5 and 2 of a segment,
    // after the first words of the pass have been checked.
    if (case_name == "phase4_stream_reload") begin
      clamp_in_pass(0, 100, 1'b1, 1'b1);
      restore(1'b1);
    end else if (case_name == "phase5_idle") begin
      clamp_in_pass(3, 61, 1'b0, 1'b0);
      restore(1'b0);
    end else if (case_name == "phase2_held") begin
      clamp_in_pass(5, 202, 1'b0, 1'b1);
      restore(1'b0);
    end else if (case_name == "held_results") begin
      held_results();
      restore(1'b0);
    end else if (case_name == "pending_beat") begin
      pending_beat();
      restore(1'b0);
    end else if (case_name == "register_command") begin
      register_command();
      restore(1'b0);
    end else if (case_name == "rail_fault") begin
      rail_fault();
      restore(1'b0);
    end else begin
      $display("FAIL power cycle %s: unknown case", case_name);
      $finish;
    end

    // a whole pass after the power-up
    run_pass(1, 256);
    wait_results();
    repeat (10) @(posedge clk_fab);
    expect_register(STATUS, 32'h3F, 32'(STATUS_ON), "STATUS after the last pass");
    expect_register(EVENTS, 32'h7, 32'h0, "EVENTS after the last pass");
    expect_register(DISCARDS, 32'hFFFF, 32'(expected_discards), "DISCARDS after the last pass");

    $display("%0d result words checked, %0d activation beats sent", words_checked, act_transfers);
    if (errors == 0) begin
      $display("PASS power cycle %s: no unknown past a clamp, ports and registers as specified, results after power-up match the model",
               case_name);
    end else begin
      $display("FAIL power cycle %s: %0d errors", case_name, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(40us);
    $display("FAIL power cycle %s: watchdog", case_name);
    $finish;
  end

endmodule
