// Result output stage at the east edge.
// A two-entry buffer with write and read pointers; res_* come from the entry
// under the read pointer. It takes a word from the last merge stage only when
// it is sure to have room in the next cycle, so res_ready reaches only the
// pointer and the count of this stage.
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

  logic [ENTRY_BITS-1:0] entry [2];
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            held;
  logic [1:0]            held_next;
  logic                  capture;
  logic                  sent;
  logic                  west_next;

  assign incoming = {west_pass, west_tile, west_index, west_data};
  assign capture = west_take && west_valid;
  assign sent = (held != 2'd0) && res_ready;
  assign west_next = (west_valid && !west_take) || west_filling;

  // words held after this cycle, counting a take in progress as a word
  assign held_next = held + 2'(west_take) - 2'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n || !stay_on) begin
      west_take <= 1'b0;
      word_sent <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      west_take <= west_next && (held_next < 2'd2);
      word_sent <= sent;
      write_pointer <= write_pointer ^ capture;
      read_pointer <= read_pointer ^ sent;
    end
  end

  // res_valid drops at once with the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else if (!stay_on) begin
      held <= 2'd0;
    end else begin
      held <= held + 2'(capture) - 2'(sent);
    end
  end

  // Entries load from the merge side alone, so res_ready, which arrives
  // late, steers only the pointer and the count.
  always_ff @(posedge clk) begin
    if (capture && !write_pointer) begin
      entry[0] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && write_pointer) begin
      entry[1] <= incoming;
    end
  end

  // the payload reads as zero while no word is held
  assign head = (held != 2'd0) ? entry[read_pointer] : '0;

  assign res_valid = (held != 2'd0);
  assign {res_pass, res_tile, res_index, res_data} = head;

endmodule
