module sgs_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= d;
      sync_second <= sync_first;
    end
  end

  assign q = sync_second;

endmodule
