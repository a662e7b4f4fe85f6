// Command crossing from clk_fab to clk_core.
// The source holds the data and raises request; the destination sees request
// through a synchronizer, takes the data for one cycle and raises acknowledge,
// which the source sees through its own synchronizer before it drops request.
// The source reads busy until acknowledge has fallen again.
module mxu_cdc_handshake #(
  parameter int WIDTH = 4
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             busy,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             receive,
  output logic [WIDTH-1:0] receive_data
);

  logic             request;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic [3:0]       request_history;
  logic             request_seen;
  logic             acknowledge;

  // source side

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The held data has no reset, so a fabric reset never changes it under a
  // request that the destination may still be taking.
  always_ff @(posedge source_clk) begin
    if (send) begin
      held_data <= send_data;
    end
  end

  // Stay busy for four cycles after request falls. A request cut short by a
  // fabric reset can still be acknowledged about three cycles later, and that
  // acknowledge must not be taken for the next command's.
  always_ff @(posedge source_clk) begin
    request_history <= {request_history[2:0], request};
  end

  assign busy = request || acknowledge_seen || (request_history != '0);

  mxu_sync u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // destination side
  mxu_sync u_request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign receive = request_seen && !acknowledge && destination_rst_n;
  assign receive_data = held_data;

endmodule
