// Weight-load routing from the west pins to the addressed tile.
// A beat passes the west input register, where its tile number is decoded,
// and one spine register per tile column, so it reaches the tile's port
// register with the activation's latency. wgt_ready stays low while a pass is
// in flight, counted as result words owed from a pass's first beat on.
module mxu_weight_router
  import mxu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  // west pins
  input  logic                                        wgt_valid,
  output logic                                        wgt_ready,
  input  logic [WGT_BITS-1:0]                         wgt_data,
  input  logic [2:0]                                  wgt_tile,
  input  logic [WGT_ADDR_BITS-1:0]                    wgt_addr,
  input  logic                                        wgt_scale,
  // control
  input  logic                                        tiles_on,
  input  logic                                        stay_on,
  input  logic                                        act_accept,
  input  logic                                        pass_started,
  input  logic                                        word_sent,
  // spine registers
  output logic [TILES-1:0]                            tile_valid,
  output logic [TILE_COLUMNS-1:0]                     column_scale,
  output logic [TILE_COLUMNS-1:0][WGT_ADDR_BITS-1:0]  column_addr,
  output logic [TILE_COLUMNS-1:0][WGT_BITS-1:0]       column_data,
  // a pass is in flight
  output logic                                        busy
);

  localparam int OWED_BITS = $clog2(4 * TILES * PASS_WORDS);

  logic                     ready;
  logic                     accept;
  logic                     in_valid;
  logic [2:0]               in_tile;
  logic                     in_scale;
  logic [WGT_ADDR_BITS-1:0] in_addr;
  logic [WGT_BITS-1:0]      in_data;
  logic [TILES-1:0]         tile_hit;
  logic [OWED_BITS-1:0]     owed;
  logic [OWED_BITS-1:0]     owed_next;

  // west input register
  assign accept = wgt_valid && ready;
  assign wgt_ready = ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= '0;
      in_scale <= 1'b0;
      in_addr <= '0;
      in_data <= '0;
    end else if (ready) begin
      in_tile <= wgt_tile;
      in_scale <= wgt_scale;
      in_addr <= wgt_addr;
      in_data <= wgt_data;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_decode
    assign tile_hit[tile] = in_valid && (in_tile == 3'(tile));
  end

  // Spine registers, one copy per tile column. The copies have the same
  // input, so each is kept, or synthesis would merge them into one register
  // that cannot reach every column in a cycle.
  // Each copy clears from a register of its own, as in the activation
  // broadcast.
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : g_spine
    logic clear;

    (* keep *)
    always_ff @(posedge clk) begin
      clear <= !rst_n || !tiles_on;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (clear) begin
        tile_valid[column] <= 1'b0;
        tile_valid[column + TILE_COLUMNS] <= 1'b0;
        column_scale[column] <= 1'b0;
        column_addr[column] <= '0;
        column_data[column] <= '0;
      end else begin
        tile_valid[column] <= tile_hit[column];
        tile_valid[column + TILE_COLUMNS] <= tile_hit[column + TILE_COLUMNS];
        column_scale[column] <= in_scale;
        column_addr[column] <= in_addr;
        column_data[column] <= in_data;
      end
    end
  end

  // result words owed by the passes in flight
  assign owed_next = owed + (pass_started ? OWED_BITS'(TILES * PASS_WORDS) : '0) - OWED_BITS'(word_sent);
  assign busy = (owed_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  // A first activation beat may be accepted in this very cycle, and it is
  // only recognised in the input register, so any accepted beat holds
  // wgt_ready low for the next cycle. ready drops at once with the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= stay_on && !busy && !act_accept;
    end
  end

endmodule
