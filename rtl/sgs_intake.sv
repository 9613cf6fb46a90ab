module sgs_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        load_block,
  input  logic        mem_credit,
  input  logic        pt_tvalid,
  output logic        pt_tready,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tlast,
  output logic        point_valid,
  output logic [15:0] point_x,
  output logic [15:0] point_y,
  output logic [15:0] point_z,
  output logic [7:0]  point_weight,
  output logic [2:0]  point_acc,
  output logic        ev_point,
  input  logic        read_error_valid,
  input  logic [2:0]  read_error_acc,
  input  logic        retire_valid,
  input  logic [2:0]  retire_acc,
  input  logic [7:0]  group_release,
  output logic [7:0]  group_done,
  output logic [63:0] group_tags,
  output logic [7:0]  group_error,
  output logic [7:0]  group_read_error
);

  logic [7:0] busy;
  logic [2:0] free_acc;
  logic open;
  logic [2:0] open_acc;
  logic accept;
  logic [2:0] accept_acc;
  logic [7:0] point_tag;
  logic point_first;
  logic point_last;
  logic [2:0] count;
  logic [2:0] count_next;
  logic mismatch;
  logic mismatch_next;
  logic [7:0] first_tag;

  // lowest free accumulator
  always_comb begin
    free_acc = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!busy[i]) begin
        free_acc = 3'(i);
      end
    end
  end

  // acceptance
  assign pt_tready = ~rst & enable & ~load_block & mem_credit & (open | ~&busy);
  assign accept = pt_tvalid & pt_tready;
  assign accept_acc = open ? open_acc : free_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (accept) begin
      open <= ~pt_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      open_acc <= accept_acc;
    end
  end

  // point register, qualified by point_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    point_x <= pt_tdata[15:0];
    point_y <= pt_tdata[31:16];
    point_z <= pt_tdata[47:32];
    point_weight <= pt_tdata[55:48];
    point_tag <= pt_tdata[63:56];
    point_acc <= accept_acc;
    point_first <= ~open;
    point_last <= pt_tlast;
  end

  assign ev_point = point_valid;

  // point count of the open group, held at five because any count past four is an error
  always_comb begin
    if (point_first) begin
      count_next = 3'd1;
    end else if (count == 3'd5) begin
      count_next = 3'd5;
    end else begin
      count_next = count + 3'd1;
    end
  end

  assign mismatch_next = ~point_first & (mismatch | (point_tag != first_tag));

  always_ff @(posedge clk) begin
    if (point_valid) begin
      count <= count_next;
      mismatch <= mismatch_next;
    end
    if (point_valid & point_first) begin
      first_tag <= point_tag;
    end
  end

  // group table, one entry per accumulator
  for (genvar a = 0; a < 8; a++) begin : entry
    logic opening;
    logic adding;
    logic retiring;
    logic releasing;
    logic closed;
    logic [5:0] outstanding;
    logic [7:0] tag;

    assign opening = accept & ~open & (free_acc == 3'(a));
    assign adding = point_valid & (point_acc == 3'(a));
    assign retiring = retire_valid & (retire_acc == 3'(a));
    assign releasing = group_release[a];

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[a] <= 1'b0;
      end else if (opening) begin
        busy[a] <= 1'b1;
      end else if (releasing) begin
        busy[a] <= 1'b0;
      end
    end

    // closed and outstanding count follow the point register, a cycle after busy
    always_ff @(posedge clk) begin
      if (rst | releasing) begin
        closed <= 1'b0;
      end else if (adding & point_last) begin
        closed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding <= '0;
      end else if (adding & ~retiring) begin
        outstanding <= outstanding + 6'd1;
      end else if (retiring & ~adding) begin
        outstanding <= outstanding - 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (adding & point_first) begin
        tag <= point_tag;
      end
      if (adding & point_last) begin
        group_error[a] <= (count_next != 3'd4) | mismatch_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | releasing) begin
        group_read_error[a] <= 1'b0;
      end else if (read_error_valid & (read_error_acc == 3'(a))) begin
        group_read_error[a] <= 1'b1;
      end
    end

    assign group_done[a] = busy[a] & closed & (outstanding == 6'd0);
    assign group_tags[8*a +: 8] = tag;

    no_overflow: assert property (@(posedge clk) disable iff (rst) !adding || outstanding != 6'h3f);
    no_stray_retire: assert property (@(posedge clk) disable iff (rst) !retiring || (busy[a] && outstanding != 6'd0));
  end

endmodule
