// Result output stage at the east edge.
// A two-word buffer whose head register drives res_*. It takes a word from
// the last merge stage only when it is sure to have room in the next cycle, so
// res_ready goes no further than the registers of this stage.
module mxu_result_output
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stay_on,
  // last merge stage
  input  logic                west_valid,
  input  logic                west_filling,
  input  logic                west_pass,
  input  logic [2:0]          west_tile,
  input  logic [3:0]          west_index,
  input  logic [RES_BITS-1:0] west_data,
  output logic                west_take,
  // east pins
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data,
  output logic [2:0]          res_tile,
  output logic [3:0]          res_index,
  output logic                res_pass,
  // a word left the cluster in the previous cycle
  output logic                word_sent
);

  localparam int ENTRY_BITS = RES_BITS + 8;

  logic                 head_valid;
  logic                 spare_valid;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] spare;
  logic [ENTRY_BITS-1:0] incoming;
  logic                 capture;
  logic                 sent;
  logic                 west_next;
  logic [1:0]           held;
  logic [1:0]           held_next;

  assign incoming = {west_pass, west_tile, west_index, west_data};
  assign capture = west_take && west_valid;
  assign sent = head_valid && res_ready;
  assign west_next = (west_valid && !west_take) || west_filling;

  // Words held after this cycle, counting a take in progress as a word
  assign held = 2'(head_valid) + 2'(spare_valid);
  assign held_next = held + 2'(west_take) - 2'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n || !stay_on) begin
      west_take <= 1'b0;
      spare_valid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      west_take <= west_next && (held_next < 2'd2);
      spare_valid <= (spare_valid && !sent) || (capture && head_valid && !sent);
      word_sent <= sent;
    end
  end

  // res_valid drops at once with the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!stay_on) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !sent) || spare_valid || capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if ((!head_valid || sent) && (spare_valid || capture)) begin
      head <= spare_valid ? spare : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && head_valid && !sent) begin
      spare <= incoming;
    end
  end

  assign res_valid = head_valid;
  assign {res_pass, res_tile, res_index, res_data} = head;

endmodule
