module sgs_pair (
  clk,
  ring_clk,
  west_rst_n,
  east_rst_n,
  ring_rst_n,
  west_pt_tvalid,
  west_pt_tready,
  west_pt_tdata,
  west_pt_tlast,
  west_res_tvalid,
  west_res_tready,
  west_res_tdata,
  west_res_tuser,
  west_fill_arvalid,
  west_fill_arready,
  west_fill_araddr,
  west_fill_arid,
  west_fill_arlen,
  west_fill_arsize,
  west_fill_arburst,
  west_fill_rvalid,
  west_fill_rready,
  west_fill_rdata,
  west_fill_rid,
  west_fill_rresp,
  west_fill_rlast,
  east_pt_tvalid,
  east_pt_tready,
  east_pt_tdata,
  east_pt_tlast,
  east_res_tvalid,
  east_res_tready,
  east_res_tdata,
  east_res_tuser,
  east_fill_arvalid,
  east_fill_arready,
  east_fill_araddr,
  east_fill_arid,
  east_fill_arlen,
  east_fill_arsize,
  east_fill_arburst,
  east_fill_rvalid,
  east_fill_rready,
  east_fill_rdata,
  east_fill_rid,
  east_fill_rresp,
  east_fill_rlast,
  idxw_valid,
  idxw_ready,
  idxw_data,
  idxw_last,
  idxe_valid,
  idxe_ready,
  idxe_data,
  idxe_last,
  ringw_valid,
  ringw_data,
  ringe_valid,
  ringe_data,
  scan_en,
  west_scan_in,
  west_scan_out,
  east_scan_in,
  east_scan_out
);

  input          clk;
  input          ring_clk;
  input          west_rst_n;
  input          east_rst_n;
  input          ring_rst_n;

  input          west_pt_tvalid;
  output         west_pt_tready;
  input  [63:0]  west_pt_tdata;
  input          west_pt_tlast;
  output         west_res_tvalid;
  input          west_res_tready;
  output [255:0] west_res_tdata;
  output [8:0]   west_res_tuser;
  output         west_fill_arvalid;
  input          west_fill_arready;
  output [39:0]  west_fill_araddr;
  output [2:0]   west_fill_arid;
  output [7:0]   west_fill_arlen;
  output [2:0]   west_fill_arsize;
  output [1:0]   west_fill_arburst;
  input          west_fill_rvalid;
  output         west_fill_rready;
  input  [255:0] west_fill_rdata;
  input  [2:0]   west_fill_rid;
  input  [1:0]   west_fill_rresp;
  input          west_fill_rlast;

  input          east_pt_tvalid;
  output         east_pt_tready;
  input  [63:0]  east_pt_tdata;
  input          east_pt_tlast;
  output         east_res_tvalid;
  input          east_res_tready;
  output [255:0] east_res_tdata;
  output [8:0]   east_res_tuser;
  output         east_fill_arvalid;
  input          east_fill_arready;
  output [39:0]  east_fill_araddr;
  output [2:0]   east_fill_arid;
  output [7:0]   east_fill_arlen;
  output [2:0]   east_fill_arsize;
  output [1:0]   east_fill_arburst;
  input          east_fill_rvalid;
  output         east_fill_rready;
  input  [255:0] east_fill_rdata;
  input  [2:0]   east_fill_rid;
  input  [1:0]   east_fill_rresp;
  input          east_fill_rlast;

  input          idxw_valid;
  output         idxw_ready;
  input  [63:0]  idxw_data;
  input          idxw_last;
  output         idxe_valid;
  input          idxe_ready;
  output [63:0]  idxe_data;
  output         idxe_last;
  input          ringw_valid;
  input  [47:0]  ringw_data;
  output         ringe_valid;
  output [47:0]  ringe_data;

  input          scan_en;
  input  [7:0]   west_scan_in;
  output [7:0]   west_scan_out;
  input  [7:0]   east_scan_in;
  output [7:0]   east_scan_out;

  wire           index_valid;
  wire           index_ready;
  wire   [63:0]  index_data;
  wire           index_last;
  wire           ring_valid;
  wire   [47:0]  ring_data;

  sgs west (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(west_rst_n),
    .ring_rst_n(ring_rst_n),
    .pt_tvalid(west_pt_tvalid),
    .pt_tready(west_pt_tready),
    .pt_tdata(west_pt_tdata),
    .pt_tlast(west_pt_tlast),
    .res_tvalid(west_res_tvalid),
    .res_tready(west_res_tready),
    .res_tdata(west_res_tdata),
    .res_tuser(west_res_tuser),
    .fill_arvalid(west_fill_arvalid),
    .fill_arready(west_fill_arready),
    .fill_araddr(west_fill_araddr),
    .fill_arid(west_fill_arid),
    .fill_arlen(west_fill_arlen),
    .fill_arsize(west_fill_arsize),
    .fill_arburst(west_fill_arburst),
    .fill_rvalid(west_fill_rvalid),
    .fill_rready(west_fill_rready),
    .fill_rdata(west_fill_rdata),
    .fill_rid(west_fill_rid),
    .fill_rresp(west_fill_rresp),
    .fill_rlast(west_fill_rlast),
    .idxw_valid(idxw_valid),
    .idxw_ready(idxw_ready),
    .idxw_data(idxw_data),
    .idxw_last(idxw_last),
    .idxe_valid(index_valid),
    .idxe_ready(index_ready),
    .idxe_data(index_data),
    .idxe_last(index_last),
    .ringw_valid(ringw_valid),
    .ringw_data(ringw_data),
    .ringe_valid(ring_valid),
    .ringe_data(ring_data),
    .scan_en(scan_en),
    .scan_in(west_scan_in),
    .scan_out(west_scan_out)
  );

  sgs east (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(east_rst_n),
    .ring_rst_n(ring_rst_n),
    .pt_tvalid(east_pt_tvalid),
    .pt_tready(east_pt_tready),
    .pt_tdata(east_pt_tdata),
    .pt_tlast(east_pt_tlast),
    .res_tvalid(east_res_tvalid),
    .res_tready(east_res_tready),
    .res_tdata(east_res_tdata),
    .res_tuser(east_res_tuser),
    .fill_arvalid(east_fill_arvalid),
    .fill_arready(east_fill_arready),
    .fill_araddr(east_fill_araddr),
    .fill_arid(east_fill_arid),
    .fill_arlen(east_fill_arlen),
    .fill_arsize(east_fill_arsize),
    .fill_arburst(east_fill_arburst),
    .fill_rvalid(east_fill_rvalid),
    .fill_rready(east_fill_rready),
    .fill_rdata(east_fill_rdata),
    .fill_rid(east_fill_rid),
    .fill_rresp(east_fill_rresp),
    .fill_rlast(east_fill_rlast),
    .idxw_valid(index_valid),
    .idxw_ready(index_ready),
    .idxw_data(index_data),
    .idxw_last(index_last),
    .idxe_valid(idxe_valid),
    .idxe_ready(idxe_ready),
    .idxe_data(idxe_data),
    .idxe_last(idxe_last),
    .ringw_valid(ring_valid),
    .ringw_data(ring_data),
    .ringe_valid(ringe_valid),
    .ringe_data(ringe_data),
    .scan_en(scan_en),
    .scan_in(east_scan_in),
    .scan_out(east_scan_out)
  );

endmodule
