// Bank rotation and micro-tile transpose of one read pair.
// Each cycle two of the four banks hold the pair's micro-tiles (one bank and
// one micro-tile at P = 16). A one-hot select per slot picks the bank and
// the orientation, so that the register gets the strip rows in logical
// order: row k of the pair register holds columns 0 to 3 of slot 0 followed
// by columns 0 to 3 of slot 1.
module mxu_rotate_transpose
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     load,
  // slot u, bank b: straight select [u][b], transposed select [u][4 + b]
  input  logic [7:0]               slot_select [READ_TILES],
  input  logic [127:0]             bank_data [4],
  output logic [32*READ_TILES-1:0] pair_rows [4]
);

  logic [32*READ_TILES-1:0] pair_next [4];
  logic                     gated_clk;

  // one-hot mux, straight or transposed element per byte
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int slot = 0; slot < READ_TILES; slot++) begin
        for (int column = 0; column < 4; column++) begin
          logic [7:0] element;
          element = '0;
          for (int bank = 0; bank < 4; bank++) begin
            element = element
                    | ({8{slot_select[slot][bank]}} & bank_data[bank][8*(4*row+column) +: 8])
                    | ({8{slot_select[slot][4+bank]}} & bank_data[bank][8*(4*column+row) +: 8]);
          end
          pair_next[row][8*(4*slot+column) +: 8] = element;
        end
      end
    end
  end

  mxu_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pair_rows <= pair_next;
  end

endmodule
