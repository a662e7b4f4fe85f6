// Strip schedule and pipeline control of the tile.
// The address stage takes segments from the queue by their tags and reads
// one pair of micro-tiles a cycle, four pairs a strip, while run is high (at
// P = 16 one micro-tile a cycle, eight a strip); a stage register after the
// macros carries each read's tags, and from the rotate register on a strip's
// tags move one step on every cycle that follows an advancing one. Every
// later control is decoded from the stage that needs it.
module mxu_tile_ctrl
  import mxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run,
  // segment queue
  input  logic                         next_available,
  input  logic                         next_pass,
  input  logic [4:0]                   next_repeat,
  input  logic [1:0]                   next_segment,
  input  logic [7:0]                   next_scale,
  output logic                         start,
  output logic                         load_segment,
  // weight and scale writes from the port register
  input  logic                         write_valid,
  input  logic                         write_scale,
  input  logic [9:0]                   write_address,
  output logic                         scale_write,
  // banks
  output logic [3:0]                   bank_enable,
  output logic                         bank_write,
  output logic [7:0]                   bank_address [4],
  // rotation and strip buffer
  output logic                         rotate_load,
  output logic [7:0]                   slot_select [READ_TILES],
  output logic [STRIP_CYCLES-1:0]      write_group,
  output logic                         read_valid,
  output logic [$clog2(ROW_PARTS)-1:0] read_high,
  output logic                         read_odd_rows,
  // lanes
  output logic [STRIP_CYCLES-1:0]      operand_select,
  output logic                         product_load,
  output logic                         tree_load,
  output logic                         tree_high,
  output logic                         sum_load,
  // block scale
  output logic [3:0]                   block_index,
  output logic [7:0]                   segment_scale,
  output logic                         magnitude_load,
  output logic                         normalize_load,
  // accumulators
  output logic                         add_valid,
  output logic [1:0]                   add_read,
  output logic                         add_row,
  output logic                         round_valid,
  // result buffer
  output logic                         capture,
  output logic                         capture_high,
  output logic [3:0]                   capture_index,
  output logic                         capture_pass
);

  localparam int PHASE_BITS = $clog2(STRIP_CYCLES);
  localparam int LAST_PHASE = STRIP_CYCLES - 1;

  // The phase is the read's number in the strip and the lanes' step. The
  // lanes read column part phase / 2 (a half at P = 32, a quarter at P = 16)
  // of the even rows on even phases and of the odd rows on odd ones, so the
  // block products leave them in the two phases of the last part.
  typedef struct packed {
    logic [PHASE_BITS-1:0] phase;
    logic                  pass;
    logic [4:0]            repeat_index;
    logic [1:0]            segment;
    logic [7:0]            scale;
  } strip_tag_t;

  localparam int STAGES = 11;

  // address stage
  logic       address_valid;
  strip_tag_t address_tag;
  logic       issue;
  logic       strip_end;

  // When no segment is queued the address stage stays empty and the stages
  // behind it keep moving, so a pass drains without the next one.
  assign issue = address_valid && run;
  assign strip_end = !address_valid || address_tag.phase == PHASE_BITS'(LAST_PHASE);
  assign start = run && strip_end && next_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (run && strip_end) begin
      address_valid <= next_available;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_tag <= '{phase: '0, pass: next_pass, repeat_index: next_repeat, segment: next_segment, scale: next_scale};
    end else if (issue) begin
      address_tag.phase <= address_tag.phase + PHASE_BITS'(1);
    end
  end

  // bank addresses: read t takes micro-tiles 2t and 2t+1 of the strip (at
  // P = 16 micro-tile t), and micro-tile m lies in bank (repeat + m) mod 4.
  // A transposed word address holds m as the phase's top two bits and the
  // offset's low bit, which at P = 16 is the phase's own in the bank read.
  logic [3:0] read_bank;
  logic [7:0] read_address [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - address_tag.repeat_index[1:0];
      if (READ_TILES == 2) begin
        read_bank[bank] = (offset[1] == address_tag.phase[0]);
      end else begin
        read_bank[bank] = (offset == address_tag.phase[1:0]);
      end
      if (address_tag.pass) begin
        read_address[bank] = {address_tag.segment, address_tag.phase[PHASE_BITS-1 -: 2], offset[0], address_tag.repeat_index[4:2]};
      end else begin
        read_address[bank] = {address_tag.repeat_index, address_tag.segment, address_tag.phase[PHASE_BITS-1]};
      end
    end
  end

  // weight writes share the bank ports; the top sends none during a pass
  logic       weight_write;
  logic [1:0] write_bank;
  logic [7:0] write_word;

  assign weight_write = write_valid && !write_scale;
  assign scale_write = write_valid && write_scale;
  assign write_bank = write_address[6:5] + write_address[1:0];
  assign write_word = {write_address[9:5], write_address[4:2]};
  assign bank_write = weight_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = weight_write ? (write_bank == 2'(bank)) : (issue && read_bank[bank]);
      bank_address[bank] = weight_write ? write_word : read_address[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(weight_write && issue));
    end
  end

  // read stage: tags and rotation selects of the pair leaving the macros
  logic       read_valid_tag;
  strip_tag_t read_tag;
  logic       step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_tag <= 1'b0;
      step <= 1'b0;
    end else begin
      read_valid_tag <= issue;
      step <= run;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tag <= address_tag;
      for (int slot = 0; slot < READ_TILES; slot++) begin
        logic [1:0] source;
        if (READ_TILES == 2) begin
          source = address_tag.repeat_index[1:0] + {address_tag.phase[0], 1'(slot)};
        end else begin
          source = address_tag.repeat_index[1:0] + address_tag.phase[1:0];
        end
        for (int bank = 0; bank < 4; bank++) begin
          slot_select[slot][bank] <= !address_tag.pass && source == 2'(bank);
          slot_select[slot][4+bank] <= address_tag.pass && source == 2'(bank);
        end
      end
    end
  end

  assign rotate_load = read_valid_tag;

  // stage tags from the rotate register on, one step each
  logic       stage_valid [STAGES];
  strip_tag_t stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '{default: 1'b0};
    end else if (step) begin
      stage_valid[0] <= read_valid_tag;
      for (int index = 1; index < STAGES; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage[0] <= read_tag;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  // stage 0: the rotate register writes its column group
  always_comb begin
    for (int group = 0; group < STRIP_CYCLES; group++) begin
      write_group[group] = step && stage_valid[0] && stage[0].phase == PHASE_BITS'(group);
    end
  end

  // stage 2: the segment register loads ahead of lane phase 0
  assign load_segment = step && stage_valid[2] && stage[2].phase == PHASE_BITS'(0);

  // stage 3: lane phase, the select registered one step ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_select <= '0;
    end else if (step) begin
      for (int phase = 0; phase < STRIP_CYCLES; phase++) begin
        operand_select[phase] <= stage_valid[2] && stage[2].phase == PHASE_BITS'(phase);
      end
    end
  end

  assign product_load = step && stage_valid[3];
  assign read_valid = product_load;
  assign read_high = stage[3].phase[PHASE_BITS-1:1];
  assign read_odd_rows = stage[3].phase[0];

  // stage 4: rest of the tree, adding the row's sum so far on every column
  // part but the first (the low half at P = 32)
  assign tree_load = step && stage_valid[4];

  // At P = 32 the part decodes here and below stay single-bit selects, which
  // keep the signed-off netlist; a reduction of one bit would change it.
  if (ROW_PARTS == 2) begin : g_half_tree
    assign tree_high = stage[4].phase[1];
  end else begin : g_part_tree
    assign tree_high = |stage[4].phase[PHASE_BITS-1:1];
  end

  // stage 5: lane sum, a part sum or (in the last part) a block product
  assign sum_load = step && stage_valid[5];

  // stage 6: block magnitude and exponent sum, in the last part
  if (ROW_PARTS == 2) begin : g_half_magnitude
    assign magnitude_load = step && stage_valid[6] && stage[6].phase[1];
  end else begin : g_part_magnitude
    assign magnitude_load = step && stage_valid[6] && &stage[6].phase[PHASE_BITS-1:1];
  end

  assign segment_scale = stage[6].scale;
  assign block_index = stage[6].pass ? {stage[6].segment, stage[6].repeat_index[4:3]}
                                     : {stage[6].repeat_index[4:3], stage[6].segment};

  // stage 7: normalization
  if (ROW_PARTS == 2) begin : g_half_normalize
    assign normalize_load = step && stage_valid[7] && stage[7].phase[1];
  end else begin : g_part_normalize
    assign normalize_load = step && stage_valid[7] && &stage[7].phase[PHASE_BITS-1:1];
  end

  // stages 8 and 9: align and add, round; the accumulator read select is
  // registered one step ahead, none on the first segment (a load)
  always_ff @(posedge clk) begin
    if (step) begin
      add_read[0] <= stage[7].segment != 2'd0 && !stage[7].phase[0];
      add_read[1] <= stage[7].segment != 2'd0 && stage[7].phase[0];
    end
  end

  if (ROW_PARTS == 2) begin : g_half_add
    assign add_valid = step && stage_valid[8] && stage[8].phase[1];
  end else begin : g_part_add
    assign add_valid = step && stage_valid[8] && &stage[8].phase[PHASE_BITS-1:1];
  end

  assign add_row = stage[8].phase[0];

  if (ROW_PARTS == 2) begin : g_half_round
    assign round_valid = step && stage_valid[9] && stage[9].phase[1];
  end else begin : g_part_round
    assign round_valid = step && stage_valid[9] && &stage[9].phase[PHASE_BITS-1:1];
  end

  // stage 10: both accumulators of each lane hold a strip's final results
  assign capture = step && stage_valid[10] && stage[10].phase == PHASE_BITS'(LAST_PHASE) && stage[10].segment == 2'd3;
  assign capture_high = stage[10].repeat_index[0];
  assign capture_index = stage[10].repeat_index[4:1];
  assign capture_pass = stage[10].pass;

endmodule
