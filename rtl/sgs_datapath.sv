module sgs_datapath #(
  parameter int LANES = 4,
  localparam int GROUPS = 16 / LANES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                load_block,
  input  logic                pt_tvalid,
  output logic                pt_tready,
  input  logic [63:0]         pt_tdata,
  input  logic                pt_tlast,
  output logic                res_tvalid,
  input  logic                res_tready,
  output logic [255:0]        res_tdata,
  output logic [8:0]          res_tuser,
  input  logic                mem_credit,
  output logic                point_valid,
  output logic [15:0]         point_x,
  output logic [15:0]         point_y,
  output logic [15:0]         point_z,
  output logic [7:0]          point_weight,
  output logic [2:0]          point_acc,
  input  logic                job_valid,
  output logic                job_ready,
  input  logic                job_buf,
  input  logic [7:0]          job_fx,
  input  logic [7:0]          job_fy,
  input  logic [7:0]          job_fz,
  input  logic [7:0]          job_weight,
  input  logic [2:0]          job_acc,
  input  logic                job_err,
  output logic                cb_rd_buf,
  output logic [2:0]          cb_rd_group,
  input  logic [LANES*64-1:0] cb_rd_data,
  output logic                job_release,
  output logic                ev_point,
  output logic                ev_group_err
);

  logic read_error_valid;
  logic [2:0] read_error_acc;
  logic sample_valid;
  logic [8*GROUPS-1:0] sample_slot;
  logic [2:0] sample_acc;
  logic sample_last;
  logic [LANES*20-1:0] samples;
  logic [7:0] group_release;
  logic [7:0] group_done;
  logic [63:0] group_tags;
  logic [7:0] group_error;
  logic [7:0] group_read_error;
  logic [7:0] drain;
  logic [351:0] drain_sums;

  sgs_intake u_intake (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .load_block(load_block),
    .mem_credit(mem_credit),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .point_valid(point_valid),
    .point_x(point_x),
    .point_y(point_y),
    .point_z(point_z),
    .point_weight(point_weight),
    .point_acc(point_acc),
    .ev_point(ev_point),
    .read_error_valid(read_error_valid),
    .read_error_acc(read_error_acc),
    .retire_valid(sample_valid & sample_last),
    .retire_acc(sample_acc),
    .group_release(group_release),
    .group_done(group_done),
    .group_tags(group_tags),
    .group_error(group_error),
    .group_read_error(group_read_error)
  );

  sgs_lanes #(
    .LANES(LANES)
  ) u_lanes (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_buf(job_buf),
    .job_fx(job_fx),
    .job_fy(job_fy),
    .job_fz(job_fz),
    .job_weight(job_weight),
    .job_acc(job_acc),
    .job_err(job_err),
    .cb_rd_buf(cb_rd_buf),
    .cb_rd_group(cb_rd_group),
    .cb_rd_data(cb_rd_data),
    .job_release(job_release),
    .read_error_valid(read_error_valid),
    .read_error_acc(read_error_acc),
    .sample_valid(sample_valid),
    .sample_slot(sample_slot),
    .sample_acc(sample_acc),
    .sample_last(sample_last),
    .samples(samples)
  );

  sgs_accumulators #(
    .LANES(LANES)
  ) u_accumulators (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .add_slot(sample_slot),
    .add_samples(samples),
    .clear(group_release),
    .read_select(drain),
    .read_sums(drain_sums)
  );

  sgs_result u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .group_done(group_done),
    .group_tags(group_tags),
    .group_error(group_error),
    .group_read_error(group_read_error),
    .drain(drain),
    .drain_sums(drain_sums),
    .group_release(group_release),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .ev_group_err(ev_group_err)
  );

endmodule
