// Result merge stage of one tile column.
// The stage holds one word on the bus that runs east. It takes the word of
// the stage to its west first, else its south tile's head word, else its north
// tile's, and only when its own register is sure to be empty in the next
// cycle. Every take is granted a cycle ahead from registers, so res_pop to a
// tile and the take from the west stage leave flops.
module mxu_result_merge
  import mxu_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tiles_on,
  // clamped outputs of the south (0) and north (1) tile of this column
  input  logic [1:0]               tile_valid,
  input  logic [1:0]               tile_pass,
  input  logic [1:0][3:0]          tile_index,
  input  logic [1:0][RES_BITS-1:0] tile_data,
  output logic [1:0]               tile_pop,
  // stage to the west
  input  logic                     west_valid,
  input  logic                     west_filling,
  input  logic                     west_pass,
  input  logic [2:0]               west_tile,
  input  logic [3:0]               west_index,
  input  logic [RES_BITS-1:0]      west_data,
  output logic                     west_take,
  // this stage, toward the east
  output logic                     word_valid,
  output logic                     word_filling,
  output logic                     word_pass,
  output logic [2:0]               word_tile,
  output logic [3:0]               word_index,
  output logic [RES_BITS-1:0]      word_data,
  input  logic                     east_take
);

  logic       taken;
  logic       capture;
  logic       free_next;
  logic       west_next;
  logic [1:0] tile_ready;
  logic [1:0] popped;
  logic [2:0] grant;
  logic [2:0] grant_next;

  assign {tile_pop, west_take} = grant;
  assign word_filling = |grant;

  assign taken = word_valid && east_take;
  assign capture = (grant[0] && west_valid) || (grant[1] && tile_valid[0]) || (grant[2] && tile_valid[1]);
  assign free_next = !word_filling && (!word_valid || taken);

  // The west stage will hold a word in the next cycle. A tile is left alone
  // for two cycles after a pop while its head word moves.
  assign west_next = (west_valid && !west_take) || west_filling;
  assign tile_ready = tile_valid & ~tile_pop & ~popped;

  always_comb begin
    grant_next = '0;
    if (free_next) begin
      if (west_next) begin
        grant_next[0] = 1'b1;
      end else if (tile_ready[0]) begin
        grant_next[1] = 1'b1;
      end else if (tile_ready[1]) begin
        grant_next[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      grant <= '0;
      popped <= '0;
      word_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      popped <= tile_pop;
      word_valid <= capture || (word_valid && !taken);
    end
  end

  // word register
  always_ff @(posedge clk) begin
    if (word_filling) begin
      if (grant[0]) begin
        word_pass <= west_pass;
        word_tile <= west_tile;
        word_index <= west_index;
        word_data <= west_data;
      end else if (grant[1]) begin
        word_pass <= tile_pass[0];
        word_tile <= 3'(COLUMN);
        word_index <= tile_index[0];
        word_data <= tile_data[0];
      end else begin
        word_pass <= tile_pass[1];
        word_tile <= 3'(COLUMN + TILE_COLUMNS);
        word_index <= tile_index[1];
        word_data <= tile_data[1];
      end
    end
  end

endmodule
