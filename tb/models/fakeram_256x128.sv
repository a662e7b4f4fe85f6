// Simulation model of the platform's 256 x 128 SRAM macro, with the tile rail
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A probe that stays unknown only in a four-state simulator. Lost data is
  // then X, and in two-state simulation it is fresh random data, so a design
  // that relies on a read it did not make sees wrong values.
  logic unknown_probe;

  function automatic logic [127:0] lost_word();
    if ($isunknown(unknown_probe)) begin
      return 'x;
    end
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic lose_contents();
    for (int word = 0; word < 256; word++) begin
      mem[word] = lost_word();
    end
  endtask

  initial begin
    unknown_probe = 1'bx;
    lose_contents();
  end

  // contents lost with the rail
  always @(negedge mxu_sim_rail_pkg::vdd_tile_on) begin
    lose_contents();
  end

  // access
  always @(posedge clk) begin
    if (!mxu_sim_rail_pkg::vdd_tile_on) begin
      rd_out <= lost_word();
    end else if ($isunknown(unknown_probe) && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      // a write that may have gone anywhere spoils the whole array
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        lose_contents();
      end
      rd_out <= lost_word();
    end else if (!ce_in) begin
      rd_out <= lost_word();
    end else begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
