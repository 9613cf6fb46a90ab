module sgs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic released
);

  logic sync_first;
  logic sync_second;

  // plain flops, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // a low-fanout copy of the second stage for the port gates
  always_ff @(posedge clk) begin
    released <= sync_first;
  end

  assign rst = ~sync_second;

endmodule
