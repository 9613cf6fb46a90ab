module sgs_lane (
  input  logic               select_clk,
  input  logic               x_mul_clk,
  input  logic               x_add_clk,
  input  logic               y_mul_clk,
  input  logic               y_add_clk,
  input  logic               z_mul_clk,
  input  logic               z_add_clk,
  input  logic               weight_mul_clk,
  input  logic               weight_add_clk,
  input  logic [63:0]        corners,
  input  logic [7:0]         fx,
  input  logic [7:0]         fy,
  input  logic [7:0]         fz,
  input  logic [7:0]         weight,
  output logic signed [19:0] sample
);

  logic [63:0] corners_q;
  logic signed [11:0] x_result [4];
  logic signed [11:0] y_result [2];
  logic signed [11:0] z_result;
  logic [19:0] row [8];
  logic [19:0] sum [6];
  logic [19:0] carry [6];
  logic [19:0] sum_q;
  logic [19:0] carry_q;

  // selected channel
  always_ff @(posedge select_clk) begin
    corners_q <= corners;
  end

  // x level, corner pair 2m and 2m + 1 with m = 2k + j
  for (genvar m = 0; m < 4; m++) begin : x_level
    sgs_lerp #(
      .FRAC(0)
    ) u_lerp (
      .mul_clk(x_mul_clk),
      .add_clk(x_add_clk),
      .a(corners_q[16*m +: 8]),
      .b(corners_q[16*m+8 +: 8]),
      .f(fx),
      .result(x_result[m])
    );
  end

  // y level
  for (genvar k = 0; k < 2; k++) begin : y_level
    sgs_lerp #(
      .FRAC(4)
    ) u_lerp (
      .mul_clk(y_mul_clk),
      .add_clk(y_add_clk),
      .a(x_result[2*k]),
      .b(x_result[2*k+1]),
      .f(fy),
      .result(y_result[k])
    );
  end

  // z level
  sgs_lerp #(
    .FRAC(4)
  ) u_z_lerp (
    .mul_clk(z_mul_clk),
    .add_clk(z_add_clk),
    .a(y_result[0]),
    .b(y_result[1]),
    .f(fz),
    .result(z_result)
  );

  // weight, exact in 20 bits
  for (genvar i = 0; i < 8; i++) begin : select
    assign row[i] = weight[i] ? 20'(z_result) << i : 20'b0;
  end

  assign sum[0] = row[0] ^ row[1] ^ row[2];
  assign carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum[1] = row[3] ^ row[4] ^ row[5];
  assign carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum[2] = sum[0] ^ carry[0] ^ sum[1];
  assign carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
  assign sum[3] = carry[1] ^ row[6] ^ row[7];
  assign carry[3] = ((carry[1] & row[6]) | (carry[1] & row[7]) | (row[6] & row[7])) << 1;
  assign sum[4] = sum[2] ^ carry[2] ^ sum[3];
  assign carry[4] = ((sum[2] & carry[2]) | (sum[2] & sum[3]) | (carry[2] & sum[3])) << 1;
  assign sum[5] = sum[4] ^ carry[4] ^ carry[3];
  assign carry[5] = ((sum[4] & carry[4]) | (sum[4] & carry[3]) | (carry[4] & carry[3])) << 1;

  always_ff @(posedge weight_mul_clk) begin
    sum_q <= sum[5];
    carry_q <= carry[5];
  end

  always_ff @(posedge weight_add_clk) begin
    sample <= sum_q + carry_q;
  end

endmodule
