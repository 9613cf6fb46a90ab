module sgs_result (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [7:0]    group_done,
  input  logic [63:0]   group_tags,
  input  logic [7:0]    group_error,
  input  logic [7:0]    group_read_error,
  output logic [7:0]    drain,
  input  logic [351:0]  drain_sums,
  output logic [7:0]    group_release,
  output logic          res_tvalid,
  input  logic          res_tready,
  output logic [255:0]  res_tdata,
  output logic [8:0]    res_tuser,
  output logic          ev_group_err
);

  logic drain_valid;
  logic load;
  logic result_clk;
  logic [255:0] values;
  logic [8:0] user;
  logic drain_group_error;
  logic result_group_error;

  // a completed group is picked a cycle ahead, so its sums reach the rounding from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else if (drain_valid) begin
      drain_valid <= ~load;
    end else begin
      drain_valid <= |group_done;
    end
  end

  // lowest completed accumulator, one-hot
  always_ff @(posedge clk) begin
    if (!drain_valid) begin
      drain <= group_done & ~(group_done - 8'd1);
    end
  end

  assign load = drain_valid & (~res_tvalid | res_tready);
  assign group_release = drain & {8{load}};

  // round half to even to 8 fraction bits, saturate to int16
  for (genvar c = 0; c < 16; c++) begin : channel
    logic [21:0] sum;
    logic round_up;
    logic above;
    logic below;

    assign sum = drain_sums[22*c +: 22];
    assign round_up = sum[3] & ((|sum[2:0]) | sum[4]);
    assign above = ~sum[21] & (sum[20] | sum[19] | ((&sum[18:4]) & round_up));
    assign below = sum[21] & ~(sum[20] & sum[19]);

    always_comb begin
      if (above) begin
        values[16*c +: 16] = 16'h7fff;
      end else if (below) begin
        values[16*c +: 16] = 16'h8000;
      end else begin
        values[16*c +: 16] = sum[19:4] + {15'b0, round_up};
      end
    end
  end

  // tags and flags of the drained group
  always_comb begin
    user = '0;
    drain_group_error = 1'b0;
    for (int a = 0; a < 8; a++) begin
      if (drain[a]) begin
        user = user | {group_error[a] | group_read_error[a], group_tags[8*a +: 8]};
        drain_group_error = drain_group_error | group_error[a];
      end
    end
  end

  // result register
  sgs_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_tdata <= values;
    res_tuser <= user;
    result_group_error <= drain_group_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
    end else if (load) begin
      res_tvalid <= 1'b1;
    end else if (res_tready) begin
      res_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_group_err <= 1'b0;
    end else begin
      ev_group_err <= res_tvalid & res_tready & result_group_error;
    end
  end

endmodule
