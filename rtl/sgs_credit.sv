module sgs_credit #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [2:0] start_reads,
  input  logic       replay_ready,
  input  logic       reserve_ok,
  input  logic       offer_valid,
  input  logic [3:0] offer_x,
  input  logic [1:0] offer_y,
  input  logic [1:0] offer_z,
  input  logic [3:0] arrive_x,
  input  logic [1:0] arrive_y,
  input  logic [1:0] arrive_z,
  output logic       mem_credit,
  output logic       launch,
  output logic       walk_go,
  output logic       walk_skid,
  output logic       skid_load,
  output logic       capture_slot
);

  localparam logic [4:0] JOB_CYCLES = 5'(16 / LANES);

  // a grant in cycle c gives the walker slot of cycle c + 2
  logic       grant;
  logic [2:0] gap_q;
  logic [2:0] gap;
  logic       walker_ok;

  // the next slot follows a point by its reads, and grants are two cycles apart at least
  assign gap = start ? start_reads : gap_q;
  assign walker_ok = ~mem_credit & ~launch & (gap <= 3'd2);

  // Release cycles of the two newest jobs are counted from now. A job written at edge w is taken
  // in cycle w + 1 at the earliest, and the lanes release it 16 / LANES cycles after they take it.
  logic [4:0] newest_q;
  logic [4:0] second_q;
  logic [2:0] walk_cycles;
  logic [4:0] written;
  logic [4:0] queued;
  logic [4:0] newest;
  logic [4:0] second;
  logic       buffer_ok;

  // the walker holds a point of one read for a second cycle
  assign walk_cycles = (start_reads > 3'd2) ? start_reads : 3'd2;
  assign written = {2'd0, walk_cycles} + 5'd4;
  assign queued = (written > newest_q) ? written : newest_q;
  assign newest = start ? queued + JOB_CYCLES : newest_q;
  assign second = start ? newest_q : second_q;

  // the buffer of the job before the newest must be free by the new point's read cycle
  assign buffer_ok = second <= 5'd6;

  if (16 / LANES <= 2) begin : g_ahead
    // The lanes take a job every two cycles here, as fast as tag compares can follow each other,
    // so a point of four reads keeps its place only if every point enters the walker five cycles
    // ahead of its compare. Every point is compared five cycles after it arrives, the latest that
    // the hit window allows, and a point that finds the walker still busy waits in the skid.
    logic       offer_short;
    logic       arrive_multi;
    logic [2:0] busy_q;
    logic       skid_q;
    logic [1:0] skid_reads_q;
    logic [2:0] wait_cycles;
    logic [2:0] entry_reads;
    logic [3:0] committed;
    logic [3:0] due_q;

    // walker start, the waiting point first
    assign walk_go = (busy_q == 3'd0) & (skid_q | start);
    assign walk_skid = skid_q;
    assign skid_load = start & (skid_q | ~walk_go);

    // Only a point that cannot need four reads arrives while the walker is busy, and it is
    // counted as two reads when its coordinates allow more than one.
    assign arrive_multi = (&arrive_x) | ((&arrive_y) & (&arrive_z));
    assign wait_cycles = busy_q + (skid_q ? {1'b0, skid_reads_q} : 3'd0);
    assign entry_reads = (wait_cycles == 3'd0) ? start_reads : {1'b0, arrive_multi, ~arrive_multi};
    assign committed = {1'b0, wait_cycles} + (start ? {1'b0, entry_reads} : 4'd0);

    // A grant admits the point that arrives two cycles later, and a point of four reads must find
    // the walker free then. The point offered now is the one that the grant admits, because
    // pt_tdata holds while pt_tvalid waits, so a point of one or two reads may be admitted while
    // the walker is busy and wait up to two cycles.
    assign offer_short = offer_valid & ~((&offer_x) & (&offer_y) & (&offer_z));
    assign grant = ~mem_credit & ~launch
                 & ((committed <= 4'd2) | ((committed <= 4'd4) & offer_short & ~replay_ready));

    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q <= 3'd0;
        skid_q <= 1'b0;
        due_q <= 4'd0;
      end else begin
        busy_q <= walk_go ? start_reads - 3'd1 : busy_q - {2'd0, busy_q != 3'd0};
        skid_q <= (skid_q & ~walk_go) | skid_load;
        due_q <= {start, due_q[3:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_reads_q <= entry_reads[1:0];
      end
    end

    // the walker hands a point to the tag compare in the cycle after capture_slot
    assign capture_slot = due_q[0];

    ahead_window: assert property (@(posedge clk) disable iff (rst)
      !start || (wait_cycles + entry_reads <= 3'd4));

    skid_room: assert property (@(posedge clk) disable iff (rst) !(start & skid_q & ~walk_go));
  end else begin : g_paced
    assign grant = walker_ok & buffer_ok;
    assign walk_go = start;
    assign walk_skid = 1'b0;
    assign skid_load = 1'b0;
    assign capture_slot = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_q <= 3'd0;
      newest_q <= 5'd0;
      second_q <= 5'd0;
      mem_credit <= 1'b0;
      launch <= 1'b0;
    end else begin
      gap_q <= (gap == 3'd0) ? 3'd0 : gap - 3'd1;
      newest_q <= (newest == 5'd0) ? 5'd0 : newest - 5'd1;
      second_q <= (second == 5'd0) ? 5'd0 : second - 5'd1;
      mem_credit <= grant & ~replay_ready & reserve_ok;
      launch <= grant & replay_ready;
    end
  end

endmodule
