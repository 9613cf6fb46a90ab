module sgs_event_crossing #(
  parameter int EVENTS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [EVENTS-1:0] event_pulse,
  input  logic              ring_clk,
  input  logic              ring_rst,
  output logic [EVENTS-1:0] status_set
);

  logic [EVENTS-1:0] pending;
  logic [EVENTS-1:0] request;
  logic [EVENTS-1:0] raise;
  logic [EVENTS-1:0] request_synced;
  logic [EVENTS-1:0] acknowledge;
  logic [EVENTS-1:0] acknowledge_synced;

  // Each event is held as a request level until the ring domain acknowledges it. Events
  // during a handshake wait as pending and raise the next request, so none is lost.
  // The acknowledge synchronizers never reset: after a short main reset the ring side
  // may still be acknowledging, and a new request must wait until that ends.
  for (genvar i = 0; i < EVENTS; i++) begin : bit_sync
    sgs_sync u_request_sync (
      .clk(ring_clk),
      .rst(ring_rst),
      .d(request[i]),
      .q(request_synced[i])
    );

    sgs_sync u_acknowledge_sync (
      .clk(clk),
      .rst(1'b0),
      .d(acknowledge[i]),
      .q(acknowledge_synced[i])
    );
  end

  // main side
  assign raise = ~request & ~acknowledge_synced & (pending | event_pulse);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      pending <= '0;
    end else begin
      request <= (request & ~acknowledge_synced) | raise;
      pending <= (pending | event_pulse) & ~raise;
    end
  end

  // ring side, sets STATUS on a rising request only
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= '0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign status_set = request_synced & ~acknowledge;

endmodule
