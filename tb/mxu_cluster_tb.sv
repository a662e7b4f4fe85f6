// Self-checking top-level testbench of mxu_cluster
module mxu_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVENTS = 8'h08;
  localparam logic [7:0] DISCARDS = 8'h0C;
  localparam logic [7:0] ID = 8'h10;
  localparam logic [31:0] ID_VALUE = mxu_pkg::P == 16 ? 32'h4D58_0010 : 32'h4D58_0020;

  localparam int PENDING = 31;

  localparam int MAX_PASSES = 16;
  localparam int MAX_BEATS = 16384;
  // pass, beat and strip at the lanes' rate, and the tail from a pass's last
  // beat to its last result word at that rate
  localparam int PASS_CYCLES = mxu_pkg::P == 16 ? 1024 : 512;
  localparam int BEAT_CYCLES = PASS_CYCLES / 256;
  localparam int STRIP_CYCLES = 2 * BEAT_CYCLES;
  localparam int TAIL_CYCLES = mxu_pkg::P == 16 ? 42 : 38;
  localparam int PRODUCTS_PER_CYCLE = mxu_pkg::P == 16 ? 128 : 256;

  // clocks and resets
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  // activation stream
  logic act_valid;
  logic act_ready;
  logic [127:0] act_data;
  logic [7:0] act_scale;
  logic act_pass;
  logic act_first;

  // weight-load stream
  logic wgt_valid;
  logic wgt_ready;
  logic [127:0] wgt_data;
  logic [2:0] wgt_tile;
  logic [9:0] wgt_addr;
  logic wgt_scale;

  // result stream
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic [2:0] res_tile;
  logic [3:0] res_index;
  logic res_pass;

  // register port
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // rail handshake and test
  logic rail_req;
  logic rail_good;
  logic test_mode;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  mxu_cluster dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .act_scale     (act_scale),
    .act_pass      (act_pass),
    .act_first     (act_first),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .wgt_tile      (wgt_tile),
    .wgt_addr      (wgt_addr),
    .wgt_scale     (wgt_scale),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_tile      (res_tile),
    .res_index     (res_index),
    .res_pass      (res_pass),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .rail_req      (rail_req),
    .rail_good     (rail_good),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  realtime core_period;
  realtime core_high;
  realtime core_drive;
  realtime fab_period;
  realtime fab_drive;
  int errors;
  bit checks_on;
  int unsigned random_state;

  // case data
  logic [143:0] load_mem [0:MAX_BEATS-1];
  logic [139:0] act_mem [0:8*MAX_PASSES-1];
  logic [255:0] res_mem [0:128*MAX_PASSES-1];

  // ------------------------------------------------------------------
  // Reporting

  longint core_cycle;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps, core cycle %0d: %s", $time, core_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s, stopped", errors, test_name);
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk_core = 1'b0;
    clk_fab = 1'b0;
    core_period = 1.111;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("clk_core period %0.3f ns", core_period);
    end
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    core_drive = core_period / 4.0;
    fab_period = 2.5;
    fab_drive = 0.6;
    fork
      forever begin
        #(core_period - core_high) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        // the fabric clock starts out of phase with the core clock
        #(0.37);
        forever begin
          #(fab_period / 2.0) clk_fab = 1'b1;
          #(fab_period / 2.0) clk_fab = 1'b0;
        end
      end
    join
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic fab_edges(input int count);
    repeat (count) @(posedge clk_fab);
    #(fab_drive);
  endtask

  // ------------------------------------------------------------------
  // Regulator: rail_good follows rail_req after 1.0 to 1.4 us, or after
  // rail_delay_ns and up to 40% more where a run sets it. With rail_held
  // the rail stays up after rail_good returns low, as when other clusters
  // hold it. rail_override hands rail_good to the test.

  int rail_delay_ns = 1000;
  bit rail_held;
  bit rail_override;
  bit rail_waiting;
  realtime rail_due;
  longint good_cycles;
  longint bad_cycles;

  initial begin
    rail_good = 1'b0;
    rail_held = 1'b0;
    rail_override = 1'b0;
    rail_waiting = 1'b0;
    rail_due = 0.0;
    forever begin
      @(posedge clk_core);
      #(core_drive);
      if (rail_override || rail_req === rail_good) begin
        rail_waiting = 1'b0;
      end else if (!rail_waiting) begin
        rail_waiting = 1'b1;
        rail_due = $realtime + real'(rail_delay_ns) + real'(random_range(0, rail_delay_ns * 2 / 5));
      end else if ($realtime >= rail_due) begin
        rail_waiting = 1'b0;
        if (rail_req === 1'b1) begin
          mxu_sim_rail_pkg::vdd_tile_on = 1'b1;
          rail_good = 1'b1;
        end else begin
          if (!rail_held) begin
            mxu_sim_rail_pkg::vdd_tile_on = 1'b0;
          end
          rail_good = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Weight-load stream driver

  logic [143:0] wgt_queue [$];
  int wgt_gap_mode;
  int wgt_gap;
  bit wgt_fire;
  longint wgt_transfers;
  longint wgt_last_edge;

  initial begin
    wgt_valid = 1'b0;
    wgt_data = '0;
    wgt_tile = '0;
    wgt_addr = '0;
    wgt_scale = 1'b0;
    wgt_gap_mode = 0;
    wgt_gap = 0;
    forever begin
      @(posedge clk_core);
      #(core_drive);
      if (wgt_fire) begin
        wgt_valid = 1'b0;
        if (wgt_gap_mode == 1 && random_range(0, 19) == 0) begin
          wgt_gap = random_range(1, 3);
        end
      end
      if (!wgt_valid) begin
        if (wgt_gap > 0) begin
          wgt_gap--;
        end else if (wgt_queue.size() > 0) begin
          logic [143:0] beat;
          beat = wgt_queue.pop_front();
          wgt_data = beat[127:0];
          wgt_addr = beat[137:128];
          wgt_tile = beat[140:138];
          wgt_scale = beat[141];
          wgt_valid = 1'b1;
        end
      end
    end
  end

  function automatic bit weights_idle();
    return wgt_queue.size() == 0 && !wgt_valid;
  endfunction

  // queue a case file of weight beats, up to its end mark
  task automatic queue_weights(input string name, input int skip_last);
    int count;
    for (int n = 0; n < MAX_BEATS; n++) begin
      load_mem[n] = '0;
    end
    $readmemh({"tests/cases/", name}, load_mem);
    count = 0;
    while (count < MAX_BEATS && !load_mem[count][143]) begin
      count++;
    end
    if (count == 0 || count == MAX_BEATS) begin
      fail($sformatf("no end mark in tests/cases/%s", name));
    end
    for (int n = 0; n < count - skip_last; n++) begin
      wgt_queue.push_back(load_mem[n]);
    end
  endtask

  task automatic wait_weights_idle();
    while (!weights_idle()) begin
      core_edges(1);
    end
  endtask

  // ------------------------------------------------------------------
  // Activation stream driver. Each item sends beats first..last-1 of one
  // pass of the case file, with the gap pattern and framing faults given.

  typedef struct {
    int case_pass;
    int first;
    int last;
    int gap_mode;
    int extra_first;
    bit missing_first;
    bit garble;
    bit wait_weights;
  } pass_item_t;

  pass_item_t act_plan [$];
  pass_item_t act_item;
  bit act_busy;
  int act_beat;
  int act_gap;
  bit act_fire;
  int extra_gap_cycles [0:MAX_PASSES-1];

  function automatic pass_item_t pass_item(input int case_pass);
    pass_item_t item;
    item.case_pass = case_pass;
    item.first = 0;
    item.last = 256;
    item.gap_mode = 0;
    item.extra_first = -1;
    item.missing_first = 1'b0;
    item.garble = 1'b0;
    item.wait_weights = 1'b0;
    return item;
  endfunction

  function automatic int act_gap_before(input int gap_mode);
    case (gap_mode)
      // the lanes' own rate, one beat every two cycles at P = 32, with extra gaps
      1: return BEAT_CYCLES - 1 + ((random_range(0, 5) == 0) ? random_range(1, 3) : 0);
      // short random gaps
      2: return (random_range(0, 3) == 0) ? random_range(0, 3) : 0;
      // full rate with an occasional long gap that drains the queues
      3: return (random_range(0, 63) == 0) ? random_range(8 * BEAT_CYCLES, 20 * BEAT_CYCLES) : 0;
      // exactly the lanes' rate
      4: return BEAT_CYCLES - 1;
      // the lanes' rate with rare extra gaps, counted by the caller
      5: return BEAT_CYCLES - 1 + ((random_range(0, 15) == 0) ? random_range(1, 3) : 0);
      // The lanes' rate with 0 to STRIP_CYCLES - 1 extra cycles in turn
      // before the last segment but one of every word. Each shifts the strips
      // that follow against the result push of the word before, so the
      // stalls that the pushes bring land on each strip phase in turn.
      6: return BEAT_CYCLES - 1 + ((act_beat % 16 == 13) ? (act_beat / 16) % STRIP_CYCLES : 0);
      default: return 0;
    endcase
  endfunction

  task automatic present_act_beat();
    logic [139:0] beat;
    beat = act_mem[8 * act_item.case_pass + act_beat % 8];
    act_data = beat[127:0];
    act_scale = beat[135:128];
    act_pass = beat[136];
    act_first = (act_beat == 0);
    if (act_beat == act_item.extra_first) begin
      act_first = 1'b1;
    end
    if (act_beat == 0 && act_item.missing_first) begin
      act_first = 1'b0;
    end
    // fields that the cluster ignores on this beat
    if (act_item.garble) begin
      if (act_beat != 0) begin
        act_pass = random_next() % 2 == 1;
      end
      if (act_beat % 2 == 1) begin
        act_scale = 8'(random_next());
      end
    end
    act_valid = 1'b1;
  endtask

  initial begin
    act_valid = 1'b0;
    act_data = '0;
    act_scale = '0;
    act_pass = 1'b0;
    act_first = 1'b0;
    act_busy = 1'b0;
    act_beat = 0;
    act_gap = 0;
    act_item = pass_item(0);
    for (int pass = 0; pass < MAX_PASSES; pass++) begin
      extra_gap_cycles[pass] = 0;
    end
    forever begin
      @(posedge clk_core);
      #(core_drive);
      if (act_fire) begin
        act_valid = 1'b0;
        act_beat++;
        if (act_beat == act_item.last) begin
          act_busy = 1'b0;
        end else begin
          act_gap = act_gap_before(act_item.gap_mode);
          if (act_item.gap_mode == 5) begin
            extra_gap_cycles[act_item.case_pass] += act_gap - (BEAT_CYCLES - 1);
          end
        end
      end
      if (!act_busy && act_plan.size() > 0) begin
        if (!act_plan[0].wait_weights || weights_idle()) begin
          // a pass at the lanes' rate keeps its pace into the next pass
          act_gap = (act_item.gap_mode >= 4 || act_plan[0].gap_mode >= 4) ? BEAT_CYCLES - 1 : 0;
          act_item = act_plan.pop_front();
          act_beat = act_item.first;
          act_busy = 1'b1;
        end
      end
      if (act_busy && !act_valid) begin
        if (act_gap > 0) begin
          act_gap--;
        end else begin
          present_act_beat();
        end
      end
    end
  end

  function automatic bit act_idle();
    return act_plan.size() == 0 && !act_busy;
  endfunction

  // ------------------------------------------------------------------
  // Result stream: res_ready patterns

  int res_mode;
  int res_hold;

  initial begin
    res_ready = 1'b1;
    res_mode = 0;
    res_hold = 0;
    forever begin
      @(posedge clk_core);
      #(core_drive);
      if (res_mode == 0) begin
        res_ready = 1'b1;
      end else if (res_mode == 2) begin
        res_ready = 1'b0;
      end else if (res_mode == 3) begin
        // ready for 16 cycles in every 16 result words' time
        res_ready = core_cycle % (32 * BEAT_CYCLES) >= 32 * BEAT_CYCLES - 16;
      end else if (res_hold > 0) begin
        res_hold--;
        res_ready = res_hold == 0;
      end else if (random_range(0, 29) == 0) begin
        res_hold = random_range(1, 40);
        res_ready = 1'b0;
      end else begin
        res_ready = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Core-domain monitor and scoreboard. Signals are sampled at the
  // falling edge, where inputs and outputs are both settled; a transfer
  // seen there happens at the next rising edge.

  int started_case [0:63];
  longint started_edge [0:63];
  realtime started_time [0:63];
  longint completed_edge [0:63];
  int pass_words [0:63];
  int num_started;
  int num_completed;
  int tile_pass [0:7];
  int tile_word [0:7];
  bit discarding;
  int discard_count;
  longint last_act_edge [0:63];
  bit tiles_off_known;
  bit rail_req_seen;
  bit rst_core_seen;
  longint test_mode_cycles;
  longint words_checked;
  bit stream_stopped;
  longint last_fire_edge;
  int clamp_beats;
  bit clamp_offered;
  bit clamp_inside;

  function automatic bit case_checked(input int case_pass);
    return !act_mem[8 * case_pass][138];
  endfunction

  function automatic bit case_transposed(input int case_pass);
    return act_mem[8 * case_pass][136];
  endfunction

  // the passes in flight end without results when the tiles power down
  function automatic void abandon_passes();
    num_completed = num_started;
    for (int tile = 0; tile < 8; tile++) begin
      tile_pass[tile] = num_started;
      tile_word[tile] = 0;
    end
  endfunction

  task automatic check_result();
    int tile;
    int case_pass;
    logic [255:0] expected;
    tile = int'(res_tile);
    if (tile_pass[tile] >= num_started) begin
      fail($sformatf("result word from tile %0d index %0d with no pass in flight", tile, res_index));
      return;
    end
    case_pass = started_case[tile_pass[tile]];
    if (int'(res_index) != tile_word[tile]) begin
      fail($sformatf("tile %0d pass %0d: res_index %0d, expected %0d", tile, tile_pass[tile], res_index,
                     tile_word[tile]));
    end
    if (res_pass !== case_transposed(case_pass)) begin
      fail($sformatf("tile %0d pass %0d word %0d: res_pass %0d, expected %0d", tile, tile_pass[tile],
                     tile_word[tile], res_pass, case_transposed(case_pass)));
    end
    if (case_checked(case_pass)) begin
      expected = res_mem[128 * case_pass + 16 * tile + tile_word[tile]];
      words_checked++;
      if (res_data !== expected) begin
        for (int k = 0; k < 8; k++) begin
          if (res_data[32*k +: 32] !== expected[32*k +: 32]) begin
            fail($sformatf("tile %0d pass %0d word %0d: y[%0d] = %h, expected %h", tile, tile_pass[tile],
                           tile_word[tile], 8 * tile_word[tile] + k, res_data[32*k +: 32],
                           expected[32*k +: 32]));
          end
        end
      end
    end
    pass_words[tile_pass[tile]]++;
    tile_word[tile]++;
    if (tile_word[tile] == 16) begin
      tile_word[tile] = 0;
      tile_pass[tile]++;
    end
    while (num_completed < num_started && pass_words[num_completed] == 128) begin
      completed_edge[num_completed] = core_cycle + 1;
      num_completed++;
    end
  endtask

  task automatic start_pass();
    if (num_started == 64) begin
      fail("too many passes");
      return;
    end
    started_case[num_started] = act_item.case_pass;
    started_edge[num_started] = core_cycle + 1;
    started_time[num_started] = $realtime + core_period - core_high;
    pass_words[num_started] = 0;
    num_started++;
  endtask

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge clk_core);
      core_cycle++;
      if (rail_good === 1'b1) begin
        good_cycles++;
        bad_cycles = 0;
      end else begin
        bad_cycles++;
        good_cycles = 0;
      end
      if (test_mode === 1'b1) begin
        test_mode_cycles++;
      end else begin
        test_mode_cycles = 0;
      end
    end
  end

  initial begin
    bit must_idle;
    act_fire = 1'b0;
    wgt_fire = 1'b0;
    num_started = 0;
    num_completed = 0;
    discarding = 1'b0;
    discard_count = 0;
    wgt_transfers = 0;
    wgt_last_edge = 0;
    tiles_off_known = 1'b1;
    rail_req_seen = 1'b0;
    rst_core_seen = 1'b0;
    words_checked = 0;
    stream_stopped = 1'b0;
    good_cycles = 0;
    bad_cycles = 0;
    test_mode_cycles = 0;
    for (int tile = 0; tile < 8; tile++) begin
      tile_pass[tile] = 0;
      tile_word[tile] = 0;
    end
    forever begin
      @(negedge clk_core);
      act_fire = act_valid === 1'b1 && act_ready === 1'b1;
      wgt_fire = wgt_valid === 1'b1 && wgt_ready === 1'b1;
      if (!checks_on) begin
        continue;
      end

      // unknown outputs
      if ($isunknown({act_ready, wgt_ready, res_valid, rail_req})) begin
        fail($sformatf("unknown control output: act_ready %b wgt_ready %b res_valid %b rail_req %b", act_ready,
                       wgt_ready, res_valid, rail_req));
      end

      // Rail handshake. test_mode forces rail_req high, and entering it from
      // the on state with the core reset asserted first drops rail_req for
      // the cycle between the two, so only the sequencer's rise is checked.
      if (rail_req === 1'b1 && !rail_req_seen && rail_good === 1'b1 && test_mode !== 1'b1) begin
        fail("rail_req rose while rail_good was still high");
      end
      // rail_req falls three cycles after the clamp (CLAMP, STOP, RESET,
      // DROP), and no beat is taken after the clamp
      if (rail_req !== 1'b1 && rail_req_seen) begin
        abandon_passes();
        clamp_beats = act_beat - act_item.first;
        clamp_offered = act_busy && act_valid === 1'b1;
        clamp_inside = last_fire_edge >= core_cycle - 5;
      end
      if (test_mode === 1'b1 && test_mode_cycles > 3 && rail_req !== 1'b1) begin
        fail("rail_req fell in test mode");
      end
      rail_req_seen = rail_req === 1'b1;

      // ports are quiet while the tiles are off, powering up or in reset
      must_idle = rail_req !== 1'b1 || tiles_off_known || rst_core_seen;
      if (rail_good === 1'b1 ? good_cycles < 16 : bad_cycles > 4) begin
        must_idle = 1'b1;
      end
      if (must_idle && (act_ready === 1'b1 || wgt_ready === 1'b1 || res_valid === 1'b1)) begin
        fail($sformatf("port active while the tiles are off: act_ready %b wgt_ready %b res_valid %b", act_ready,
                       wgt_ready, res_valid));
      end
      rst_core_seen = rst_core_n !== 1'b1;

      // weights never change under a pass in flight
      if (wgt_ready === 1'b1 && num_started > num_completed) begin
        fail($sformatf("wgt_ready high while pass %0d is in flight", num_completed));
      end
      if (wgt_fire) begin
        wgt_transfers++;
        wgt_last_edge = core_cycle + 1;
      end

      // activation beats
      if (act_fire && stream_stopped) begin
        fail("activation beat accepted with run cleared");
      end
      if (act_fire) begin
        last_fire_edge = core_cycle + 1;
        if (discarding && !act_first) begin
          discard_count++;
        end else begin
          if (discarding || act_beat == 0) begin
            discarding = 1'b0;
            start_pass();
          end
          if (act_beat == 255) begin
            last_act_edge[num_started - 1] = core_cycle + 1;
          end
        end
      end

      // results
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        check_result();
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master. The bus's ahb_hready is this slave's ahb_hreadyout
  // only while the data phase on the bus is this slave's; otherwise a
  // default slave answers at once, as on a bus with other slaves.

  typedef struct packed {
    logic [1:0] trans;
    logic write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [9:0] tag;
  } ahb_op_t;

  ahb_op_t ahb_queue [$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  bit address_valid;
  bit data_valid;
  bit bus_data_ours;
  logic [9:0] ahb_next_tag;
  bit ahb_done [0:1023];
  logic [31:0] ahb_rdata [0:1023];
  logic ahb_resp [0:1023];
  bit ahb_taken_in_reset [0:1023];
  bit error_first_seen;
  longint fab_reset_cycles;

  assign ahb_hready = bus_data_ours ? ahb_hreadyout : 1'b1;

  initial begin
    logic sampled_ready;
    logic sampled_readyout;
    logic sampled_resp;
    logic [31:0] sampled_rdata;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    bus_data_ours = 1'b0;
    ahb_next_tag = '0;
    error_first_seen = 1'b0;
    fab_reset_cycles = 0;
    forever begin
      @(negedge clk_fab);
      sampled_ready = ahb_hready;
      sampled_readyout = ahb_hreadyout;
      sampled_resp = ahb_hresp;
      sampled_rdata = ahb_hrdata;

      // response rules for this slave's own data phases
      if (!sampled_readyout && !sampled_resp) begin
        error_first_seen = 1'b0;
      end
      if (rst_fab_n !== 1'b1) begin
        fab_reset_cycles = 0;
      end
      if (checks_on && data_valid) begin
        if ($isunknown({sampled_readyout, sampled_resp})) begin
          fail("unknown ahb_hreadyout or ahb_hresp in a data phase");
        end else if (sampled_resp && !sampled_readyout) begin
          if (error_first_seen) begin
            fail("ERROR response longer than two cycles");
          end
          error_first_seen = 1'b1;
        end else if (sampled_resp && sampled_readyout) begin
          if (!error_first_seen) begin
            fail("ERROR response without its first cycle");
          end
          error_first_seen = 1'b0;
        end else if (sampled_readyout) begin
          if (error_first_seen) begin
            fail("first ERROR cycle ended with OKAY");
          end
          error_first_seen = 1'b0;
        end else if (fab_reset_cycles > 3) begin
          fail("wait state outside the fabric reset");
        end
      end else begin
        error_first_seen = 1'b0;
      end

      @(posedge clk_fab);
      if (rst_fab_n === 1'b1) begin
        fab_reset_cycles++;
      end else begin
        fab_reset_cycles = 0;
      end
      #(fab_drive);
      if (sampled_ready === 1'b1) begin
        if (data_valid) begin
          ahb_rdata[data_op.tag] = sampled_rdata;
          ahb_resp[data_op.tag] = sampled_resp;
          ahb_done[data_op.tag] = 1'b1;
        end
        data_valid = address_valid;
        data_op = address_op;
        if (address_valid) begin
          ahb_taken_in_reset[address_op.tag] = !sampled_readyout && !sampled_resp;
        end
        address_valid = 1'b0;
        if (ahb_queue.size() > 0) begin
          address_op = ahb_queue.pop_front();
          address_valid = 1'b1;
        end
      end
      ahb_hsel = address_valid;
      ahb_htrans = address_valid ? address_op.trans : 2'd0;
      ahb_haddr = address_valid ? address_op.addr : 8'h00;
      ahb_hwrite = address_valid && address_op.write;
      ahb_hsize = address_valid ? address_op.size : 3'd2;
      ahb_hwdata = (data_valid && data_op.write) ? data_op.wdata : 32'h0;
      bus_data_ours = data_valid;
    end
  end

  // BUSY and IDLE with ahb_hsel high are no transfer, but still get a data
  // phase of their own on this bench's bus, answered OKAY at once
  function automatic int ahb_start_trans(input logic [1:0] trans, input bit write, input logic [7:0] addr,
                                         input logic [31:0] wdata, input logic [2:0] size);
    ahb_op_t op;
    op.trans = trans;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.tag = ahb_next_tag;
    ahb_done[op.tag] = 1'b0;
    ahb_taken_in_reset[op.tag] = 1'b0;
    ahb_next_tag++;
    ahb_queue.push_back(op);
    return int'(op.tag);
  endfunction

  function automatic int ahb_start(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                   input logic [2:0] size);
    return ahb_start_trans(2'd2, write, addr, wdata, size);
  endfunction

  task automatic ahb_wait(input int tag, output logic [31:0] rdata, output logic resp);
    wait (ahb_done[tag]);
    rdata = ahb_rdata[tag];
    resp = ahb_resp[tag];
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic resp;
    ahb_wait(ahb_start(1'b0, addr, 32'h0, 3'd2), data, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("read of 0x%02h answered with ERROR", addr));
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic resp;
    ahb_wait(ahb_start(1'b1, addr, data, 3'd2), unused, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered with ERROR", data, addr));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     value, mask));
    end
  endtask

  task automatic wait_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                               input int polls, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(addr, data);
      if ((data & mask) === (value & mask)) begin
        return;
      end
      fab_edges(6);
    end
    fail($sformatf("timed out waiting for %s: register 0x%02h reads 0x%08h", what, addr, data));
  endtask

  // A command waits until the previous one has been taken, and returns
  // once its effect can be read back through the synchronizers.
  task automatic command(input logic [7:0] addr, input logic [31:0] data);
    wait_register(CTRL, 32'h8000_0000, 32'h0, 50, "CTRL.pending low");
    reg_write(addr, data);
    wait_register(CTRL, 32'h8000_0000, 32'h0, 50, "command taken");
    fab_edges(4);
  endtask

  task automatic power_up();
    tiles_off_known = 1'b0;
    command(CTRL, 32'h1);
    wait_register(STATUS, 32'h1, 32'h1, 1000, "tiles on");
    expect_read(CTRL, 32'h8000_0003, 32'h1, "after power-up");
  endtask

  task automatic power_down();
    command(CTRL, 32'h0);
    wait_register(STATUS, 32'h3, 32'h0, 1000, "tiles off");
    tiles_off_known = 1'b1;
    expect_read(CTRL, 32'h3, 32'h0, "after power-down");
  endtask

  task automatic run_enable();
    discarding = 1'b1;
    discard_count = 0;
    command(CTRL, 32'h3);
    wait_register(CTRL, 32'h8000_0003, 32'h3, 50, "run enabled");
  endtask

  // ------------------------------------------------------------------
  // Common steps

  // All ones is neither a case line nor a result word, so it shows a file
  // that could not be read.
  task automatic read_cases(input string name);
    for (int n = 0; n < 8 * MAX_PASSES; n++) begin
      act_mem[n] = '1;
    end
    for (int n = 0; n < 128 * MAX_PASSES; n++) begin
      res_mem[n] = '1;
    end
    $readmemh({"tests/cases/", name, "_act.hex"}, act_mem);
    $readmemh({"tests/cases/", name, "_res.hex"}, res_mem);
    if (act_mem[0][139] !== 1'b0 || res_mem[0] === '1) begin
      fail($sformatf("case files of run %s not read", name));
    end
  endtask

  task automatic send_pass(input int case_pass, input int gap_mode);
    pass_item_t item;
    item = pass_item(case_pass);
    item.gap_mode = gap_mode;
    act_plan.push_back(item);
  endtask

  task automatic wait_act_started(input int pass, input int beat);
    while (num_started <= pass || (num_started == pass + 1 && act_busy && act_beat < beat)) begin
      core_edges(1);
    end
  endtask

  // count includes passes abandoned at a power-down
  task automatic wait_passes_done(input int count);
    while (num_started < count || num_completed < num_started || !act_idle()) begin
      core_edges(1);
    end
  endtask

  task automatic load_weights(input string name);
    queue_weights(name, 0);
    wait_weights_idle();
  endtask

  task automatic check_discards();
    logic [31:0] data;
    fab_edges(4);
    reg_read(DISCARDS, data);
    if (data !== 32'(discard_count)) begin
      fail($sformatf("DISCARDS reads %0d, %0d beats were discarded", data, discard_count));
    end
  endtask

  task automatic check_pass_spacing(input int first, input int last);
    for (int pass = first; pass < last; pass++) begin
      if (started_edge[pass + 1] - started_edge[pass] != longint'(PASS_CYCLES)) begin
        fail($sformatf("pass %0d took %0d cycles, expected %0d", pass, started_edge[pass + 1] - started_edge[pass],
                       PASS_CYCLES));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    pass_item_t item;
    longint cycles;
    longint products;
    read_cases("workload");
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    for (int pass = 0; pass < 6; pass++) begin
      send_pass(pass, 0);
    end
    wait_passes_done(6);
    check_discards();

    // passes 1 to 4; the first fills the queues and is left out
    cycles = started_edge[5] - started_edge[1];
    products = 4 * 8 * 16384;
    $display("passes started at cycles %0d %0d %0d %0d %0d %0d", started_edge[0], started_edge[1], started_edge[2],
             started_edge[3], started_edge[4], started_edge[5]);
    $display("FIGURE products_per_cycle %0d", products / cycles);
    $display("FIGURE peak_from_ns %0d", longint'(started_time[1]));
    $display("FIGURE peak_to_ns %0d", longint'(started_time[5]));
    check_pass_spacing(1, 4);
    if (products != longint'(PRODUCTS_PER_CYCLE) * cycles) begin
      fail($sformatf("%0d products in %0d cycles, expected %0d a cycle", products, cycles, PRODUCTS_PER_CYCLE));
    end
    for (int pass = 0; pass < 6; pass++) begin
      if (case_transposed(started_case[pass]) != (pass % 2 == 1)) begin
        fail("workload directions do not alternate");
      end
    end

    // Run-enable cleared in mid-pass and set again before the pass ends:
    // the pass goes on, nothing is discarded and the count is not restarted.
    send_pass(6, 0);
    send_pass(7, 0);
    wait_act_started(6, 90);
    command(CTRL, 32'h1);
    expect_read(CTRL, 32'h8000_0003, 32'h1, "run cleared in mid-pass");
    if (num_started != 7 || act_beat > 200) begin
      fail("pass 6 ended before run could be enabled again");
    end
    command(CTRL, 32'h3);
    expect_read(CTRL, 32'h8000_0003, 32'h3, "run enabled again in mid-pass");
    if (num_started != 7) begin
      fail("run enabled again after pass 6 had ended");
    end

    // Cleared in mid-pass and left so: the pass is accepted to its end,
    // then the tail of another pass stays offered and must wait. Enabling
    // run again discards it up to the next act_first.
    item = pass_item(6);
    item.first = 250;
    act_plan.push_back(item);
    wait_act_started(7, 90);
    command(CTRL, 32'h1);
    if (num_started != 8 || !act_busy || act_item.case_pass != 7) begin
      fail("pass 7 was stopped before its end by clearing run-enable");
    end
    wait (act_fire && act_beat == 255 && act_item.case_pass == 7);
    @(posedge clk_core);
    stream_stopped = 1'b1;
    while (num_completed < 8) begin
      core_edges(1);
    end
    fab_edges(8);
    expect_read(STATUS, 32'h3F, 32'h0D, "idle with run cleared");
    expect_read(DISCARDS, 32'hFFFF, 32'h0, "DISCARDS with run cleared");
    core_edges(200);
    if (act_item.case_pass != 6 || act_beat != 250 || act_valid !== 1'b1) begin
      fail("the beat offered after run was cleared was not held");
    end
    stream_stopped = 1'b0;
    run_enable();
    send_pass(6, 0);
    wait_passes_done(9);
    check_discards();
    if (discard_count != 6) begin
      fail($sformatf("%0d beats discarded after run was enabled again, the bench offered 6", discard_count));
    end
  endtask

  task automatic run_weights();
    longint weight_edge;
    read_cases("weights");
    power_up();
    wgt_gap_mode = 1;
    queue_weights("weights_shuffled.hex", 1);
    wait_weights_idle();
    wgt_gap_mode = 0;
    run_enable();
    core_edges(8);

    // the last weight beat and the first activation beat are offered together
    @(posedge clk_core);
    for (int n = 0; n < MAX_BEATS; n++) begin
      if (load_mem[n][143]) begin
        wgt_queue.push_back(load_mem[n - 1]);
        break;
      end
    end
    send_pass(0, 0);
    wait_act_started(0, 1);
    wait_weights_idle();
    weight_edge = wgt_last_edge;
    if (weight_edge == started_edge[0]) begin
      $display("last weight beat taken with the first activation beat, cycle %0d", weight_edge);
    end else begin
      $display("last weight beat taken at cycle %0d, first activation beat at cycle %0d", weight_edge,
               started_edge[0]);
    end
    send_pass(1, 0);
    wait_passes_done(2);
  endtask

  task automatic run_stalls();
    pass_item_t item;
    longint latency [2:3];
    read_cases("stalls");
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    res_mode = 1;
    for (int pass = 0; pass < 5; pass++) begin
      item = pass_item(pass);
      item.gap_mode = pass == 0 ? 1 : pass == 1 ? 2 : pass == 2 ? 5 : pass == 3 ? 4 : 3;
      item.garble = pass != 2 && pass != 3;
      item.wait_weights = pass == 2;
      act_plan.push_back(item);
    end

    // the update is offered during passes 0 and 1 and lands before pass 2
    wait_act_started(0, 64);
    queue_weights("stalls_update.hex", 0);
    while (num_completed < 2) begin
      core_edges(1);
    end
    res_mode = 0;
    wait_passes_done(5);

    // deliberate stalls at every strip phase
    item = pass_item(5);
    item.gap_mode = 6;
    act_plan.push_back(item);
    res_mode = 3;
    wait_passes_done(6);
    res_mode = 0;
    for (int pass = 0; pass < 4; pass++) begin
      $display("pass %0d took %0d cycles", pass, started_edge[pass + 1] - started_edge[pass]);
    end

    // At the lanes' rate nothing is queued ahead, so the lanes lose exactly
    // the cycles that the stream falls behind.
    if (started_edge[3] - started_edge[2] != PASS_CYCLES + extra_gap_cycles[2]) begin
      fail($sformatf("pass 2 at the lanes' rate with %0d gap cycles took %0d cycles", extra_gap_cycles[2],
                     started_edge[3] - started_edge[2]));
    end
    if (started_edge[4] - started_edge[3] != PASS_CYCLES) begin
      fail($sformatf("pass 3 at the lanes' rate took %0d cycles", started_edge[4] - started_edge[3]));
    end
    for (int pass = 2; pass < 4; pass++) begin
      latency[pass] = completed_edge[pass] - last_act_edge[pass];
    end
    $display("last beat to last result: %0d cycles in pass 2, %0d in pass 3", latency[2], latency[3]);
    if (latency[2] != latency[3]) begin
      fail("stream gaps at the lanes' rate cost more cycles than they last");
    end
    if (latency[3] != TAIL_CYCLES) begin
      fail($sformatf("last result of pass 3 %0d cycles after its last beat, expected %0d", latency[3],
                     TAIL_CYCLES));
    end
  endtask

  task automatic run_reload();
    read_cases("reload");
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    send_pass(0, 0);

    // offered in the cycle after the last activation beat of pass 0
    wait (act_fire && act_beat == 255);
    queue_weights("reload_update.hex", 0);
    wait_weights_idle();
    if (num_completed < 1) begin
      fail("weight update taken before the last result of pass 0");
    end
    $display("update taken from cycle %0d, last activation beat at cycle %0d", wgt_last_edge,
             last_act_edge[0]);
    send_pass(1, 0);
    send_pass(2, 0);
    wait_passes_done(3);
  endtask

  task automatic run_numerics();
    read_cases("numerics");
    power_up();
    load_weights("numerics_load.hex");
    run_enable();
    for (int pass = 0; pass < 7; pass++) begin
      send_pass(pass, 0);
    end
    wait_passes_done(7);

    // The same passes with res_ready throttled, so that full result buffers
    // stop the tiles between the two adds of a strip. Overflow and subnormal
    // edges then depend on each add's own flags.
    res_mode = 3;
    for (int pass = 0; pass < 7; pass++) begin
      send_pass(pass, 0);
    end
    wait_passes_done(14);
    res_mode = 0;
  endtask

  task automatic check_reads_cleared();
    int tags [0:4];
    logic [31:0] data;
    logic resp;
    tags[0] = ahb_start(1'b0, CTRL, 32'h0, 3'd2);
    tags[1] = ahb_start(1'b0, STATUS, 32'h0, 3'd2);
    tags[2] = ahb_start(1'b0, CTRL, 32'h0, 3'd2);
    tags[3] = ahb_start(1'b0, EVENTS, 32'h0, 3'd2);
    tags[4] = ahb_start(1'b0, DISCARDS, 32'h0, 3'd2);
    for (int n = 0; n < 5; n++) begin
      ahb_wait(tags[n], data, resp);
      if (resp !== 1'b0 || (data & (n < 3 ? 32'h3 : 32'hFFFF_FFFF)) !== 32'h0) begin
        fail($sformatf("read %0d after the core reset: 0x%08h resp %b, expected state 0 with OKAY", n, data,
                       resp));
      end
    end
  endtask

  task automatic run_core_reset();
    read_cases("core_reset");
    power_up();
    run_enable();
    send_pass(0, 0);
    send_pass(1, 0);
    send_pass(2, 0);
    wait_act_started(0, 120);
    queue_weights("weights_a.hex", 0);
    core_edges(40);

    // Reset pulse between clock edges, with every port still offered a
    // transfer and a command crossing to the core domain. The command must
    // not leave CTRL.pending stuck, which the power-up below would see.
    reg_write(EVENTS, 32'h0);
    core_edges(1);
    rst_core_n = 1'b0;
    tiles_off_known = 1'b1;
    abandon_passes();
    fab_edges(4);
    check_reads_cleared();
    core_edges(24);
    rst_core_n = 1'b1;
    @(posedge clk_fab);
    check_reads_cleared();
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS after the core reset");
    expect_read(DISCARDS, 32'hFFFF, 32'h0, "DISCARDS after the core reset");
    core_edges(4);
    if (act_fire || wgt_fire || wgt_transfers != 0) begin
      fail("beat accepted after the core reset with the tiles off");
    end

    power_up();
    wait_weights_idle();
    run_enable();
    wait_passes_done(3);
    check_discards();

    // A pulse between two clock edges, shorter than a cycle, still resets
    // the whole core domain through the synchronizer.
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 1'b0;
    tiles_off_known = 1'b1;
    #(0.2);
    rst_core_n = 1'b1;
    fab_edges(8);
    expect_read(CTRL, 32'h8000_0003, 32'h0, "CTRL after a short core reset pulse");
    expect_read(DISCARDS, 32'hFFFF, 32'h0, "DISCARDS after a short core reset pulse");
    wait_register(STATUS, 32'h3F, 32'h0, 1000, "tiles off after a short core reset pulse");
  endtask

  task automatic fab_reset_pulse(input realtime length);
    @(posedge clk_fab);
    #(1.1);
    rst_fab_n = 1'b0;
    #(length);
    rst_fab_n = 1'b1;
  endtask

  task automatic run_fab_reset();
    pass_item_t item;
    int tags [0:2];
    logic [31:0] data;
    logic resp;
    read_cases("fab_reset");
    power_up();
    load_weights("weights_a.hex");
    run_enable();

    // A write taken with the pin low, or at one of the first edges after its
    // release, must be refused while the slave still shows its reset. One
    // that took effect clears run_enable, so this comes before the traffic.
    for (int edge_after = 0; edge_after < 5; edge_after++) begin
      fork
        fab_reset_pulse(12.0);
        begin
          @(posedge clk_fab);
          #(edge_after == 0 ? 4.0 : 12.0 + 2.5 * real'(edge_after - 1));
          tags[0] = ahb_start(1'b1, CTRL, 32'h1, 3'd2);
        end
      join
      ahb_wait(tags[0], data, resp);
      $display("write at edge %0d after the fabric reset pin: %0s, resp %b", edge_after,
               ahb_taken_in_reset[tags[0]] ? "taken in reset" : "taken after reset", resp);
      fab_edges(8);
      reg_read(CTRL, data);
      if (ahb_taken_in_reset[tags[0]]) begin
        if (resp !== 1'b1) begin
          fail($sformatf("write taken in the fabric reset (edge %0d after the pin) answered OKAY", edge_after));
        end
        if (data[31] !== 1'b0 || data[1:0] !== 2'b11) begin
          fail($sformatf("write taken in the fabric reset (edge %0d after the pin) took effect: CTRL reads 0x%08h",
                         edge_after, data));
        end
      end else if (resp !== 1'b0 || data[1:0] !== 2'b01) begin
        fail($sformatf("write taken after the fabric reset (edge %0d after the pin): resp %b, CTRL reads 0x%08h",
                       edge_after, resp, data));
      end
      if (data[1:0] !== 2'b11) begin
        run_enable();
      end
    end

    // traffic with framing faults, which the command checks below clear
    for (int pass = 0; pass < 4; pass++) begin
      item = pass_item(pass);
      item.extra_first = pass == 2 ? -1 : (pass == 0 ? 60 : 130);
      item.missing_first = pass == 2;
      act_plan.push_back(item);
    end
    wait_act_started(0, 20);

    // accesses in each of the first three cycles after the reset
    for (int offset = 0; offset < 5; offset++) begin
      fab_reset_pulse(7.5);
      repeat (offset) @(posedge clk_fab);
      tags[0] = ahb_start(1'b0, ID, 32'h0, 3'd2);
      tags[1] = ahb_start(1'b0, CTRL, 32'h0, 3'd2);
      tags[2] = ahb_start(1'b0, STATUS, 32'h0, 3'd2);
      for (int n = 0; n < 3; n++) begin
        ahb_wait(tags[n], data, resp);
        if (ahb_taken_in_reset[tags[n]]) begin
          if (resp !== 1'b1) begin
            fail($sformatf("access %0d, %0d cycles after the fabric reset, taken in reset but answered OKAY",
                           n, offset));
          end
        end else if (resp !== 1'b0) begin
          fail($sformatf("access %0d, %0d cycles after the fabric reset, answered ERROR", n, offset));
        end else if ((n == 0 && data !== ID_VALUE) || (n == 1 && data[1:0] !== 2'b11) ||
                     (n == 2 && data[0] !== 1'b1)) begin
          fail($sformatf("access %0d, %0d cycles after the fabric reset, read 0x%08h", n, offset, data));
        end
      end
    end

    // a command in flight is applied whole or not at all
    for (int delay = 0; delay < 4; delay++) begin
      while (num_started <= delay || (num_started == delay + 1 && act_beat <= (delay == 2 ? 0 : 130))) begin
        core_edges(1);
      end
      wait_register(EVENTS, 32'h4, 32'h4, 50, "framing event");
      tags[0] = ahb_start(1'b1, EVENTS, 32'h4, 3'd2);
      tags[1] = ahb_start(1'b1, CTRL, 32'h3, 3'd2);

      // cut 0.1 to 1.0 ns after the edge that ends the write's data phase
      wait (data_valid && data_op.tag == 10'(tags[0]));
      @(posedge clk_fab);
      #(0.1 + 0.3 * real'(delay));
      rst_fab_n = 1'b0;
      #(5.0);
      rst_fab_n = 1'b1;
      fab_edges(6);
      expect_read(CTRL, 32'h8000_0003, 32'h3, "CTRL after a command cut by the fabric reset");
      expect_read(STATUS, 32'h1, 32'h1, "tiles on after a command cut by the fabric reset");
      reg_read(EVENTS, data);
      $display("framing event %0s by a command cut %0.1f ns after its write", data[2] ? "kept" : "cleared",
               0.1 + 0.3 * real'(delay));
      command(EVENTS, 32'h4);
      expect_read(EVENTS, 32'h4, 32'h0, "framing event cleared");
    end
    wait_passes_done(4);
    check_pass_spacing(1, 3);

    // A CTRL command that stops the stream, cut by the fabric reset in its
    // data phase (before this bench samples ahb_hready) and 0.1 to 1.9 ns
    // after it. Whole, it reads 0x1; dropped, 0x3. The next command right
    // behind the reset must still be applied.
    for (int delay = 0; delay < 5; delay++) begin
      realtime cut;
      cut = delay == 0 ? -1.5 : 0.6 * real'(delay) - 0.5;
      tags[0] = ahb_start(1'b1, CTRL, 32'h1, 3'd2);
      wait (data_valid && data_op.tag == 10'(tags[0]));
      #(fab_period - fab_drive + cut);
      rst_fab_n = 1'b0;
      #(5.0);
      rst_fab_n = 1'b1;
      ahb_wait(tags[0], data, resp);
      fab_edges(6);
      wait_register(CTRL, 32'h8000_0000, 32'h0, 50, "CTRL.pending low after the cut");
      reg_read(CTRL, data);
      $display("CTRL command cut %0.1f ns from the end of its data phase: resp %b, CTRL reads 0x%08h", cut,
               resp, data);
      if (data[1:0] !== 2'b01 && data[1:0] !== 2'b11) begin
        fail($sformatf("CTRL command cut by the fabric reset was half applied: CTRL reads 0x%08h", data));
      end
      if (resp === 1'b1 && data[1:0] !== 2'b11) begin
        fail("CTRL command answered with ERROR took effect");
      end
      expect_read(STATUS, 32'h1, 32'h1, "tiles on after a CTRL command cut by the fabric reset");
      if (data[1:0] == 2'b11) begin
        command(CTRL, 32'h1);
      end
      expect_read(CTRL, 32'h8000_0003, 32'h1, "run cleared by the command behind the cut");
      run_enable();
    end
    send_pass(3, 0);
    wait_passes_done(5);
    check_discards();
  endtask

  task automatic run_power_cycle();
    pass_item_t item;
    bit [7:0] running_phases;
    read_cases("power_cycle");

    // a rail held up by other clusters: only the handshake moves
    rail_held = 1'b1;
    mxu_sim_rail_pkg::vdd_tile_on = 1'b1;
    power_up();
    command(CTRL, 32'h0);
    wait (rail_req === 1'b0);
    wait (rail_good === 1'b0);
    wait_register(STATUS, 32'hF, 32'h0, 200, "off with the rail held up");
    tiles_off_known = 1'b1;
    if (mxu_sim_rail_pkg::vdd_tile_on !== 1'b1) begin
      fail("rail held up by other clusters turned off");
    end
    power_up();
    rail_held = 1'b0;

    // Power-down in mid-pass at every beat phase (beats of the pass taken
    // before the clamp, modulo 8), with the rail quick to answer. Trials 0
    // to 7 clamp a quiet stream with result words held in the merge stages.
    // Later trials clamp a stream running at the lanes' rate, so a beat is
    // offered and not yet taken, moving the command by one beat's cycles a
    // trial until every phase has been seen. The last holds res_ready low
    // until the stream backs up. Weights are not loaded yet.
    rail_delay_ns = 100;
    for (int phase = 0; phase < 8; phase++) begin
      running_phases[phase] = 1'b0;
    end
    for (int trial = 0; trial < 40; trial++) begin
      bit running;
      running = trial >= 8;
      if (running && trial < 39 && (&running_phases)) begin
        continue;
      end
      if (trial == 39) begin
        running = 1'b1;
        res_mode = 2;
      end
      run_enable();
      item = pass_item(0);
      if (!running) begin
        item.last = 24 + trial;
        res_mode = 2;
      end else if (trial < 39) begin
        item.gap_mode = 4;
      end
      act_plan.push_back(item);
      if (running) begin
        wait_act_started(num_started, 40);
        core_edges(trial == 39 ? 100 * BEAT_CYCLES : BEAT_CYCLES * (trial - 8));
      end else begin
        while (!act_idle()) begin
          core_edges(1);
        end
        core_edges(40 * BEAT_CYCLES);
      end
      power_down();
      res_mode = 0;
      $display("power-down trial %0d: clamp after %0d beats (phase %0d), beat offered %b, beat in the top %b", trial,
               clamp_beats, clamp_beats % 8, clamp_offered, clamp_inside);
      if (clamp_offered != running) begin
        fail($sformatf("power-down trial %0d: beat offered %b at the clamp, planned %b", trial, clamp_offered,
                       running));
      end
      if (!running && clamp_beats != 24 + trial) begin
        fail($sformatf("power-down trial %0d: %0d beats before the clamp, planned %0d", trial, clamp_beats,
                       24 + trial));
      end
      if (running) begin
        running_phases[clamp_beats % 8] = 1'b1;
      end

      // the beat still offered stays until it is taken, and is then discarded
      if (act_busy && act_beat > 0) begin
        act_item.last = act_beat + 1;
      end
      expect_read(EVENTS, 32'h7, 32'h1, "abandoned pass");
      command(EVENTS, 32'h1);
      expect_read(EVENTS, 32'h7, 32'h0, "EVENTS cleared");
      power_up();
    end
    if (!(&running_phases)) begin
      fail($sformatf("power-down with a beat offered not seen at every phase: %b", running_phases));
    end
    rail_delay_ns = 1000;

    // reload with the tail of the last pass still offered, which is discarded
    load_weights("weights_a.hex");
    run_enable();
    send_pass(1, 0);
    send_pass(2, 0);
    wait_passes_done(5);
    check_discards();
    $display("%0d beats discarded after the last power-up", discard_count);
  endtask

  task automatic run_rail_fault();
    pass_item_t item;
    read_cases("rail_fault");
    power_up();
    run_enable();
    send_pass(0, 0);
    send_pass(1, 0);
    wait_act_started(0, 100);
    core_edges(1);
    rail_override = 1'b1;
    rail_good = 1'b0;
    #(200.0);
    mxu_sim_rail_pkg::vdd_tile_on = 1'b0;
    wait_register(STATUS, 32'h3, 32'h0, 1000, "off after the rail fault");
    tiles_off_known = 1'b1;
    expect_read(EVENTS, 32'h7, 32'h3, "rail fault with a pass in flight");
    expect_read(CTRL, 32'h3, 32'h0, "CTRL after the rail fault");
    if (rail_req !== 1'b0) begin
      fail("rail_req high after the rail fault");
    end
    rail_override = 1'b0;
    command(EVENTS, 32'h3);
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS cleared");

    power_up();
    load_weights("weights_a.hex");
    run_enable();
    wait_passes_done(2);
    check_discards();

    // A rail fault a few cycles after a command still clears power-on, so
    // the sequencer does not power up again by itself. act_ready rises two
    // cycles after run-enable is applied, with a beat held at the port.
    command(CTRL, 32'h1);
    item = pass_item(1);
    item.first = 250;
    act_plan.push_back(item);
    core_edges(40);
    discarding = 1'b1;
    discard_count = 0;
    void'(ahb_start(1'b1, CTRL, 32'h3, 3'd2));
    wait (act_ready === 1'b1);
    #(core_drive);
    rail_override = 1'b1;
    rail_good = 1'b0;
    wait_register(EVENTS, 32'h2, 32'h2, 200, "rail fault behind a command");
    wait_register(STATUS, 32'h3, 32'h0, 1000, "off after the rail fault behind a command");
    tiles_off_known = 1'b1;
    expect_read(CTRL, 32'h8000_0003, 32'h0, "CTRL after the rail fault behind a command");
    for (int cycle = 0; cycle < 300; cycle++) begin
      core_edges(1);
      if (rail_req !== 1'b0) begin
        fail("the sequencer powered up again by itself after a rail fault");
        break;
      end
    end
    rail_override = 1'b0;
  endtask

  // The tiles' registers clear only on a clock edge and test_mode starts
  // their clocks, so test mode is entered with the core reset asserted and
  // the reset is held for 16 cycles with test_mode high. The caller releases it.
  task automatic enter_test_mode();
    rst_core_n = 1'b0;
    tiles_off_known = 1'b1;
    abandon_passes();
    core_edges(1);
    test_mode = 1'b1;
    core_edges(16);
  endtask

  task automatic run_test_mode();
    read_cases("test_mode");

    // test mode with the sequencer off
    enter_test_mode();
    rst_core_n = 1'b1;
    core_edges(4);
    if (rail_req !== 1'b1) begin
      fail("rail_req low in test mode");
    end
    wait (rail_good === 1'b1);
    fab_edges(4);
    expect_read(STATUS, 32'h3F, 32'h0C, "STATUS in test mode with the sequencer off");
    core_edges(1);
    test_mode = 1'b0;
    core_edges(4);
    if (rail_req !== 1'b0) begin
      fail("rail_req high after test mode with the sequencer off");
    end

    // the sequencer waits for rail_good low before it raises rail_req
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    send_pass(0, 0);
    send_pass(1, 0);
    send_pass(2, 0);
    wait_act_started(1, 50);

    // test mode entered in mid-pass, resets from the pins
    enter_test_mode();
    check_reads_cleared();
    rst_core_n = 1'b1;
    core_edges(2);
    if (rail_req !== 1'b1) begin
      fail("rail_req low after a core reset in test mode");
    end
    fab_edges(4);
    expect_read(CTRL, 32'h3, 32'h0, "CTRL after a core reset in test mode");
    core_edges(1);
    test_mode = 1'b0;
    wait (rail_good === 1'b0);
    fab_edges(4);
    expect_read(STATUS, 32'h3F, 32'h0, "STATUS after test mode");
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS after test mode");

    // The reset took the weights with it. The rest of pass 1 is discarded
    // and pass 2 must match the model.
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    wait_passes_done(3);
    check_discards();
    expect_read(EVENTS, 32'h7, 32'h0, "no events after test mode");
  endtask

  task automatic check_error_response(input bit write, input logic [7:0] addr, input logic [2:0] size,
                                      input string what);
    logic [31:0] data;
    logic resp;
    ahb_wait(ahb_start(write, addr, 32'h1, size), data, resp);
    if (resp !== 1'b1) begin
      fail($sformatf("%s: %s of 0x%02h size %0d answered OKAY", what, write ? "write" : "read", addr, size));
    end
  endtask

  task automatic run_registers();
    int tags [0:3];
    int burst [0:7];
    logic [31:0] data;
    logic resp;
    pass_item_t item;
    read_cases("registers");

    // reset values
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    expect_read(STATUS, 32'h3F, 32'h0, "STATUS reset value");
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS reset value");
    expect_read(DISCARDS, 32'hFFFF, 32'h0, "DISCARDS reset value");
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // unmapped addresses read zero and ignore writes
    for (int n = 0; n < 7; n++) begin
      logic [7:0] addr;
      addr = n == 0 ? 8'h14 : n == 1 ? 8'h18 : n == 2 ? 8'h1C : n == 3 ? 8'h20 : n == 4 ? 8'h40 :
             n == 5 ? 8'h80 : 8'hFC;
      reg_write(addr, 32'hFFFF_FFFF);
      expect_read(addr, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end

    // writes to read-only registers change nothing
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(DISCARDS, 32'hFFFF_FFFF);
    reg_write(ID, 32'h0);
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_read(DISCARDS, 32'hFFFF, 32'h0, "DISCARDS after a write");

    // sizes other than 32 bits and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        check_error_response(1'b0, CTRL, 3'(size), "size");
      end
    end
    check_error_response(1'b1, CTRL, 3'd0, "size");
    check_error_response(1'b1, CTRL, 3'd1, "size");
    check_error_response(1'b1, CTRL, 3'd3, "size");
    for (int addr = 1; addr < 4; addr++) begin
      check_error_response(1'b0, 8'(addr), 3'd2, "unaligned");
      check_error_response(1'b1, 8'(addr), 3'd2, "unaligned");
    end
    check_error_response(1'b0, 8'h11, 3'd2, "unaligned");
    check_error_response(1'b1, 8'h16, 3'd2, "unaligned");
    fab_edges(8);
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after refused writes");
    expect_read(STATUS, 32'h3F, 32'h0, "tiles off after refused writes");

    // a transfer right behind an ERROR response is served
    tags[0] = ahb_start(1'b0, 8'h02, 32'h0, 3'd2);
    tags[1] = ahb_start(1'b0, ID, 32'h0, 3'd2);
    ahb_wait(tags[0], data, resp);
    ahb_wait(tags[1], data, resp);
    if (resp !== 1'b0 || data !== ID_VALUE) begin
      fail($sformatf("read behind an ERROR response: 0x%08h resp %b", data, resp));
    end

    // BUSY and IDLE are no transfer, even to CTRL or with a bad size; SEQ is served like NONSEQ
    burst[0] = ahb_start_trans(2'd2, 1'b0, ID, 32'h0, 3'd2);
    burst[1] = ahb_start_trans(2'd1, 1'b1, CTRL, 32'h3, 3'd2);
    burst[2] = ahb_start_trans(2'd3, 1'b0, ID, 32'h0, 3'd2);
    burst[3] = ahb_start_trans(2'd1, 1'b0, 8'h01, 32'h0, 3'd0);
    burst[4] = ahb_start_trans(2'd3, 1'b1, 8'h14, 32'hFFFF_FFFF, 3'd2);
    burst[5] = ahb_start_trans(2'd0, 1'b1, EVENTS, 32'h7, 3'd1);
    burst[6] = ahb_start_trans(2'd3, 1'b0, CTRL, 32'h0, 3'd2);
    burst[7] = ahb_start_trans(2'd1, 1'b1, EVENTS, 32'h7, 3'd2);
    for (int n = 0; n < 8; n++) begin
      ahb_wait(burst[n], data, resp);
      if (resp !== 1'b0) begin
        fail($sformatf("burst transfer %0d answered with ERROR", n));
      end else if ((n == 0 || n == 2) && data !== ID_VALUE) begin
        fail($sformatf("burst transfer %0d read ID as 0x%08h", n, data));
      end else if (n == 6 && data !== 32'h0) begin
        fail($sformatf("SEQ read of CTRL after a BUSY write: 0x%08h", data));
      end
    end
    fab_edges(8);
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after BUSY and IDLE writes");
    expect_read(STATUS, 32'h3F, 32'h0, "tiles off after BUSY and IDLE writes");

    // commands while one is pending
    tiles_off_known = 1'b0;
    tags[0] = ahb_start_trans(2'd3, 1'b1, CTRL, 32'h1, 3'd2);
    tags[1] = ahb_start(1'b1, EVENTS, 32'h7, 3'd2);
    ahb_wait(tags[0], data, resp);
    if (resp !== 1'b0) begin
      fail("power-on command answered with ERROR");
    end
    fab_edges(1);
    tags[2] = ahb_start(1'b0, CTRL, 32'h0, 3'd2);
    tags[3] = ahb_start(1'b1, CTRL, 32'h0, 3'd2);
    ahb_wait(tags[1], data, resp);
    if (resp !== 1'b1) begin
      fail("command right behind a command answered OKAY");
    end
    ahb_wait(tags[2], data, resp);
    if (resp !== 1'b0 || data[PENDING] !== 1'b1) begin
      fail($sformatf("CTRL read after a command: 0x%08h resp %b, expected pending", data, resp));
    end
    ahb_wait(tags[3], data, resp);
    if (resp !== 1'b1) begin
      fail("command while one is pending answered OKAY");
    end

    // power-up seen in STATUS
    wait_register(STATUS, 32'h7, 32'h6, 50, "powering up with rail_req");
    expect_read(CTRL, 32'h8000_0003, 32'h1, "CTRL while powering up");
    wait_register(STATUS, 32'h3F, 32'h0D, 1000, "tiles on");

    // discards, framing, busy
    run_enable();
    expect_read(STATUS, 32'h3F, 32'h2D, "run enabled, waiting for act_first");
    item = pass_item(1);
    item.first = 249;
    act_plan.push_back(item);
    item = pass_item(0);
    item.extra_first = 40;
    act_plan.push_back(item);
    send_pass(1, 0);
    wait_act_started(0, 60);
    check_discards();
    if (discard_count != 7) begin
      fail($sformatf("%0d beats discarded, the bench sent 7", discard_count));
    end
    expect_read(STATUS, 32'h3F, 32'h1D, "pass in flight");
    expect_read(EVENTS, 32'h7, 32'h4, "framing event");

    // power-down in mid-pass
    wait_act_started(1, 10);
    power_down();
    expect_read(EVENTS, 32'h7, 32'h5, "abandoned and framing events");
    expect_read(STATUS, 32'h3F, 32'h00, "STATUS off");

    // write 1 to clear
    command(EVENTS, 32'h0);
    fab_edges(8);
    expect_read(EVENTS, 32'h7, 32'h5, "EVENTS after writing 0");
    command(EVENTS, 32'h4);
    fab_edges(8);
    expect_read(EVENTS, 32'h7, 32'h1, "EVENTS after clearing framing");
    command(EVENTS, 32'h1);
    fab_edges(8);
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS after clearing abandoned");

    // rail fault while powering up
    act_plan.delete();
    tiles_off_known = 1'b0;
    command(CTRL, 32'h1);
    wait (rail_good === 1'b1);
    core_edges(2);
    rail_override = 1'b1;
    rail_good = 1'b0;
    wait_register(EVENTS, 32'h7, 32'h2, 200, "rail fault");
    rail_override = 1'b0;
    wait_register(STATUS, 32'h3, 32'h0, 1000, "off after the rail fault");
    tiles_off_known = 1'b1;
    expect_read(CTRL, 32'h3, 32'h0, "CTRL after the rail fault");
    command(EVENTS, 32'h2);
    fab_edges(8);
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS after clearing rail_fault");

    // rail_good falling 15 to 19 cycles after it rose: at the end of the 16
    // reset cycles, in the cycle of the release and in the first cycles on
    rail_delay_ns = 100;
    for (int offset = 15; offset < 20; offset++) begin
      tiles_off_known = 1'b0;
      command(CTRL, 32'h1);
      wait (rail_good === 1'b1);
      core_edges(offset);
      rail_override = 1'b1;
      rail_good = 1'b0;
      wait_register(EVENTS, 32'h7, 32'h2, 200, "rail fault at the end of power-up");
      rail_override = 1'b0;
      wait_register(STATUS, 32'h3, 32'h0, 1000, "off after a rail fault at the end of power-up");
      tiles_off_known = 1'b1;
      expect_read(CTRL, 32'h3, 32'h0, "CTRL after a rail fault at the end of power-up");
      command(EVENTS, 32'h2);
    end
    rail_delay_ns = 1000;
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS at the end");
  endtask

  // ------------------------------------------------------------------
  // Transfers at the clamp edge. Edges of clk_core are numbered by
  // core_cycle after the edge. Each trial aims one transfer at the clamp
  // edge and checks at the ports that the clamp came there: the edge that
  // enters CLAMP clears act_ready, and rail_req falls three edges later as
  // the sequencer enters DROP.

  realtime core_edge_time;
  bit edge_watch;
  longint act_ready_fall_edge;
  longint rail_req_fall_edge;

  initial begin
    core_edge_time = 0.0;
    forever begin
      @(posedge clk_core);
      core_edge_time = $realtime;
    end
  end

  initial begin
    logic act_ready_before;
    logic rail_req_before;
    edge_watch = 1'b0;
    act_ready_fall_edge = -1;
    rail_req_fall_edge = -1;
    act_ready_before = 1'b0;
    rail_req_before = 1'b0;
    forever begin
      @(negedge clk_core);
      if (edge_watch && act_ready_fall_edge < 0 && act_ready_before === 1'b1 && act_ready !== 1'b1) begin
        act_ready_fall_edge = core_cycle;
      end
      if (edge_watch && rail_req_fall_edge < 0 && rail_req_before === 1'b1 && rail_req !== 1'b1) begin
        rail_req_fall_edge = core_cycle;
      end
      act_ready_before = act_ready;
      rail_req_before = rail_req;
    end
  end

  // picoseconds from a time to the next clk_core edge
  function automatic longint core_gap_ps(input realtime at);
    longint period_ps;
    longint since;
    period_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
    since = longint'($rtoi((at - core_edge_time) * 1000.0 + 0.5)) % period_ps;
    return since == 0 ? 0 : period_ps - since;
  endfunction

  task automatic start_edge_watch();
    act_ready_fall_edge = -1;
    rail_req_fall_edge = -1;
    edge_watch = 1'b1;
  endtask

  // rail_good falls just after an edge, so the clamp comes at the third edge
  task automatic rail_fault_now(output longint clamp_edge);
    @(posedge clk_core);
    #(core_drive);
    rail_override = 1'b1;
    rail_good = 1'b0;
    clamp_edge = core_cycle + 3;
  endtask

  task automatic check_clamp_edge(input longint clamp_edge, input string what);
    wait_register(STATUS, 32'h3, 32'h0, 1000, {what, ": tiles off"});
    tiles_off_known = 1'b1;
    edge_watch = 1'b0;
    if (act_ready_fall_edge != clamp_edge) begin
      fail($sformatf("%s: act_ready fell at edge %0d, expected the clamp at edge %0d", what, act_ready_fall_edge,
                     clamp_edge));
    end
    if (rail_req_fall_edge != clamp_edge + 3) begin
      fail($sformatf("%s: rail_req fell at edge %0d, expected edge %0d, three after the clamp at edge %0d", what,
                     rail_req_fall_edge, clamp_edge + 3, clamp_edge));
    end
  endtask

  // One pass whose 128th result word waits at the port with res_ready low
  // until the cycle before the clamp, so that it leaves at the clamp edge.
  // The clamp comes from a rail fault, or from a power-off command.
  task automatic clamp_last_word(input int case_pass, input bit by_command, input string what);
    int pass;
    int tag;
    longint clamp_edge;
    realtime planned_end;
    realtime data_end;
    logic [31:0] data;
    logic resp;
    pass = num_started;
    send_pass(case_pass, 0);

    // res_ready low from the cycle after the 127th word
    while (num_started <= pass || pass_words[pass] < 127) begin
      @(negedge clk_core);
      #(0.01);
    end
    res_mode = 2;
    @(negedge clk_core);
    #(0.01);
    while (res_valid !== 1'b1) begin
      @(negedge clk_core);
      #(0.01);
    end
    core_edges(4);
    if (num_started != pass + 1 || pass_words[pass] != 127 || res_valid !== 1'b1 || act_ready !== 1'b1) begin
      fail($sformatf("%s: %0d of 128 words transferred, res_valid %b, act_ready %b; %s", what, pass_words[pass],
                     res_valid, act_ready, "expected the last word held at the port with act_ready high"));
    end

    if (!by_command) begin
      start_edge_watch();
      rail_fault_now(clamp_edge);
      @(posedge clk_core);
      @(negedge clk_core);
      res_mode = 0;
      #(20.0);
      mxu_sim_rail_pkg::vdd_tile_on = 1'b0;
    end else begin
      // The write's data phase ends two clk_fab periods after the edge at
      // which it is queued. That end is kept at least 0.25 ns from any
      // clk_core edge, so the command is applied at the third clk_core edge
      // after it and the clamp comes one edge later.
      wait_register(CTRL, 32'h8000_0000, 32'h0, 50, "CTRL.pending low");
      do begin
        @(posedge clk_fab);
        planned_end = $realtime + 2.0 * fab_period;
      end while (core_gap_ps(planned_end) < 250 || core_gap_ps(planned_end) > 850);
      #(0.1);
      start_edge_watch();
      tag = ahb_start(1'b1, CTRL, 32'h0, 3'd2);
      wait (data_valid && data_op.tag == 10'(tag));
      @(posedge clk_fab);
      data_end = $realtime;
      if (data_end != planned_end) begin
        fail($sformatf("%s: the data phase of the power-off write ended at %0.3f ns, planned %0.3f ns", what,
                       data_end, planned_end));
      end
      @(posedge clk_core);
      #(0.01);
      clamp_edge = core_cycle + 3;
      @(posedge clk_core);
      @(negedge clk_core);
      res_mode = 0;
      ahb_wait(tag, data, resp);
      if (resp !== 1'b0) begin
        fail($sformatf("%s: power-off write answered with ERROR", what));
      end
    end

    check_clamp_edge(clamp_edge, what);
    if (pass_words[pass] != 128) begin
      fail($sformatf("%s: %0d of 128 words transferred; %s %0d", what, pass_words[pass],
                     "the last was offered with res_ready high in the cycle before the clamp at edge", clamp_edge));
    end else if (completed_edge[pass] != clamp_edge) begin
      fail($sformatf("%s: the last result word left at edge %0d, aimed at the clamp edge %0d", what,
                     completed_edge[pass], clamp_edge));
    end else begin
      $display("%s: last result word transferred at the clamp edge %0d", what, clamp_edge);
    end
  endtask

  // The first beat of a pass is offered in the last cycle before the
  // clamp alone, and taken at the clamp edge.
  task automatic clamp_first_beat(input int case_pass, input string what);
    pass_item_t item;
    longint clamp_edge;
    int pass;
    pass = num_started;
    core_edges(8);
    start_edge_watch();
    rail_fault_now(clamp_edge);
    @(posedge clk_core);
    @(negedge clk_core);
    item = pass_item(case_pass);
    item.last = 1;
    act_plan.push_back(item);
    #(20.0);
    mxu_sim_rail_pkg::vdd_tile_on = 1'b0;
    check_clamp_edge(clamp_edge, what);
    if (num_started != pass + 1) begin
      fail($sformatf("%s: the first beat offered in the cycle before the clamp at edge %0d was not taken", what,
                     clamp_edge));
    end else if (started_edge[pass] != clamp_edge) begin
      fail($sformatf("%s: the first beat was taken at edge %0d, aimed at the clamp edge %0d", what,
                     started_edge[pass], clamp_edge));
    end else begin
      $display("%s: first beat taken at the clamp edge %0d", what, clamp_edge);
    end
  endtask

  task automatic run_clamp_edge();
    read_cases("clamp_edge");
    rail_delay_ns = 100;

    // a pass complete at the clamp edge is not abandoned
    power_up();
    load_weights("weights_a.hex");
    run_enable();
    clamp_last_word(0, 1'b0, "rail fault with the last word");
    expect_read(EVENTS, 32'h7, 32'h2,
                {"rail fault with the last word at the clamp edge", " (rail_fault alone, the pass was complete)"});
    rail_override = 1'b0;
    command(EVENTS, 32'h7);
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS cleared");

    power_up();
    load_weights("weights_a.hex");
    run_enable();
    clamp_last_word(1, 1'b1, "power-off command with the last word");
    expect_read(EVENTS, 32'h7, 32'h0,
                {"power-off command with the last word at the clamp edge", " (no event, the pass was complete)"});

    // a pass started at the clamp edge is abandoned
    power_up();
    run_enable();
    clamp_first_beat(2, "rail fault with the first beat");
    expect_read(EVENTS, 32'h7, 32'h3, "rail fault with the first beat at the clamp edge (abandoned and rail_fault)");
    rail_override = 1'b0;
    command(EVENTS, 32'h7);
    expect_read(EVENTS, 32'h7, 32'h0, "EVENTS cleared");
    rail_delay_ns = 1000;
  endtask

  // ------------------------------------------------------------------
  // Master parked on the register port. With ahb_hsel high and IDLE or
  // BUSY, every data phase on this bench's bus is the slave's own, so the
  // bus's ahb_hready is ahb_hreadyout, and it must stay high with OKAY
  // through a fabric reset. The pin falls before the clk_fab falling edge,
  // where the master samples, so each sample holds until the next rising
  // edge.

  bit parked;
  logic [1:0] park_trans;
  bit park_watch;
  int park_cycles;
  int park_stalls;
  int park_errors;
  realtime park_first_bad;
  realtime reset_fall_time;

  initial begin
    parked = 1'b0;
    park_trans = 2'd0;
    forever begin
      @(posedge clk_fab);
      if (parked && ahb_queue.size() == 0) begin
        void'(ahb_start_trans(park_trans, 1'b0, ID, 32'h0, 3'd2));
      end
    end
  end

  initial begin
    park_watch = 1'b0;
    forever begin
      @(negedge clk_fab);
      if (park_watch && data_valid && !data_op.trans[1]) begin
        park_cycles++;
        if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0) begin
          if (park_stalls + park_errors == 0) begin
            park_first_bad = $realtime - reset_fall_time;
          end
          if (ahb_hready !== 1'b1) begin
            park_stalls++;
          end
          if (ahb_hresp !== 1'b0) begin
            park_errors++;
          end
        end
      end
    end
  end

  task automatic start_park_watch();
    park_cycles = 0;
    park_stalls = 0;
    park_errors = 0;
    park_watch = 1'b1;
  endtask

  task automatic check_park_watch(input string what);
    park_watch = 1'b0;
    if (park_cycles < 8) begin
      fail($sformatf("%s: %0d cycles of IDLE or BUSY data phases seen, the master was not parked", what,
                     park_cycles));
    end else if (park_stalls != 0 || park_errors != 0) begin
      fail($sformatf("%s: ahb_hready low in %0d and ahb_hresp high in %0d of %0d %s, the first %0.2f ns %s", what,
                     park_stalls, park_errors, park_cycles, "IDLE or BUSY data phase cycles", park_first_bad,
                     "after the pin fell; expected ahb_hready high with OKAY in every one"));
    end
  endtask

  task automatic park_reset_pulse(input realtime start, input realtime length, input string what);
    start_park_watch();
    @(posedge clk_fab);
    #(start);
    reset_fall_time = $realtime;
    rst_fab_n = 1'b0;
    #(length);
    rst_fab_n = 1'b1;
    fab_edges(8);
    check_park_watch($sformatf("%s, fabric reset of %0.1f ns from %0.1f ns after a clk_fab edge", what, length,
                               start));
  endtask

  // A transfer refused by a fabric reset, with the master parked on IDLE
  // around it or not. The pin falls before the transfer is queued, so that
  // its address phase completes with the pin low, or once its data phase
  // is under way. A refused write must have no effect.
  task automatic refused_transfer(input bit park, input bit in_data_phase, input bit write, input string what);
    int tag;
    realtime taken;
    realtime rise;
    logic [31:0] data;
    logic resp;
    park_trans = 2'd0;
    parked = park;
    fab_edges(4);
    if (park) begin
      start_park_watch();
    end
    if (!in_data_phase) begin
      @(posedge clk_fab);
      #(0.3);
      reset_fall_time = $realtime;
      rst_fab_n = 1'b0;
      tag = ahb_start(write, write ? CTRL : ID, 32'h1, 3'd2);
      fork
        begin
          #(7.4);
          rst_fab_n = 1'b1;
          rise = $realtime;
        end
        begin
          wait (data_valid && data_op.tag == 10'(tag));
          taken = $realtime - fab_drive;
        end
      join
      if (taken > rise) begin
        fail($sformatf("%s: the address phase completed %0.2f ns after the pin rose, planned with the pin low", what,
                       taken - rise));
      end
    end else begin
      tag = ahb_start(write, write ? CTRL : ID, 32'h1, 3'd2);
      wait (data_valid && data_op.tag == 10'(tag));
      #(0.5);
      reset_fall_time = $realtime;
      rst_fab_n = 1'b0;
      #(5.0);
      rst_fab_n = 1'b1;
    end
    ahb_wait(tag, data, resp);
    if (resp !== 1'b1) begin
      fail($sformatf("%s: answered OKAY (read 0x%08h), expected the two-cycle ERROR of a refused transfer", what,
                     data));
    end
    fab_edges(8);
    if (park) begin
      check_park_watch(what);
    end
    parked = 1'b0;
    fab_edges(4);
    if (write) begin
      expect_read(CTRL, 32'h8000_0003, 32'h0, {what, ", no effect"});
      expect_read(STATUS, 32'h3, 32'h0, {what, ", tiles still off"});

      // a write that took effect is undone for the next case
      reg_read(CTRL, data);
      if (data[0] !== 1'b0) begin
        power_down();
      end
    end
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", ID read after it"});
  endtask

  task automatic run_fab_reset_idle();
    realtime lengths [8] = '{0.5, 1.3, 2.5, 3.8, 5.0, 6.1, 9.9, 12.0};
    realtime starts [4] = '{0.1, 0.4, 0.7, 1.0};
    int tag;
    logic [31:0] data;
    logic resp;

    // parked with IDLE, then with BUSY after a read
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 1) begin
        tag = ahb_start(1'b0, ID, 32'h0, 3'd2);
      end
      park_trans = kind == 0 ? 2'd0 : 2'd1;
      parked = 1'b1;
      fab_edges(4);
      for (int n = 0; n < 8; n++) begin
        park_reset_pulse(starts[(n + kind) % 4], lengths[n], kind == 0 ? "parked on IDLE" : "parked on BUSY");
      end
      parked = 1'b0;
      fab_edges(4);
      if (kind == 1) begin
        ahb_wait(tag, data, resp);
        if (resp !== 1'b0 || data !== ID_VALUE) begin
          fail($sformatf("read before the BUSY park: 0x%08h resp %b", data, resp));
        end
      end
    end
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the parked resets");
    expect_read(CTRL, 32'h8000_0003, 32'h0, "CTRL after the parked resets");

    // refused transfers, alone and behind a parked master
    refused_transfer(1'b0, 1'b0, 1'b0, "read taken with the pin low");
    refused_transfer(1'b0, 1'b1, 1'b0, "read in its data phase at the reset");
    refused_transfer(1'b0, 1'b1, 1'b1, "power-on write in its data phase at the reset");
    refused_transfer(1'b1, 1'b0, 1'b0, "read behind a parked IDLE, taken with the pin low");
    refused_transfer(1'b1, 1'b0, 1'b1, "power-on write behind a parked IDLE, taken with the pin low");
    refused_transfer(1'b1, 1'b1, 1'b1, "power-on write behind a parked IDLE, in its data phase at the reset");
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  initial begin
    realtime limit;
    errors = 0;
    checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    random_state = 32'h2545_F491;
    mxu_sim_rail_pkg::vdd_tile_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    foreach (test_name[n]) begin
      random_state = random_state * 33 + int'(test_name[n]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    // watchdog
    limit = 20000.0 * real'(BEAT_CYCLES);
    fork
      begin
        #(limit);
        $display("BENCH FAIL: run %s stopped by the watchdog at %0t ps", test_name, $time);
        $finish;
      end
    join_none

    // reset released between clock edges
    core_edges(8);
    rst_fab_n = 1'b1;
    core_edges(4);
    rst_core_n = 1'b1;
    checks_on = 1'b1;
    fab_edges(6);

    case (test_name)
      "workload": run_workload();
      "weights": run_weights();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "power_cycle": run_power_cycle();
      "registers": run_registers();
      "numerics": run_numerics();
      "reload": run_reload();
      "rail_fault": run_rail_fault();
      "test_mode": run_test_mode();
      "clamp_edge": run_clamp_edge();
      "fab_reset_idle": run_fab_reset_idle();
      "clamp_edge+fab_reset_idle": begin
        run_clamp_edge();
        run_fab_reset_idle();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_edges(20);
    if (num_completed != num_started) begin
      fail($sformatf("%0d passes started, %0d completed", num_started, num_completed));
    end
    $display("run %s: %0d passes, %0d result words checked, %0d weight beats, %0d core cycles", test_name,
             num_started, words_checked, wgt_transfers, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
