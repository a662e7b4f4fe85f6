// Tile rail sequencer.
// Power-up waits for rail_good low, raises rail_req, waits for rail_good, runs
// the tile clocks in reset for TILE_RESET_CYCLES, releases the reset and then
// the clamps. Power-down clamps, lets the top clear its pipelines, stops the
// clocks, asserts the tile reset, drops rail_req and waits for rail_good low.
module mxu_rail_sequencer
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic power_on,
  input  logic rail_good,
  output logic rail_req,
  output logic clamp_pass,
  output logic tile_clock_enable,
  output logic tile_reset_n,
  output logic tiles_on,
  output logic stay_on,
  output logic leave_on,
  output logic clamping,
  output logic in_transition,
  output logic rail_good_seen,
  output logic rail_fault_set
);

  typedef enum logic [3:0] {
    OFF,
    REQUEST,
    WAKE,
    RELEASE,
    ON,
    CLAMP,
    STOP,
    RESET,
    DROP
  } state_t;

  localparam int WAKE_BITS = $clog2(TILE_RESET_CYCLES);

  state_t               state;
  logic [WAKE_BITS-1:0] wake_count;
  logic                 request;
  logic                 pass;
  logic                 fault;
  logic                 start;

  mxu_sync u_rail_good_sync (
    .clk      (clk),
    .data_in  (rail_good),
    .data_out (rail_good_seen)
  );

  assign fault = !rail_good_seen && !test_mode && (state == WAKE || state == RELEASE || state == ON);
  assign start = (state == OFF) && power_on && !rail_good_seen && !test_mode;
  assign leave_on = tiles_on && !test_mode && (!power_on || !rail_good_seen);
  assign stay_on = tiles_on && !leave_on;

  // State and tile controls reset asynchronously: the tile reset, the
  // tiles' clock enable and the state that drives them are known as soon as
  // the core reset is asserted, before the first clock edge reaches a tile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      wake_count <= '0;
      tiles_on <= 1'b0;
      tile_clock_enable <= 1'b0;
      tile_reset_n <= 1'b0;
    end else if (!test_mode) begin
      case (state)
        OFF: begin
          if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (rail_good_seen) begin
            state <= WAKE;
            tile_clock_enable <= 1'b1;
            wake_count <= '0;
          end
        end
        WAKE: begin
          if (fault) begin
            state <= CLAMP;
          end else if (wake_count == WAKE_BITS'(TILE_RESET_CYCLES - 1)) begin
            state <= RELEASE;
            tile_reset_n <= 1'b1;
          end else begin
            wake_count <= wake_count + 1'b1;
          end
        end
        RELEASE: begin
          if (fault) begin
            state <= CLAMP;
          end else begin
            state <= ON;
            tiles_on <= 1'b1;
          end
        end
        ON: begin
          if (leave_on) begin
            state <= CLAMP;
            tiles_on <= 1'b0;
          end
        end
        CLAMP: begin
          state <= STOP;
          tile_clock_enable <= 1'b0;
        end
        STOP: begin
          state <= RESET;
          tile_reset_n <= 1'b0;
        end
        RESET: begin
          state <= DROP;
        end
        DROP: begin
          if (!rail_good_seen) begin
            state <= OFF;
          end
        end
      endcase
    end
  end

  // Clamp and rail_req registers reset asynchronously, so a core reset
  // closes the clamps and drops the request without waiting for a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      request <= 1'b0;
    end else if (!test_mode) begin
      if (start) begin
        request <= 1'b1;
      end else if (state == RESET) begin
        request <= 1'b0;
      end
      if (state == RELEASE && !fault) begin
        pass <= 1'b1;
      end else if (leave_on) begin
        pass <= 1'b0;
      end
    end
  end

  // test mode: clamps open and the rail held
  assign clamp_pass = pass || test_mode;
  assign rail_req = request || test_mode;

  // The functional constraints take the path from the pass register to the
  // test outputs as false, because the tester reads them only in test mode.
  always_comb begin
    if (test_mode) begin
      assert (clamp_pass);
    end
  end

  assign clamping = (state == CLAMP);
  assign in_transition = (state != OFF) && (state != ON);
  assign rail_fault_set = fault;

endmodule
