// AHB-Lite register port on clk_fab.
// Transfers complete with no wait state, or with the two-cycle ERROR response.
// Writes to CTRL and EVENTS become commands to the core domain through the
// handshake; reads of core state come through a two-flop synchronizer per bit.
// The slave leaves reset through the first cycle of an ERROR response, while
// an IDLE or BUSY data phase always gets a zero-wait OKAY.
module mxu_ahb_regs
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  // command handshake
  input  logic        command_busy,
  output logic        command_send,
  output logic [3:0]  command_data,
  // core-domain fields, from core flops
  input  logic [1:0]  core_ctrl,
  input  logic [5:0]  core_status,
  input  logic [2:0]  core_events,
  input  logic [15:0] core_discards_gray
);

  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] EVENTS_WORD = 6'h02;
  localparam logic [5:0] DISCARDS_WORD = 6'h03;
  localparam logic [5:0] ID_WORD = 6'h04;

  logic        address_phase;
  logic        command_register;
  logic        pending;
  logic        refuse;
  logic        first_error_cycle;
  logic        response_ready;
  logic        response_error;
  logic        idle_phase;
  logic        command_phase;
  logic        command_target;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // core fields
  logic [1:0]  ctrl_seen;
  logic [5:0]  status_seen;
  logic [2:0]  events_seen;
  logic [15:0] discards_gray_seen;
  logic [15:0] discards;

  mxu_sync #(
    .WIDTH (27)
  ) u_core_sync (
    .clk      (clk),
    .data_in  ({core_ctrl, core_status, core_events, core_discards_gray}),
    .data_out ({ctrl_seen, status_seen, events_seen, discards_gray_seen})
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gray
    assign discards[bit_index] = ^discards_gray_seen[15:bit_index];
  end

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign command_register = (ahb_haddr[7:2] == CTRL_WORD) || (ahb_haddr[7:2] == EVENTS_WORD);
  assign pending = command_busy || command_phase;
  assign refuse = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || (ahb_hwrite && command_register && pending);

  always_comb begin
    case (ahb_haddr[7:2])
      CTRL_WORD: read_value = {pending, 29'd0, ctrl_seen};
      STATUS_WORD: read_value = {26'd0, status_seen};
      EVENTS_WORD: read_value = {29'd0, events_seen};
      DISCARDS_WORD: read_value = {16'd0, discards};
      ID_WORD: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // Response. The reset value is the first ERROR cycle, masked until the
  // reset has ended. A high ahb_hready in a first ERROR cycle means the data
  // phase on the bus is another slave's, or an IDLE or BUSY, so the second
  // cycle is dropped.
  assign first_error_cycle = !response_ready && response_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= !(address_phase && refuse) || (first_error_cycle && !ahb_hready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b1;
    end else begin
      response_error <= (address_phase && refuse) || (first_error_cycle && !ahb_hready);
    end
  end

  // The data phase of an IDLE or BUSY to this slave is recorded without the
  // reset, so that a master parked on the slave is never stalled or refused
  // by a fabric reset. Any start value is replaced at the first ahb_hready.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      idle_phase <= ahb_hsel && !ahb_htrans[1];
    end
  end

  assign ahb_hreadyout = response_ready || idle_phase;
  assign ahb_hresp = response_error && rst_n && !idle_phase;

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_phase <= 1'b0;
      command_target <= 1'b0;
      read_data <= '0;
    end else begin
      command_phase <= address_phase && !refuse && ahb_hwrite && command_register;
      command_target <= (ahb_haddr[7:2] == EVENTS_WORD);
      read_data <= (address_phase && !refuse && !ahb_hwrite) ? read_value : '0;
    end
  end

  assign ahb_hrdata = read_data;
  assign command_send = command_phase;
  assign command_data = {command_target, ahb_hwdata[2:0]};

endmodule
