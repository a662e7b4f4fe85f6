// Result output stage at the east edge.
// A head register drives res_* straight from flops, and a spare entry takes
// a word that arrives while the head is held. It takes a word from the last
// merge stage only when it is sure to have room in the next cycle. res_ready
// reaches the count and the head's load enable; the head's data select
// follows the held count and the merge side alone. The registers load
// through enables rather than clock gates, so that the top's register tree
// has no gated branch.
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

  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] spare;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] head_next;
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic                  capture;
  logic                  sent;
  logic                  west_next;
  logic                  clear;
  logic                  head_load;

  assign incoming = {west_pass, west_tile, west_index, west_data};
  assign capture = west_take && west_valid;
  assign sent = res_valid && res_ready;
  assign west_next = (west_valid && !west_take) || west_filling;
  assign clear = !rst_n || !stay_on;

  // words held after this cycle, counting a take in progress as a word
  assign held_next = held + 2'(west_take) - 2'(sent);

  always_ff @(posedge clk) begin
    if (clear) begin
      west_take <= 1'b0;
    end else begin
      west_take <= west_next && (held_next < 2'd2);
    end
  end

  // A word sent in the last cycle before the clamp still leaves the cluster
  // and must reach the count of words owed, so only the reset clears this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
    end else begin
      word_sent <= sent;
    end
  end

  // res_valid drops at once with the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
      res_valid <= 1'b0;
    end else if (!stay_on) begin
      held <= 2'd0;
      res_valid <= 1'b0;
    end else begin
      held <= held + 2'(capture) - 2'(sent);
      res_valid <= (held + 2'(capture) - 2'(sent)) != 2'd0;
    end
  end

  // A take always finds the stage with at most one word, so the spare loads
  // on every take into a held head; with a send in the same cycle the word
  // goes to the head as well and the spare is left unused.
  always_ff @(posedge clk) begin
    if (capture && held != 2'd0) begin
      spare <= incoming;
    end
  end

  // The head reads as zero while no word is held, and after a reset or a
  // power-down.
  assign head_load = clear || sent || (capture && held == 2'd0);

  always_comb begin
    if (clear) begin
      head_next = '0;
    end else if (held == 2'd2) begin
      head_next = spare;
    end else if (capture) begin
      head_next = incoming;
    end else begin
      head_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

  assign {res_pass, res_tile, res_index, res_data} = head;

endmodule
