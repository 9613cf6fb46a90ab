module sgs_ring_registers #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic [3:0]  status_set,
  input  logic [31:0] points,
  input  logic [31:0] hits,
  input  logic [31:0] misses,
  input  logic [31:0] fills,
  output logic        enable,
  output logic [39:10] base
);

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] BRICK_BASE_LO = 8'h02;
  localparam logic [7:0] BRICK_BASE_HI = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] POINTS = 8'h05;
  localparam logic [7:0] HITS = 8'h06;
  localparam logic [7:0] MISSES = 8'h07;
  localparam logic [7:0] FILLS = 8'h08;

  logic [31:10] base_staged;
  logic [3:0]   status;
  logic [3:0]   status_clear;

  assign status_clear = (write & (address == STATUS)) ? write_data[3:0] : 4'd0;

  // BRICK_BASE_LO is staged and the whole base changes on the BRICK_BASE_HI write
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable <= 1'b0;
      base_staged <= '0;
      base <= '0;
    end else if (write) begin
      case (address)
        CTRL: enable <= write_data[0];
        BRICK_BASE_LO: base_staged <= write_data[31:10];
        BRICK_BASE_HI: base <= {write_data[7:0], base_staged};
        default: ;
      endcase
    end
  end

  // an event in the same cycle as a clear leaves its bit set
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_comb begin
    case (address)
      ID: read_data = {24'h534753, 4'h0, 4'(LANES)};
      CTRL: read_data = {31'd0, enable};
      BRICK_BASE_LO: read_data = {base[31:10], 10'd0};
      BRICK_BASE_HI: read_data = {24'd0, base[39:32]};
      STATUS: read_data = {28'd0, status};
      POINTS: read_data = points;
      HITS: read_data = hits;
      MISSES: read_data = misses;
      FILLS: read_data = fills;
      default: read_data = 32'd0;
    endcase
  end

endmodule
