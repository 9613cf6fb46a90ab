module sgs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [255:0] res_tdata,
  output logic [8:0]   res_tuser,
  output logic         fill_arvalid,
  input  logic         fill_arready,
  output logic [39:0]  fill_araddr,
  output logic [2:0]   fill_arid,
  output logic [7:0]   fill_arlen,
  output logic [2:0]   fill_arsize,
  output logic [1:0]   fill_arburst,
  input  logic         fill_rvalid,
  output logic         fill_rready,
  input  logic [255:0] fill_rdata,
  input  logic [2:0]   fill_rid,
  input  logic [1:0]   fill_rresp,
  input  logic         fill_rlast,
  input  logic         idxw_valid,
  output logic         idxw_ready,
  input  logic [63:0]  idxw_data,
  input  logic         idxw_last,
  output logic         idxe_valid,
  input  logic         idxe_ready,
  output logic [63:0]  idxe_data,
  output logic         idxe_last,
  input  logic         ringw_valid,
  input  logic [47:0]  ringw_data,
  output logic         ringe_valid,
  output logic [47:0]  ringe_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               rst;
  logic               main_released;
  logic               ring_rst;

  logic               pt_tready_core;
  logic               res_tvalid_core;
  logic               fill_arvalid_core;
  logic               fill_rready_core;
  logic               idxw_ready_core;
  logic               idxe_valid_core;

  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_last;
  logic               loader_ready;
  logic               head_take;

  logic               frame_start;
  logic               load_block;
  logic               dir_we;
  logic [1:0]         dir_word;
  logic [63:0]        dir_wdata;
  logic               dir_clear;
  logic               leaf_we;
  logic [8:0]         leaf_waddr;
  logic [63:0]        leaf_wdata;
  logic               mem_idle;

  logic               enable;
  logic [39:10]       base;
  logic               base_valid;

  logic               point_valid;
  logic [15:0]        point_x;
  logic [15:0]        point_y;
  logic [15:0]        point_z;
  logic [7:0]         point_weight;
  logic [2:0]         point_acc;
  logic               mem_credit;

  logic               job_valid;
  logic               job_ready;
  logic               job_buf;
  logic [7:0]         job_fx;
  logic [7:0]         job_fy;
  logic [7:0]         job_fz;
  logic [7:0]         job_weight;
  logic [2:0]         job_acc;
  logic               job_err;
  logic               cb_rd_buf;
  logic [2:0]         cb_rd_group;
  logic [LANES*64-1:0] cb_rd_data;
  logic               job_release;

  logic               ev_point;
  logic               ev_hit;
  logic               ev_miss;
  logic               ev_fill;
  logic               ev_stray;
  logic               ev_rerr;
  logic               ev_load_err;
  logic               ev_group_err;

  logic               register_write;
  logic [7:0]         register_address;
  logic [31:0]        register_write_data;
  logic [31:0]        register_read_data;
  logic               ring_enable;
  logic [39:10]       ring_base;
  logic [3:0]         status_set;
  logic [31:0]        points;
  logic [31:0]        hits;
  logic [31:0]        misses;
  logic [31:0]        fills;

  // resets
  sgs_reset_sync u_main_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .released(main_released)
  );

  sgs_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst),
    .released()
  );

  // index load pass-through
  sgs_index_pass u_index_pass (
    .clk(clk),
    .rst(rst),
    .idxw_valid(idxw_valid),
    .idxw_ready(idxw_ready_core),
    .idxw_data(idxw_data),
    .idxw_last(idxw_last),
    .idxe_valid(idxe_valid_core),
    .idxe_ready(idxe_ready),
    .idxe_data(idxe_data),
    .idxe_last(idxe_last),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .loader_ready(loader_ready),
    .head_take(head_take)
  );

  sgs_index_loader u_index_loader (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .loader_ready(loader_ready),
    .head_take(head_take),
    .mem_idle(mem_idle),
    .base_valid(base_valid),
    .frame_start(frame_start),
    .load_block(load_block),
    .dir_we(dir_we),
    .dir_word(dir_word),
    .dir_wdata(dir_wdata),
    .dir_clear(dir_clear),
    .leaf_we(leaf_we),
    .leaf_waddr(leaf_waddr),
    .leaf_wdata(leaf_wdata),
    .ev_load_err(ev_load_err)
  );

  // memory system
  sgs_mem #(
    .LANES(LANES)
  ) u_mem (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dir_we(dir_we),
    .dir_word(dir_word),
    .dir_wdata(dir_wdata),
    .dir_clear(dir_clear),
    .leaf_we(leaf_we),
    .leaf_waddr(leaf_waddr),
    .leaf_wdata(leaf_wdata),
    .frame_start(frame_start),
    .base_in(base),
    .mem_idle(mem_idle),
    .point_valid(point_valid),
    .point_x(point_x),
    .point_y(point_y),
    .point_z(point_z),
    .point_weight(point_weight),
    .point_acc(point_acc),
    .offer_valid(pt_tvalid),
    .offer_data(pt_tdata[47:0]),
    .mem_credit(mem_credit),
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
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_fill(ev_fill),
    .ev_stray(ev_stray),
    .ev_rerr(ev_rerr),
    .fill_arvalid(fill_arvalid_core),
    .fill_arready(fill_arready),
    .fill_araddr(fill_araddr),
    .fill_arid(fill_arid),
    .fill_arlen(fill_arlen),
    .fill_arsize(fill_arsize),
    .fill_arburst(fill_arburst),
    .fill_rvalid(fill_rvalid),
    .fill_rready(fill_rready_core),
    .fill_rdata(fill_rdata),
    .fill_rid(fill_rid),
    .fill_rresp(fill_rresp),
    .fill_rlast(fill_rlast)
  );

  // intake, lanes, accumulators and results
  sgs_datapath #(
    .LANES(LANES)
  ) u_datapath (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(enable),
    .load_block(load_block),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready_core),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .res_tvalid(res_tvalid_core),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .mem_credit(mem_credit),
    .point_valid(point_valid),
    .point_x(point_x),
    .point_y(point_y),
    .point_z(point_z),
    .point_weight(point_weight),
    .point_acc(point_acc),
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
    .ev_point(ev_point),
    .ev_group_err(ev_group_err)
  );

  // configuration ring
  sgs_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ringw_valid(ringw_valid),
    .ringw_data(ringw_data),
    .ringe_valid(ringe_valid),
    .ringe_data(ringe_data),
    .register_write(register_write),
    .register_address(register_address),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data)
  );

  sgs_ring_registers #(
    .LANES(LANES)
  ) u_ring_registers (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .write(register_write),
    .address(register_address),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .status_set(status_set),
    .points(points),
    .hits(hits),
    .misses(misses),
    .fills(fills),
    .enable(ring_enable),
    .base(ring_base)
  );

  // clock domain crossings
  sgs_config_crossing u_config_crossing (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_enable(ring_enable),
    .ring_base(ring_base),
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .base(base),
    .base_valid(base_valid)
  );

  sgs_event_crossing u_event_crossing (
    .clk(clk),
    .rst(rst),
    .event_pulse({ev_group_err, ev_load_err, ev_rerr, ev_stray}),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .status_set(status_set)
  );

  sgs_counter_crossing u_counter_crossing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ev_point(ev_point),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_fill(ev_fill),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .points(points),
    .hits(hits),
    .misses(misses),
    .fills(fills)
  );

  // port gates
  // The fill port shares rst_n with its NoC side as ARESETn, so its valid and ready fall with
  // the pin. The other handshake partners run on their own resets, so their outputs fall only
  // at a clk edge, from the same edge as the internal reset.
  assign fill_arvalid = fill_arvalid_core & rst_n;
  assign fill_rready = fill_rready_core & rst_n;
  assign pt_tready = pt_tready_core & main_released;
  assign res_tvalid = res_tvalid_core & main_released;
  assign idxw_ready = idxw_ready_core & main_released;
  assign idxe_valid = idxe_valid_core & main_released;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
