module sgs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ringw_valid,
  input  logic [47:0] ringw_data,
  output logic        ringe_valid,
  output logic [47:0] ringe_data,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  logic        pin_valid;
  logic [47:0] pin_data;
  logic        pin_live;
  logic        frame_valid;
  logic [3:0]  hop;
  logic        write;
  logic        response;
  logic        serve;
  logic [47:0] frame_next;

  // pin registers
  // No reset here, to keep the pins free of gates. pin_live drops a frame that arrived
  // while the domain was in reset.
  always_ff @(posedge ring_clk) begin
    pin_valid <= ringw_valid;
    pin_data <= ringw_data;
    pin_live <= ~ring_rst;
  end

  // frame fields
  assign frame_valid = pin_valid & pin_live;
  assign hop = pin_data[47:44];
  assign write = pin_data[43];
  assign response = pin_data[42];
  assign serve = ~response & (hop == 4'd0);

  assign register_address = pin_data[39:32];
  assign register_write_data = pin_data[31:0];
  assign register_write = frame_valid & serve & write;

  // serve, forward or count down
  always_comb begin
    if (response) begin
      frame_next = pin_data;
    end else if (hop != 4'd0) begin
      frame_next = {hop - 4'd1, pin_data[43:0]};
    end else if (write) begin
      frame_next = {pin_data[47:43], 1'b1, pin_data[41:0]};
    end else begin
      frame_next = {pin_data[47:43], 1'b1, pin_data[41:32], register_read_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ringe_valid <= 1'b0;
    end else begin
      ringe_valid <= frame_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ringe_data <= frame_next;
  end

endmodule
