// Carry-save reduction of rows by 3:2 compressors, modulo 2^WIDTH
module mxu_carry_save_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16,
  parameter int OUT_ROWS = 2
) (
  input  logic [WIDTH-1:0] in_rows [ROWS],
  output logic [WIDTH-1:0] out_rows [OUT_ROWS]
);

  function automatic int rows_after(int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > OUT_ROWS) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // One array per level, so that no level is read and written through the
  // same variable.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_input
      assign rows = in_rows;
    end else begin : g_reduce
      localparam int COUNT = rows_at(level - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_rest
        if (row - 2 * GROUPS < COUNT - 3 * GROUPS) begin : g_keep
          assign rows[row] = g_level[level-1].rows[row + GROUPS];
        end else begin : g_empty
          assign rows[row] = '0;
        end
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < ROWS) begin : g_row
      assign out_rows[row] = g_level[LEVELS].rows[row];
    end else begin : g_zero
      assign out_rows[row] = '0;
    end
  end

endmodule
