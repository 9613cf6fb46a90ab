module sgs_config_crossing (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_enable,
  input  logic [39:10] ring_base,
  input  logic         clk,
  input  logic         rst,
  output logic         enable,
  output logic [39:10] base,
  output logic         base_valid
);

  logic         request;
  logic [30:0]  bundle_hold;
  logic         acknowledge_synced;
  logic         request_synced;
  logic         acknowledge;
  logic         capture;

  // Neither synchronizer is reset, so that each side sees the other's true state as
  // soon as its own reset ends.

  // ring side, reloads the bundle each time the last one has been acknowledged
  sgs_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (acknowledge_synced == request) begin
      request <= ~request;
      bundle_hold <= {ring_enable, ring_base};
    end
  end

  // main side
  // In reset the acknowledge follows the request without taking the bundle, so that only
  // a toggle that arrives after reset is taken. A short main reset can pass unseen by the
  // ring domain, which may then still be answering a toggle from before it.
  sgs_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced ^ acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      base <= '0;
      base_valid <= 1'b0;
    end else if (capture) begin
      enable <= bundle_hold[30];
      base <= bundle_hold[29:0];
      base_valid <= 1'b1;
    end
  end

endmodule
