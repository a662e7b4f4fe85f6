// Reset synchronizer: asserted asynchronously, released on the second clock edge
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released <= first_stage;
    end
  end

  // The tester drives the reset directly in test mode, so that shifting
  // through these flops never resets the chains.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
