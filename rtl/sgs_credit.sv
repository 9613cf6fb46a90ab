module sgs_credit #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [2:0] start_reads,
  input  logic       replay_ready,
  input  logic       reserve_ok,
  output logic       mem_credit,
  output logic       launch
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
  assign grant = walker_ok & buffer_ok;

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
