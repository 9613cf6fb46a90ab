module sgs_lanes #(
  parameter int LANES = 4,
  localparam int GROUPS = 16 / LANES,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic                  job_buf,
  input  logic [7:0]            job_fx,
  input  logic [7:0]            job_fy,
  input  logic [7:0]            job_fz,
  input  logic [7:0]            job_weight,
  input  logic [2:0]            job_acc,
  input  logic                  job_err,
  output logic                  cb_rd_buf,
  output logic [2:0]            cb_rd_group,
  input  logic [LANES*64-1:0]   cb_rd_data,
  output logic                  job_release,
  output logic                  read_error_valid,
  output logic [2:0]            read_error_acc,
  output logic                  sample_valid,
  output logic [8*GROUPS-1:0]   sample_slot,
  output logic [2:0]            sample_acc,
  output logic                  sample_last,
  output logic [LANES*20-1:0]   samples
);

  // stages: 0 select, 1 x multiply, 2 x add, 3 y multiply, 4 y add,
  // 5 z multiply, 6 z add, 7 weight multiply, 8 weight add
  localparam int STAGES = 9;
  localparam int ROUTE = 3 + GROUP_BITS + 1;

  logic job_take;
  logic read_active;
  logic read_last;
  logic [GROUP_BITS-1:0] read_group;
  logic [7:0] read_fx;
  logic [7:0] read_fy;
  logic [7:0] read_fz;
  logic [7:0] read_weight;
  logic [2:0] read_acc;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;

  // point fields beside the lanes: accumulator, channel group, last group of the point
  logic [ROUTE-1:0] select_route;
  logic [ROUTE-1:0] x_mul_route;
  logic [ROUTE-1:0] x_add_route;
  logic [ROUTE-1:0] y_mul_route;
  logic [ROUTE-1:0] y_add_route;
  logic [ROUTE-1:0] z_mul_route;
  logic [ROUTE-1:0] z_add_route;
  logic [ROUTE-1:0] weight_mul_route;
  logic [7:0] select_fx;
  logic [7:0] select_fy;
  logic [7:0] x_mul_fy;
  logic [7:0] x_add_fy;
  logic [7:0] select_fz;
  logic [7:0] x_mul_fz;
  logic [7:0] x_add_fz;
  logic [7:0] y_mul_fz;
  logic [7:0] y_add_fz;
  logic [7:0] select_weight;
  logic [7:0] x_mul_weight;
  logic [7:0] x_add_weight;
  logic [7:0] y_mul_weight;
  logic [7:0] y_add_weight;
  logic [7:0] z_mul_weight;
  logic [7:0] z_add_weight;

  // job sequencer, one channel group a cycle
  assign read_last = read_group == GROUP_BITS'(GROUPS - 1);
  assign job_ready = ~read_active | read_last;
  assign job_take = job_valid & job_ready;
  assign job_release = read_active & read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_group <= '0;
    end else begin
      read_active <= job_take | (read_active & ~read_last);
      read_group <= read_group + GROUP_BITS'(read_active);
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      cb_rd_buf <= job_buf;
      read_fx <= job_fx;
      read_fy <= job_fy;
      read_fz <= job_fz;
      read_weight <= job_weight;
      read_acc <= job_acc;
    end
  end

  assign cb_rd_group = 3'(read_group);
  assign read_error_valid = job_take & job_err;
  assign read_error_acc = job_acc;

  // stage valids and clock gates
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], read_active};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : gate
    logic enable;

    if (s == 0) begin : first
      assign enable = read_active;
    end else begin : later
      assign enable = valid[s-1];
    end

    sgs_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // point fields, stage by stage
  always_ff @(posedge stage_clk[0]) begin
    select_route <= {read_acc, read_group, read_last};
    select_fx <= read_fx;
    select_fy <= read_fy;
    select_fz <= read_fz;
    select_weight <= read_weight;
  end

  always_ff @(posedge stage_clk[1]) begin
    x_mul_route <= select_route;
    x_mul_fy <= select_fy;
    x_mul_fz <= select_fz;
    x_mul_weight <= select_weight;
  end

  always_ff @(posedge stage_clk[2]) begin
    x_add_route <= x_mul_route;
    x_add_fy <= x_mul_fy;
    x_add_fz <= x_mul_fz;
    x_add_weight <= x_mul_weight;
  end

  always_ff @(posedge stage_clk[3]) begin
    y_mul_route <= x_add_route;
    y_mul_fz <= x_add_fz;
    y_mul_weight <= x_add_weight;
  end

  always_ff @(posedge stage_clk[4]) begin
    y_add_route <= y_mul_route;
    y_add_fz <= y_mul_fz;
    y_add_weight <= y_mul_weight;
  end

  always_ff @(posedge stage_clk[5]) begin
    z_mul_route <= y_add_route;
    z_mul_weight <= y_add_weight;
  end

  always_ff @(posedge stage_clk[6]) begin
    z_add_route <= z_mul_route;
    z_add_weight <= z_mul_weight;
  end

  always_ff @(posedge stage_clk[7]) begin
    weight_mul_route <= z_add_route;
  end

  always_ff @(posedge stage_clk[8]) begin
    {sample_acc, sample_last} <= {weight_mul_route[ROUTE-1 -: 3], weight_mul_route[0]};
  end

  // accumulator slot, one-hot and ungated so that it is empty without a sample
  always_ff @(posedge clk) begin
    if (rst | ~valid[STAGES-2]) begin
      sample_slot <= '0;
    end else begin
      sample_slot <= (8*GROUPS)'(1) << weight_mul_route[ROUTE-1:1];
    end
  end

  // lanes, lane l takes channel LANES * group + l
  for (genvar l = 0; l < LANES; l++) begin : lane
    sgs_lane u_lane (
      .select_clk(stage_clk[0]),
      .x_mul_clk(stage_clk[1]),
      .x_add_clk(stage_clk[2]),
      .y_mul_clk(stage_clk[3]),
      .y_add_clk(stage_clk[4]),
      .z_mul_clk(stage_clk[5]),
      .z_add_clk(stage_clk[6]),
      .weight_mul_clk(stage_clk[7]),
      .weight_add_clk(stage_clk[8]),
      .corners(cb_rd_data[64*l +: 64]),
      .fx(select_fx),
      .fy(x_add_fy),
      .fz(y_add_fz),
      .weight(z_add_weight),
      .sample(samples[20*l +: 20])
    );
  end

  assign sample_valid = valid[STAGES-1];

endmodule
