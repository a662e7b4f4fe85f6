// Strip buffer: four rows of 32 weights, written one column group per cycle
module mxu_strip_buffer
  import mxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [STRIP_CYCLES-1:0]      write_group,
  input  logic [32*READ_TILES-1:0]     pair_rows [4],
  // lane read: column part (the half at P = 32, a quarter at P = 16), and
  // rows 1 and 3 instead of rows 0 and 2
  input  logic                         read_valid,
  input  logic [$clog2(ROW_PARTS)-1:0] read_high,
  input  logic                         read_odd_rows,
  output logic [255:0]                 strip_rows [4]
);

  // one group a read: a pair of micro-tiles at P = 32, one at P = 16
  localparam int GROUPS = STRIP_CYCLES;
  localparam int GROUP_BITS = 32 * READ_TILES;

  logic [GROUP_BITS-1:0] group_rows [GROUPS][4];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic gated_clk;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_group[group]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [GROUP_BITS-1:0] rows [4];

    always_ff @(posedge gated_clk) begin
      rows <= pair_rows;
    end

    assign group_rows[group] = rows;
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        strip_rows[row][GROUP_BITS*group +: GROUP_BITS] = group_rows[group][row];
      end
    end
  end

  // Overwrite check. Every group written must be read once by the even rows
  // and once by the odd rows before it is written again; a read in the cycle
  // of the write still sees the old entry. A lane read covers two groups.
  logic [1:0] unread [GROUPS];
  logic [1:0] read_now [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      read_now[group] = '0;
      if (read_valid && read_high == group[$clog2(GROUPS)-1:1]) begin
        read_now[group][read_odd_rows] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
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
