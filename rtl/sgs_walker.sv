module sgs_walker #(
  parameter bit AHEAD = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [15:0]          start_x,
  input  logic [15:0]          start_y,
  input  logic [15:0]          start_z,
  output logic [2:0]           start_reads,
  output logic                 busy,
  output logic [15:0]          walk_x,
  output logic [15:0]          walk_y,
  output logic [15:0]          walk_z,
  input  logic                 dir_we,
  input  logic [1:0]           dir_word,
  input  logic [63:0]          dir_wdata,
  input  logic                 dir_clear,
  input  logic                 leaf_we,
  input  logic [8:0]           leaf_waddr,
  input  logic [63:0]          leaf_wdata,
  output logic [1:0]           leaf_ce,
  output logic [1:0]           leaf_wen,
  output logic [1:0][7:0]      leaf_addr,
  output logic [63:0]          leaf_data,
  input  logic [1:0][63:0]     leaf_rdata,
  output logic                 capture_last,
  output logic                 bricks_done,
  output logic [7:0]           brick_present,
  output logic [7:0][15:0]     brick_num,
  output logic [7:0][2:0]      corner_set,
  output logic [7:0][2:0]      corner_low,
  output logic [7:0]           corner_ok,
  output logic [2:0]           corner_parity,
  input  logic                 capture_slot,
  input  logic [18:0]          record_in,
  output logic [18:0]          record_out
);

  // walk registers
  logic [2:0][15:0] walk_q;
  logic [2:0]       reads_q;
  logic [1:0]       step_q;
  logic             active_q;

  // coordinates of this cycle's step
  logic [2:0][15:0] coord;
  logic [1:0]       step;

  assign coord = start ? {start_z, start_y, start_x} : walk_q;
  assign step = start ? 2'd0 : step_q;

  // axis decode of corners c0 and c0 + 1, axis 0 is x
  logic [2:0]      valid0;
  logic [2:0]      valid1;
  logic [2:0]      straddle;
  logic [2:0][4:0] brick0;
  logic [2:0][4:0] brick1;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [7:0] c0;
    logic       in_range;
    logic       top_corner;

    assign c0 = coord[a][15:8];

    if (a == 2) begin : g_depth
      assign in_range = ~c0[7] & ~c0[6];
      assign top_corner = &c0[5:0];
      assign brick0[a] = valid0[a] ? {1'b0, c0[5:2]} : 5'd0;
    end else begin : g_plane
      assign in_range = ~c0[7];
      assign top_corner = &c0[6:0];
      assign brick0[a] = valid0[a] ? c0[6:2] : 5'd0;
    end

    assign valid0[a] = in_range;
    assign valid1[a] = (&c0) | (in_range & ~top_corner);
    assign straddle[a] = valid0[a] & valid1[a] & (&c0[1:0]);
    assign brick1[a] = brick0[a] + 5'd1;
  end

  // Two x bricks need two leaf reads when they lie in different words, and the (y, z) pairs need
  // two reads a macro when both axes straddle.
  logic has_bricks;
  logic two_words;
  logic two_combos;
  logic [2:0] reads;

  assign has_bricks = &(valid0 | valid1);
  assign two_words = straddle[0] & (&brick0[0][1:0]);
  assign two_combos = straddle[1] & straddle[2];
  assign reads = {two_words & two_combos, two_words ^ two_combos, ~(two_words | two_combos)};
  assign start_reads = reads;

  // step order: leaf words inner, (y, z) combinations outer
  logic combo;
  logic word;

  assign combo = two_words ? step[1] : step[0];
  assign word = two_words & step[0];

  // side 0 reads pairs (y0, z0) and (y1, z1), side 1 the mixed pairs, so each stays on one macro
  logic [1:0]      side_on;
  logic [1:0]      side_y;
  logic [1:0]      side_z;
  logic [2:0]      brick_x;
  logic [1:0][4:0] brick_y;
  logic [1:0][3:0] brick_z;
  logic [1:0][5:0] dir_index;
  logic [1:0][3:0] dir_entry;
  logic [1:0][7:0] side_addr;
  logic            side0_macro;

  assign side_on[0] = has_bricks;
  assign side_on[1] = has_bricks & (straddle[1] | straddle[2]);
  assign side_y[0] = combo;
  assign side_z[0] = combo;
  assign side_y[1] = ~combo & straddle[1];
  assign side_z[1] = combo | ~straddle[1];
  assign brick_x = word ? brick1[0][4:2] : brick0[0][4:2];
  assign side0_macro = brick0[1][0] ^ brick0[2][0];

  for (genvar h = 0; h < 2; h++) begin : g_side
    assign brick_y[h] = side_y[h] ? brick1[1] : brick0[1];
    assign brick_z[h] = side_z[h] ? brick1[2][3:0] : brick0[2][3:0];
    assign dir_index[h] = {brick_z[h][3:2], brick_y[h][4:3], brick_x[2:1]};
    assign side_addr[h] = {dir_entry[h][2:0], brick_z[h][1:0], brick_y[h][2:1], brick_x[0]};
  end

  sgs_directory u_directory (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .dir_we    (dir_we),
    .dir_word  (dir_word),
    .dir_wdata (dir_wdata),
    .dir_clear (dir_clear),
    .index_a   (dir_index[0]),
    .index_b   (dir_index[1]),
    .entry_a   (dir_entry[0]),
    .entry_b   (dir_entry[1])
  );

  // x bricks that one word covers, by x parity of the brick
  logic       cover_first;
  logic       cover_second;
  logic [1:0] covered;
  logic [1:0] cover_bit1;

  assign cover_first = ~two_words | ~word;
  assign cover_second = straddle[0] & (~two_words | word);
  assign covered = brick0[0][0] ? {cover_first, cover_second} : {cover_second, cover_first};
  assign cover_bit1 = brick0[0][0] ? {brick0[0][1], brick1[0][1]} : {brick1[0][1], brick0[0][1]};

  // leaf macros, loads first
  logic       issue;
  logic       load_macro;
  logic [7:0] load_addr;

  assign issue = start | active_q;
  assign load_macro = leaf_waddr[1] ^ leaf_waddr[4];
  assign load_addr = {leaf_waddr[8:6], leaf_waddr[5:4], leaf_waddr[3:2], leaf_waddr[0]};
  assign leaf_data = leaf_wdata;

  logic [1:0] macro_side;
  logic [1:0] macro_read;

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic load_here;

    assign macro_side[k] = side0_macro ^ k[0];
    assign load_here = leaf_we & (load_macro == k[0]);
    assign macro_read[k] = issue & side_on[macro_side[k]] & dir_entry[macro_side[k]][3];
    assign leaf_ce[k] = load_here | macro_read[k];
    assign leaf_wen[k] = load_here;
    assign leaf_addr[k] = load_here ? load_addr : side_addr[macro_side[k]];
  end

  // step sequencing
  logic [2:0] step_reads;
  logic       last_step;

  assign step_reads = start ? reads : reads_q;
  assign last_step = ({1'b0, step} == step_reads - 3'd1);

  always_ff @(posedge clk) begin
    if (start) begin
      walk_q <= coord;
      reads_q <= reads;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      step_q <= 2'd0;
    end else if (issue) begin
      active_q <= ~last_step;
      step_q <= step + 2'd1;
    end
  end

  logic [2:0][15:0] capture_coord;

  assign walk_x = capture_coord[0];
  assign walk_y = capture_coord[1];
  assign walk_z = capture_coord[2];

  // what each macro returns in the next cycle
  logic            cap_step_q;
  logic            cap_first_q;
  logic            cap_last_q;
  logic [1:0]      cap_on_q;
  logic [1:0]      cap_valid_q;
  logic [1:0][1:0] cap_yz_q;
  logic [1:0][1:0] cap_cover_q;
  logic [1:0][1:0] cap_bit1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_step_q <= 1'b0;
    end else begin
      cap_step_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    cap_first_q <= start;
    cap_last_q <= last_step;
    for (int k = 0; k < 2; k++) begin
      cap_on_q[k] <= side_on[macro_side[k]];
      cap_valid_q[k] <= dir_entry[macro_side[k]][3];
      cap_yz_q[k] <= {brick_z[macro_side[k]][0], brick_y[macro_side[k]][0]};
      cap_cover_q[k] <= covered;
      cap_bit1_q[k] <= cover_bit1;
    end
  end

  // brick numbers by set, set s comes from leaf macro s[2] ^ s[1]
  logic [7:0]       present_q;
  logic [7:0][15:0] num_q;

  for (genvar s = 0; s < 8; s++) begin : g_set
    localparam int K = ((s >> 2) & 1) ^ ((s >> 1) & 1);
    localparam int XP = s & 1;
    localparam logic [1:0] YZ = 2'(s >> 1);

    logic        write;
    logic [15:0] leaf_cell;

    assign write = cap_step_q & cap_on_q[K] & (cap_yz_q[K] == YZ) & cap_cover_q[K][XP];
    assign leaf_cell = cap_bit1_q[K][XP] ? leaf_rdata[K][16*(2+XP) +: 16] : leaf_rdata[K][16*XP +: 16];

    always_ff @(posedge clk) begin
      if (write) begin
        present_q[s] <= cap_valid_q[K] & (leaf_cell != 16'hFFFF);
        num_q[s] <= leaf_cell;
      end else if (cap_step_q & cap_first_q) begin
        present_q[s] <= 1'b0;
      end
    end
  end

  // A point of one read a macro keeps its brick numbers a cycle longer, so that the next point can
  // enter two cycles after any point of one or two reads and tag compares stay two cycles apart.
  logic late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_q <= 1'b0;
      bricks_done <= 1'b0;
    end else begin
      late_q <= cap_step_q & cap_last_q & cap_first_q;
      bricks_done <= capture_last;
    end
  end

  if (AHEAD) begin : g_ahead
    // brick registers as they stand after this cycle
    logic [7:0]       present_next;
    logic [7:0][15:0] num_next;

    for (genvar s = 0; s < 8; s++) begin : g_next
      localparam int K = ((s >> 2) & 1) ^ ((s >> 1) & 1);
      localparam int XP = s & 1;
      localparam logic [1:0] YZ = 2'(s >> 1);

      logic        write;
      logic [15:0] leaf_cell;

      assign write = cap_step_q & cap_on_q[K] & (cap_yz_q[K] == YZ) & cap_cover_q[K][XP];
      assign leaf_cell = cap_bit1_q[K][XP] ? leaf_rdata[K][16*(2+XP) +: 16] : leaf_rdata[K][16*XP +: 16];
      assign num_next[s] = write ? leaf_cell : num_q[s];
      assign present_next[s] = write ? (cap_valid_q[K] & (leaf_cell != 16'hFFFF))
                                     : ~(cap_step_q & cap_first_q) & present_q[s];
    end

    // A finished point waits here for its compare unless the compare follows at once. Two
    // entries are enough, because points arrive at least two cycles apart and each is compared
    // five cycles after it arrives.
    logic                  done;
    logic                  push;
    logic                  pop;
    logic                  from_hold_q;
    logic [1:0]            hold_valid_q;
    logic [1:0][7:0]       hold_present_q;
    logic [1:0][7:0][15:0] hold_num_q;
    logic [1:0][2:0][15:0] hold_coord_q;
    logic [1:0][18:0]      hold_record_q;

    assign done = cap_step_q & cap_last_q;
    assign push = done & (hold_valid_q[0] | ~capture_slot);
    assign pop = from_hold_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid_q <= 2'b00;
        from_hold_q <= 1'b0;
      end else begin
        from_hold_q <= capture_slot & hold_valid_q[0];
        if (pop) begin
          hold_valid_q <= {push & hold_valid_q[1], push | hold_valid_q[1]};
        end else if (push) begin
          hold_valid_q <= {hold_valid_q[0], 1'b1};
        end
      end
    end

    // entry 0 is the head, and a new point goes to the first free entry after the pop
    logic [1:0] load_new;
    logic       shift;

    assign shift = pop & hold_valid_q[1];
    assign load_new[0] = push & ~(pop ? hold_valid_q[1] : hold_valid_q[0]);
    assign load_new[1] = push & (pop ? hold_valid_q[1] : hold_valid_q[0]);

    always_ff @(posedge clk) begin
      if (shift) begin
        hold_present_q[0] <= hold_present_q[1];
        hold_num_q[0] <= hold_num_q[1];
        hold_coord_q[0] <= hold_coord_q[1];
        hold_record_q[0] <= hold_record_q[1];
      end else if (load_new[0]) begin
        hold_present_q[0] <= present_next;
        hold_num_q[0] <= num_next;
        hold_coord_q[0] <= walk_q;
        hold_record_q[0] <= record_in;
      end
      if (load_new[1]) begin
        hold_present_q[1] <= present_next;
        hold_num_q[1] <= num_next;
        hold_coord_q[1] <= walk_q;
        hold_record_q[1] <= record_in;
      end
    end

    assign capture_last = capture_slot;
    assign busy = active_q | cap_step_q | (|hold_valid_q);
    assign capture_coord = hold_valid_q[0] ? hold_coord_q[0] : walk_q;
    assign record_out = hold_valid_q[0] ? hold_record_q[0] : record_in;
    assign brick_present = from_hold_q ? hold_present_q[0] : present_q;
    assign brick_num = from_hold_q ? hold_num_q[0] : num_q;

    hold_room: assert property (@(posedge clk) disable iff (rst) !(push & ~pop & hold_valid_q[1]));

    capture_ready: assert property (@(posedge clk) disable iff (rst)
      !capture_slot || hold_valid_q[0] || done);
  end else begin : g_paced
    assign capture_last = (cap_step_q & cap_last_q & ~cap_first_q) | late_q;
    assign busy = active_q | cap_step_q | late_q;
    assign capture_coord = walk_q;
    assign record_out = record_in;
    assign brick_present = present_q;
    assign brick_num = num_q;
  end

  // corner map, brick macro m holds corner m ^ parity
  logic [2:0]      low_valid0;
  logic [2:0]      low_valid1;
  logic [2:0][2:0] low0;
  logic [2:0][2:0] low1;

  for (genvar a = 0; a < 3; a++) begin : g_low
    logic [7:0] c0;
    logic       in_range;
    logic       top_corner;

    assign c0 = capture_coord[a][15:8];
    if (a == 2) begin : g_depth
      assign in_range = ~c0[7] & ~c0[6];
      assign top_corner = &c0[5:0];
    end else begin : g_plane
      assign in_range = ~c0[7];
      assign top_corner = &c0[6:0];
    end
    assign low_valid0[a] = in_range;
    assign low_valid1[a] = (&c0) | (in_range & ~top_corner);
    assign low0[a] = c0[2:0];
    assign low1[a] = c0[2:0] + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (capture_last) begin
      corner_parity <= {low0[2][0], low0[1][0], low0[0][0]};
      for (int m = 0; m < 8; m++) begin
        for (int a = 0; a < 3; a++) begin
          if (m[a] ^ low0[a][0]) begin
            corner_set[m][a] <= low1[a][2];
            corner_low[m][a] <= low1[a][1];
          end else begin
            corner_set[m][a] <= low0[a][2];
            corner_low[m][a] <= low0[a][1];
          end
        end
        corner_ok[m] <= (m[0] ^ low0[0][0] ? low_valid1[0] : low_valid0[0])
                      & (m[1] ^ low0[1][0] ? low_valid1[1] : low_valid0[1])
                      & (m[2] ^ low0[2][0] ? low_valid1[2] : low_valid0[2]);
      end
    end
  end

endmodule
