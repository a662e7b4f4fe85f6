// Core-domain register state: power-on, run-enable, events and DISCARDS.
// Commands arrive from the fabric side as one-cycle pulses with their data.
// Every field read by the register port leaves a flop here, so that each bit
// can be synchronized into clk_fab on its own.
module mxu_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  // command from the crossing: {EVENTS target, data bits 2:0}
  input  logic        command_valid,
  input  logic [3:0]  command_data,
  // sequencer
  input  logic        tiles_on,
  input  logic        stay_on,
  input  logic        leave_on,
  input  logic        in_transition,
  input  logic        rail_req,
  input  logic        rail_good_seen,
  input  logic        rail_fault_set,
  // streams
  input  logic        busy,
  input  logic        discarding,
  input  logic        discard_pulse,
  input  logic        abandoned_set,
  input  logic        framing_set,
  // controls
  output logic        power_on,
  output logic        run_enable,
  output logic        run_start,
  // register fields
  output logic [5:0]  status,
  output logic [2:0]  events,
  output logic [15:0] discards_gray
);

  logic        ctrl_command;
  logic        events_command;
  logic [15:0] discards;
  logic [15:0] discards_next;
  logic [2:0]  events_set;

  assign ctrl_command = command_valid && !command_data[3];
  assign events_command = command_valid && command_data[3];

  // CTRL
  assign run_start = ctrl_command && command_data[0] && command_data[1] && stay_on && !run_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_on <= 1'b0;
      run_enable <= 1'b0;
    end else begin
      if (ctrl_command) begin
        power_on <= command_data[0];
      end else if (leave_on || rail_fault_set) begin
        power_on <= 1'b0;
      end
      if (leave_on || rail_fault_set) begin
        run_enable <= 1'b0;
      end else if (ctrl_command) begin
        run_enable <= command_data[0] && command_data[1] && stay_on;
      end
    end
  end

  // EVENTS: a flag set in the same cycle as its clear stays set
  assign events_set = {framing_set, rail_fault_set, abandoned_set};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (events_command) begin
      events <= events_set | (events & ~command_data[2:0]);
    end else begin
      events <= events_set | events;
    end
  end

  // DISCARDS, saturating, with its Gray code from a flop
  always_comb begin
    discards_next = discards;
    if (run_start) begin
      discards_next = '0;
    end else if (discard_pulse && discards != 16'hFFFF) begin
      discards_next = discards + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards <= '0;
      discards_gray <= '0;
    end else begin
      discards <= discards_next;
      discards_gray <= discards_next ^ (discards_next >> 1);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {discarding && run_enable, busy, rail_good_seen, rail_req, in_transition, tiles_on};
    end
  end

endmodule
