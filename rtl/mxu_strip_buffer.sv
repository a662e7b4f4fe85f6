// Strip buffer: four rows of 32 weights, written one column group per cycle
module mxu_strip_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   write_group,
  input  logic [63:0]  pair_rows [4],
  // lane read: column half, and rows 1 and 3 instead of rows 0 and 2
  input  logic         read_valid,
  input  logic         read_high,
  input  logic         read_odd_rows,
  output logic [255:0] strip_rows [4]
);

  logic [63:0] group_rows [4][4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic gated_clk;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_group[group]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [63:0] rows [4];

    always_ff @(posedge gated_clk) begin
      rows <= pair_rows;
    end

    assign group_rows[group] = rows;
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int group = 0; group < 4; group++) begin
        strip_rows[row][64*group +: 64] = group_rows[group][row];
      end
    end
  end

  // Overwrite check. Every group written must be read once by the even rows
  // and once by the odd rows before it is written again; a read in the cycle
  // of the write still sees the old entry.
  logic [1:0] unread [4];
  logic [1:0] read_now [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      read_now[group] = '0;
      if (read_valid && read_high == group[1]) begin
        read_now[group][read_odd_rows] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      if (!rst_n) begin
        unread[group] <= '0;
      end else begin
        assert ((read_now[group] & ~unread[group]) == 2'b00);
        assert (!write_group[group] || (unread[group] & ~read_now[group]) == 2'b00);
        if (write_group[group]) begin
          unread[group] <= 2'b11;
        end else begin
          unread[group] <= unread[group] & ~read_now[group];
        end
      end
    end
  end

endmodule
