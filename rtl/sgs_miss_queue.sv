module sgs_miss_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [31:0]     way_valid,
  input  logic            write,
  input  logic            create,
  input  logic [2:0]      write_index,
  input  logic [7:0]      write_holds,
  input  logic [7:0][1:0] write_ways,
  input  logic            write_armed,
  input  logic [15:0]     write_x,
  input  logic [15:0]     write_y,
  input  logic [15:0]     write_z,
  input  logic [7:0]      write_weight,
  input  logic [2:0]      write_acc,
  input  logic            depart,
  input  logic [2:0]      depart_index,
  input  logic            wake,
  input  logic            launch,
  output logic            ready,
  output logic [2:0]      pick_index,
  input  logic [2:0]      read_index,
  output logic [15:0]     read_x,
  output logic [15:0]     read_y,
  output logic [15:0]     read_z,
  output logic [7:0]      read_weight,
  output logic [2:0]      read_acc,
  output logic [3:0]      free_count,
  output logic            empty,
  output logic [31:0]     locked,
  output logic            any_waiting,
  output logic [7:0]      older_waiting
);

  logic [7:0]      valid_q;
  logic [7:0]      inflight_q;
  logic [7:0]      armed_q;
  logic [7:0][7:0] older_q;
  logic [7:0][7:0] holds_q;
  logic [7:0][7:0][1:0] ways_q;
  logic [7:0][15:0] x_q;
  logic [7:0][15:0] y_q;
  logic [7:0][15:0] z_q;
  logic [7:0][7:0]  weight_q;
  logic [7:0][2:0]  acc_q;

  // new entries take the lowest free index
  logic [2:0] free_index;
  logic [2:0] target;

  always_comb begin
    free_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_index = 3'(i);
      end
    end
  end

  always_comb begin
    free_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + {3'd0, ~valid_q[i]};
    end
  end

  assign target = create ? free_index : write_index;
  assign empty = ~|valid_q;

  // entry payload and held ways, one clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = write & (target == 3'(i));

    sgs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [7:0]      holds_r;
    logic [7:0][1:0] ways_r;
    logic [15:0]     x_r;
    logic [15:0]     y_r;
    logic [15:0]     z_r;
    logic [7:0]      weight_r;
    logic [2:0]      acc_r;

    always_ff @(posedge entry_clk) begin
      holds_r <= write_holds;
      ways_r <= write_ways;
      x_r <= write_x;
      y_r <= write_y;
      z_r <= write_z;
      weight_r <= write_weight;
      acc_r <= write_acc;
    end

    assign holds_q[i] = holds_r;
    assign ways_q[i] = ways_r;
    assign x_q[i] = x_r;
    assign y_q[i] = y_r;
    assign z_q[i] = z_r;
    assign weight_q[i] = weight_r;
    assign acc_q[i] = acc_r;
  end

  // entry states and age order
  logic [7:0] nothing;
  logic [7:0] all_valid;
  logic [7:0] entry_ready;

  for (genvar i = 0; i < 8; i++) begin : g_state
    logic [7:0] held_valid;

    for (genvar s = 0; s < 8; s++) begin : g_set
      assign held_valid[s] = ~holds_q[i][s] | way_valid[4*s + ways_q[i][s]];
    end

    assign nothing[i] = ~|holds_q[i];
    assign all_valid[i] = &held_valid;
    assign entry_ready[i] = valid_q[i] & ~inflight_q[i] & (nothing[i] ? armed_q[i] : all_valid[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      inflight_q <= '0;
      armed_q <= '0;
      older_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        // An entry that leaves or allocates may have released what an empty entry waits for. A new
        // hit holds no lock, and waking on it would only make empty entries retry after every hit.
        if (wake & valid_q[i] & ~inflight_q[i] & nothing[i]) begin
          armed_q[i] <= 1'b1;
        end
        if (launch & (pick_index == 3'(i))) begin
          inflight_q[i] <= 1'b1;
        end
        if (write & (target == 3'(i))) begin
          valid_q[i] <= 1'b1;
          inflight_q[i] <= 1'b0;
          armed_q[i] <= write_armed;
        end
        if (depart & (depart_index == 3'(i))) begin
          valid_q[i] <= 1'b0;
          inflight_q[i] <= 1'b0;
          armed_q[i] <= 1'b0;
        end
      end
      if (write & create) begin
        for (int j = 0; j < 8; j++) begin
          older_q[j][target] <= valid_q[j];
          older_q[target][j] <= 1'b0;
        end
      end
    end
  end

  // oldest ready entry goes first
  logic [7:0] first;

  for (genvar i = 0; i < 8; i++) begin : g_pick
    logic [7:0] ahead;

    for (genvar j = 0; j < 8; j++) begin : g_other
      assign ahead[j] = older_q[j][i];
    end

    assign first[i] = entry_ready[i] & ~|(ahead & entry_ready);
    assign older_waiting[i] = |(ahead & valid_q & nothing);
  end

  always_comb begin
    pick_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (first[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  assign ready = |entry_ready;
  assign any_waiting = |(valid_q & nothing);

  // locks are the ways that some entry holds
  always_comb begin
    locked = '0;
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (valid_q[i] & holds_q[i][s]) begin
          locked[4*s + int'(ways_q[i][s])] = 1'b1;
        end
      end
    end
  end

  assign read_x = x_q[read_index];
  assign read_y = y_q[read_index];
  assign read_z = z_q[read_index];
  assign read_weight = weight_q[read_index];
  assign read_acc = acc_q[read_index];

endmodule
