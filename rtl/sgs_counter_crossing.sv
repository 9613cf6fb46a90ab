module sgs_counter_crossing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_point,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_fill,
  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic [31:0] points,
  output logic [31:0] hits,
  output logic [31:0] misses,
  output logic [31:0] fills
);

  logic [3:0]        count_event;
  logic [3:0]        count_clk;
  logic              hold_load;
  logic              hold_clk;
  logic [3:0][31:0]  snapshot_hold;
  logic              request;
  logic              acknowledge_synced;
  logic              request_synced;
  logic              acknowledge;
  logic              capture;
  logic              stale;
  logic              copy_clk;
  logic [3:0][31:0]  snapshot;

  // counters
  assign count_event = {ev_fill, ev_miss, ev_hit, ev_point};

  for (genvar i = 0; i < 4; i++) begin : counter
    logic [31:0] value;

    sgs_clock_gate u_gate (
      .clk(clk),
      .enable(count_event[i] | rst),
      .scan_en(scan_en),
      .gated_clk(count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end
  end

  // main side
  // Neither the hold register nor request is reset by a main reset, so that the hold never
  // changes between a toggle of request and the ring side's acknowledge of it. The hold is
  // only loaded again once the acknowledge has come back, reset or not.
  sgs_sync u_acknowledge_sync (
    .clk(clk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  assign hold_load = ~rst & (acknowledge_synced == request);

  sgs_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    snapshot_hold <= {counter[3].value, counter[2].value, counter[1].value, counter[0].value};
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      request <= ~request;
    end
  end

  // ring side
  // The first request after a ring reset may carry a hold loaded before or during the
  // reset, so it is acknowledged without a copy.
  sgs_sync u_request_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced ^ acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
      stale <= 1'b1;
    end else begin
      acknowledge <= request_synced;
      if (capture) begin
        stale <= 1'b0;
      end
    end
  end

  sgs_clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable((capture & ~stale) | ring_rst),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot_hold;
    end
  end

  assign points = snapshot[0];
  assign hits = snapshot[1];
  assign misses = snapshot[2];
  assign fills = snapshot[3];

endmodule
