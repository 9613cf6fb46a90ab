module sgs_corner_buffer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 capture,
  input  logic [2:0]           parity,
  input  logic [7:0]           zero,
  input  logic [7:0][127:0]    macro_data,
  input  logic [7:0]           fx_in,
  input  logic [7:0]           fy_in,
  input  logic [7:0]           fz_in,
  input  logic [7:0]           weight_in,
  input  logic [2:0]           acc_in,
  input  logic                 err_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           group,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES*64-1:0]  group_data,
  output logic [7:0]           fx,
  output logic [7:0]           fy,
  output logic [7:0]           fz,
  output logic [7:0]           weight,
  output logic [2:0]           acc,
  output logic                 err
);

  localparam int GROUPS = 16 / LANES;

  logic buffer_clk;

  sgs_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // corner p = 4k + 2j + i lies in macro p ^ parity
  logic [7:0][127:0] corner_q;

  for (genvar p = 0; p < 8; p++) begin : g_corner
    always_ff @(posedge buffer_clk) begin
      corner_q[p] <= zero[p] ? 128'd0 : macro_data[3'(p) ^ parity];
    end
  end

  always_ff @(posedge buffer_clk) begin
    fx <= fx_in;
    fy <= fy_in;
    fz <= fz_in;
    weight <= weight_in;
    acc <= acc_in;
    err <= err_in;
  end

  // lane l reads channel LANES * group + l of all eight corners
  logic [GROUPS-1:0][LANES*64-1:0] by_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar p = 0; p < 8; p++) begin : g_corner
        assign by_group[g][64*l + 8*p +: 8] = corner_q[p][8*(LANES*g + l) +: 8];
      end
    end
  end

  assign group_data = by_group[group[$clog2(GROUPS)-1:0]];

endmodule
