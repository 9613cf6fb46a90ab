module sgs_cache_tags (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            frame_start,
  input  logic            compare,
  input  logic [7:0]      need,
  input  logic [7:0][15:0] brick,
  input  logic            complete,
  input  logic [2:0]      complete_set,
  input  logic [1:0]      complete_way,
  output logic [7:0]      lookup_need,
  output logic [7:0][15:0] lookup_brick,
  output logic [7:0]      lookup_valid,
  output logic [7:0]      lookup_pending,
  output logic [7:0][1:0] lookup_way,
  output logic            lookup_hit,
  input  logic [31:0]     locked,
  output logic [7:0]      victim_ok,
  output logic [7:0][1:0] victim_way,
  input  logic [7:0]      allocate,
  input  logic [7:0]      touch,
  input  logic [7:0][1:0] touch_way,
  input  logic            error,
  input  logic [2:0]      error_set,
  input  logic [1:0]      error_way,
  output logic [31:0]     way_valid,
  output logic [31:0]     way_error
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;

  logic [7:0][3:0][15:0] tag_q;
  logic [7:0][3:0][1:0]  state_q;
  logic [7:0][3:0]       error_q;

  // tag compare, all sets in one cycle
  logic [7:0] hit_valid;
  logic [7:0] hit_pending;
  logic [7:0][1:0] hit_way;

  for (genvar s = 0; s < 8; s++) begin : g_compare
    logic [3:0] equal;
    logic [3:0] filled;
    logic [3:0] waiting;
    logic [3:1] found;

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic completing;

      // a fill that completes in this cycle counts as valid
      assign completing = complete & (complete_set == 3'(s)) & (complete_way == 2'(w));
      assign equal[w] = tag_q[s][w] == brick[s];
      assign filled[w] = (state_q[s][w] == VALID) | completing;
      assign waiting[w] = (state_q[s][w] == PENDING) & ~completing;
    end

    assign found = equal[3:1] & (filled[3:1] | waiting[3:1]);
    assign hit_valid[s] = |(equal & filled);
    assign hit_pending[s] = |(equal & waiting);
    assign hit_way[s] = {found[3] | found[2], found[3] | found[1]};
  end

  // The brick numbers are registered with the hit, because the walker can overwrite its own copy
  // with the next point's before the allocation that follows the compare.
  always_ff @(posedge clk) begin
    if (compare) begin
      lookup_need <= need;
      lookup_brick <= brick;
      lookup_valid <= hit_valid;
      lookup_pending <= hit_pending;
      lookup_way <= hit_way;
      lookup_hit <= &(~need | hit_valid);
    end
  end

  // victim is the first invalid way, else the tree choice among unlocked valid ways
  for (genvar s = 0; s < 8; s++) begin : g_victim
    logic [3:0] empty;
    logic [3:0] candidate;
    logic [1:0] first_empty;
    logic [1:0] tree_way;

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign empty[w] = state_q[s][w] == INVALID;
      assign candidate[w] = ~locked[4*s + w] & (state_q[s][w] != PENDING);
    end

    assign first_empty = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;

    sgs_plru u_plru (
      .clk       (clk),
      .rst       (rst),
      .touch     (touch[s]),
      .touch_way (touch_way[s]),
      .candidate (candidate),
      .victim    (tree_way)
    );

    assign victim_ok[s] = |candidate;
    assign victim_way[s] = |empty ? first_empty : tree_way;
  end

  // tags, one clock gate per way
  for (genvar s = 0; s < 8; s++) begin : g_tag_set
    for (genvar w = 0; w < 4; w++) begin : g_tag_way
      logic load;
      logic tag_clk;

      assign load = allocate[s] & (victim_way[s] == 2'(w));

      sgs_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q[s][w] <= lookup_brick[s];
      end
    end
  end

  // way states and error bits
  always_ff @(posedge clk) begin
    if (rst | frame_start) begin
      state_q <= '0;
      error_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (allocate[s] & (victim_way[s] == 2'(w))) begin
            state_q[s][w] <= PENDING;
            error_q[s][w] <= 1'b0;
          end else begin
            if (complete & (complete_set == 3'(s)) & (complete_way == 2'(w))) begin
              state_q[s][w] <= VALID;
            end
            if (error & (error_set == 3'(s)) & (error_way == 2'(w))) begin
              error_q[s][w] <= 1'b1;
            end
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_out
    for (genvar w = 0; w < 4; w++) begin : g_way
      assign way_valid[4*s + w] = state_q[s][w] == VALID;
      assign way_error[4*s + w] = error_q[s][w];
    end
  end

endmodule
