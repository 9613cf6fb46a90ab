module sgs_lerp #(
  parameter int FRAC = 0
) (
  input  logic                   mul_clk,
  input  logic                   add_clk,
  input  logic signed [FRAC+7:0] a,
  input  logic signed [FRAC+7:0] b,
  input  logic        [7:0]      f,
  output logic signed [11:0]     result
);

  // a + (b - a) f always lies between a and b, so with FRAC + 8 fraction bits
  // it is exact modulo 2^(FRAC + 16), the width of every row and sum below
  localparam int WIDTH = FRAC + 16;
  localparam int DROP = FRAC + 4;

  logic [WIDTH-1:0] row [9];
  logic [WIDTH-1:0] sum [7];
  logic [WIDTH-1:0] carry [7];
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] exact;
  logic round_up;

  // 256 a + (b - a) f = a + sum of 2^i (f[i] ? b : a), so no subtraction comes first
  for (genvar i = 0; i < 8; i++) begin : select
    assign row[i] = WIDTH'(f[i] ? b : a) << i;
  end

  assign row[8] = WIDTH'(a);

  // carry-save reduction, nine rows to two
  assign sum[0] = row[0] ^ row[1] ^ row[2];
  assign carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum[1] = row[3] ^ row[4] ^ row[5];
  assign carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum[2] = row[6] ^ row[7] ^ row[8];
  assign carry[2] = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
  assign sum[3] = sum[0] ^ carry[0] ^ sum[1];
  assign carry[3] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
  assign sum[4] = carry[1] ^ sum[2] ^ carry[2];
  assign carry[4] = ((carry[1] & sum[2]) | (carry[1] & carry[2]) | (sum[2] & carry[2])) << 1;
  assign sum[5] = sum[3] ^ carry[3] ^ sum[4];
  assign carry[5] = ((sum[3] & carry[3]) | (sum[3] & sum[4]) | (carry[3] & sum[4])) << 1;
  assign sum[6] = sum[5] ^ carry[5] ^ carry[4];
  assign carry[6] = ((sum[5] & carry[5]) | (sum[5] & carry[4]) | (carry[5] & carry[4])) << 1;

  always_ff @(posedge mul_clk) begin
    sum_q <= sum[6];
    carry_q <= carry[6];
  end

  // add and round half to even
  assign exact = sum_q + carry_q;
  assign round_up = exact[DROP-1] & ((|exact[DROP-2:0]) | exact[DROP]);

  always_ff @(posedge add_clk) begin
    result <= exact[WIDTH-1:DROP] + {11'b0, round_up};
  end

endmodule
