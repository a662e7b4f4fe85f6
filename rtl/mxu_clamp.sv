// Tile output clamps: one kept AND2 cell per bit, low while the tile is clamped
module mxu_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    (* keep *)
    AND2x2_ASAP7_75t_R u_clamp (
      .A (data_in[bit_index]),
      .B (pass),
      .Y (data_out[bit_index])
    );
  end

endmodule
