module sgs_plru (
  input  logic       clk,
  input  logic       rst,
  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic [3:0] candidate,
  output logic [1:0] victim
);

  // tree bits point at the side to replace next
  logic       root_q;
  logic [1:0] pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_q <= 1'b0;
      pair_q <= 2'b00;
    end else if (touch) begin
      root_q <= ~touch_way[1];
      pair_q[touch_way[1]] <= ~touch_way[0];
    end
  end

  // pick inside the candidates, leaving a locked subtree for its sibling
  logic left_ok;
  logic right_ok;
  logic go_right;
  logic [1:0] pair;
  logic first_ok;
  logic second_ok;
  logic pick_second;

  assign left_ok = candidate[0] | candidate[1];
  assign right_ok = candidate[2] | candidate[3];
  assign go_right = right_ok & (root_q | ~left_ok);
  assign pair = go_right ? candidate[3:2] : candidate[1:0];
  assign first_ok = pair[0];
  assign second_ok = pair[1];
  assign pick_second = second_ok & (pair_q[go_right] | ~first_ok);
  assign victim = {go_right, pick_second};

endmodule
