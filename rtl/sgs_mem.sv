module sgs_mem #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                dir_we,
  input  logic [1:0]          dir_word,
  input  logic [63:0]         dir_wdata,
  input  logic                dir_clear,
  input  logic                leaf_we,
  input  logic [8:0]          leaf_waddr,
  input  logic [63:0]         leaf_wdata,
  input  logic                frame_start,
  input  logic [39:10]        base_in,
  output logic                mem_idle,
  input  logic                point_valid,
  input  logic [15:0]         point_x,
  input  logic [15:0]         point_y,
  input  logic [15:0]         point_z,
  input  logic [7:0]          point_weight,
  input  logic [2:0]          point_acc,
  input  logic                offer_valid,
  input  logic [47:0]         offer_data,
  output logic                mem_credit,
  output logic                job_valid,
  input  logic                job_ready,
  output logic                job_buf,
  output logic [7:0]          job_fx,
  output logic [7:0]          job_fy,
  output logic [7:0]          job_fz,
  output logic [7:0]          job_weight,
  output logic [2:0]          job_acc,
  output logic                job_err,
  input  logic                cb_rd_buf,
  input  logic [2:0]          cb_rd_group,
  output logic [LANES*64-1:0] cb_rd_data,
  input  logic                job_release,
  output logic                ev_hit,
  output logic                ev_miss,
  output logic                ev_fill,
  output logic                ev_stray,
  output logic                ev_rerr,
  output logic                fill_arvalid,
  input  logic                fill_arready,
  output logic [39:0]         fill_araddr,
  output logic [2:0]          fill_arid,
  output logic [7:0]          fill_arlen,
  output logic [2:0]          fill_arsize,
  output logic [1:0]          fill_arburst,
  input  logic                fill_rvalid,
  output logic                fill_rready,
  input  logic [255:0]        fill_rdata,
  input  logic [2:0]          fill_rid,
  input  logic [1:0]          fill_rresp,
  input  logic                fill_rlast
);

  // admission
  logic       launch;
  logic       replay_ready;
  logic [2:0] replay_pick;
  logic       reserve_ok;
  logic [2:0] start_reads;
  logic       start;
  logic [3:0] queue_free;
  logic [2:0] new_in_flight_q;
  logic       walk_go;
  logic       walk_skid;
  logic       skid_load;
  logic       capture_slot;

  // replays enter the walker from a register, two cycles after their grant
  logic        replay_valid_q;
  logic [2:0]  replay_index_q;
  logic [15:0] replay_x_q;
  logic [15:0] replay_y_q;
  logic [15:0] replay_z_q;
  logic [7:0]  replay_weight_q;
  logic [2:0]  replay_acc_q;
  logic [15:0] queue_x;
  logic [15:0] queue_y;
  logic [15:0] queue_z;
  logic [7:0]  queue_weight;
  logic [2:0]  queue_acc;

  localparam bit AHEAD = 16 / LANES <= 2;

  sgs_credit #(
    .LANES (LANES)
  ) u_credit (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .start_reads  (start_reads),
    .replay_ready (replay_ready),
    .reserve_ok   (reserve_ok),
    .offer_valid  (offer_valid),
    .offer_x      (offer_data[11:8]),
    .offer_y      (offer_data[25:24]),
    .offer_z      (offer_data[41:40]),
    .arrive_x     (replay_valid_q ? replay_x_q[11:8] : point_x[11:8]),
    .arrive_y     (replay_valid_q ? replay_y_q[9:8] : point_y[9:8]),
    .arrive_z     (replay_valid_q ? replay_z_q[9:8] : point_z[9:8]),
    .mem_credit   (mem_credit),
    .launch       (launch),
    .walk_go      (walk_go),
    .walk_skid    (walk_skid),
    .skid_load    (skid_load),
    .capture_slot (capture_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= launch & replay_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      replay_index_q <= replay_pick;
      replay_x_q <= queue_x;
      replay_y_q <= queue_y;
      replay_z_q <= queue_z;
      replay_weight_q <= queue_weight;
      replay_acc_q <= queue_acc;
    end
  end

  assign start = point_valid | replay_valid_q;

  // point entering the walker
  logic        walker_start;
  logic [15:0] walker_x;
  logic [15:0] walker_y;
  logic [15:0] walker_z;
  logic        walker_entry;
  logic [2:0]  walker_index;
  logic [7:0]  walker_weight;
  logic [2:0]  walker_acc;
  logic [3:0]  walker_stamp;
  logic [3:0]  age_clock_q;

  if (AHEAD) begin : g_skid
    logic [15:0] skid_x_q;
    logic [15:0] skid_y_q;
    logic [15:0] skid_z_q;
    logic        skid_entry_q;
    logic [2:0]  skid_index_q;
    logic [7:0]  skid_weight_q;
    logic [2:0]  skid_acc_q;
    logic [3:0]  skid_stamp_q;

    // an arriving point that finds the walker busy, with the age it arrived at
    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_x_q <= replay_valid_q ? replay_x_q : point_x;
        skid_y_q <= replay_valid_q ? replay_y_q : point_y;
        skid_z_q <= replay_valid_q ? replay_z_q : point_z;
        skid_entry_q <= replay_valid_q;
        skid_index_q <= replay_index_q;
        skid_weight_q <= replay_valid_q ? replay_weight_q : point_weight;
        skid_acc_q <= replay_valid_q ? replay_acc_q : point_acc;
        skid_stamp_q <= age_clock_q;
      end
    end

    assign walker_start = walk_go;
    assign walker_x = walk_skid ? skid_x_q : replay_valid_q ? replay_x_q : point_x;
    assign walker_y = walk_skid ? skid_y_q : replay_valid_q ? replay_y_q : point_y;
    assign walker_z = walk_skid ? skid_z_q : replay_valid_q ? replay_z_q : point_z;
    assign walker_entry = walk_skid ? skid_entry_q : replay_valid_q;
    assign walker_index = walk_skid ? skid_index_q : replay_index_q;
    assign walker_weight = walk_skid ? skid_weight_q : replay_valid_q ? replay_weight_q : point_weight;
    assign walker_acc = walk_skid ? skid_acc_q : replay_valid_q ? replay_acc_q : point_acc;
    assign walker_stamp = walk_skid ? skid_stamp_q : age_clock_q;
  end else begin : g_direct
    assign walker_start = start;
    assign walker_x = replay_valid_q ? replay_x_q : point_x;
    assign walker_y = replay_valid_q ? replay_y_q : point_y;
    assign walker_z = replay_valid_q ? replay_z_q : point_z;
    assign walker_entry = replay_valid_q;
    assign walker_index = replay_index_q;
    assign walker_weight = replay_valid_q ? replay_weight_q : point_weight;
    assign walker_acc = replay_valid_q ? replay_acc_q : point_acc;
    assign walker_stamp = age_clock_q;
  end

  // walker record
  logic       walk_entry_q;
  logic [2:0] walk_index_q;
  logic [7:0] walk_weight_q;
  logic [2:0] walk_acc_q;

  always_ff @(posedge clk) begin
    if (walker_start) begin
      walk_entry_q <= walker_entry;
      walk_index_q <= walker_index;
      walk_weight_q <= walker_weight;
      walk_acc_q <= walker_acc;
    end
  end

  // index walker and leaf macros
  logic             walker_busy;
  logic [15:0]      walk_x;
  logic [15:0]      walk_y;
  logic [15:0]      walk_z;
  logic [1:0]       leaf_ce;
  logic [1:0]       leaf_wen;
  logic [1:0][7:0]  leaf_addr;
  logic [63:0]      leaf_data;
  logic [1:0][63:0] leaf_rdata;
  logic             capture_last;
  logic             bricks_done;
  logic [7:0]       brick_present;
  logic [7:0][15:0] brick_num;
  logic [7:0][2:0]  corner_set;
  logic [7:0][2:0]  corner_low;
  logic [7:0]       corner_ok;
  logic [2:0]       corner_parity;
  logic [18:0]      capture_record;
  logic [3:0]       walk_stamp_q;

  sgs_walker #(
    .AHEAD (AHEAD)
  ) u_walker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (walker_start),
    .start_x       (walker_x),
    .start_y       (walker_y),
    .start_z       (walker_z),
    .start_reads   (start_reads),
    .busy          (walker_busy),
    .walk_x        (walk_x),
    .walk_y        (walk_y),
    .walk_z        (walk_z),
    .dir_we        (dir_we),
    .dir_word      (dir_word),
    .dir_wdata     (dir_wdata),
    .dir_clear     (dir_clear),
    .leaf_we       (leaf_we),
    .leaf_waddr    (leaf_waddr),
    .leaf_wdata    (leaf_wdata),
    .leaf_ce       (leaf_ce),
    .leaf_wen      (leaf_wen),
    .leaf_addr     (leaf_addr),
    .leaf_data     (leaf_data),
    .leaf_rdata    (leaf_rdata),
    .capture_last  (capture_last),
    .bricks_done   (bricks_done),
    .brick_present (brick_present),
    .brick_num     (brick_num),
    .corner_set    (corner_set),
    .corner_low    (corner_low),
    .corner_ok     (corner_ok),
    .corner_parity (corner_parity),
    .capture_slot  (capture_slot),
    .record_in     ({walk_stamp_q, walk_entry_q, walk_index_q, walk_weight_q, walk_acc_q}),
    .record_out    (capture_record)
  );

  for (genvar k = 0; k < 2; k++) begin : leaf_ram
    sgs_leaf_ram u_ram (
      .clk   (clk),
      .ce    (leaf_ce[k]),
      .we    (leaf_wen[k]),
      .addr  (leaf_addr[k]),
      .wdata (leaf_data),
      .rdata (leaf_rdata[k])
    );
  end

  // lookup record, held through tag compare and allocation
  logic        lookup_entry_q;
  logic [2:0]  lookup_index_q;
  logic [15:0] lookup_x_q;
  logic [15:0] lookup_y_q;
  logic [15:0] lookup_z_q;
  logic [7:0]  lookup_weight_q;
  logic [2:0]  lookup_acc_q;

  always_ff @(posedge clk) begin
    if (capture_last) begin
      lookup_entry_q <= capture_record[14];
      lookup_index_q <= capture_record[13:11];
      lookup_x_q <= walk_x;
      lookup_y_q <= walk_y;
      lookup_z_q <= walk_z;
      lookup_weight_q <= capture_record[10:3];
      lookup_acc_q <= capture_record[2:0];
    end
  end

  // tag compare stage
  logic [7:0]      zero_q;
  logic            decide_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_q <= 1'b0;
    end else begin
      decide_q <= bricks_done;
    end
  end

  always_ff @(posedge clk) begin
    if (bricks_done) begin
      for (int m = 0; m < 8; m++) begin
        zero_q[m] <= ~corner_ok[m] | ~brick_present[corner_set[m]];
      end
    end
  end

  logic            fill_complete;
  logic [2:0]      fill_complete_set;
  logic [1:0]      fill_complete_way;
  logic            fill_error;
  logic [2:0]      fill_error_set;
  logic [1:0]      fill_error_way;
  logic [7:0]      lookup_need;
  logic [7:0][15:0] lookup_brick;
  logic [7:0]      lookup_valid;
  logic [7:0]      lookup_pending;
  logic [7:0][1:0] lookup_way;
  logic            lookup_hit;
  logic [31:0]     locked;
  logic [7:0]      victim_ok;
  logic [7:0][1:0] victim_way;
  logic [7:0]      tag_allocate;
  logic [7:0]      touch;
  logic [7:0][1:0] touch_way;
  logic [31:0]     way_valid;
  logic [31:0]     way_error;

  sgs_cache_tags u_tags (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .compare        (bricks_done),
    .need           (brick_present),
    .brick          (brick_num),
    .complete       (fill_complete),
    .complete_set   (fill_complete_set),
    .complete_way   (fill_complete_way),
    .lookup_need    (lookup_need),
    .lookup_brick   (lookup_brick),
    .lookup_valid   (lookup_valid),
    .lookup_pending (lookup_pending),
    .lookup_way     (lookup_way),
    .lookup_hit     (lookup_hit),
    .locked         (locked),
    .victim_ok      (victim_ok),
    .victim_way     (victim_way),
    .allocate       (tag_allocate),
    .touch          (touch),
    .touch_way      (touch_way),
    .error          (fill_error),
    .error_set      (fill_error_set),
    .error_way      (fill_error_way),
    .way_valid      (way_valid),
    .way_error      (way_error)
  );

  // decision stage
  logic            fill_write;
  logic [1:0]      fill_write_pair;
  logic [7:0]      fill_write_addr;
  logic [255:0]    fill_write_data;
  logic [3:0]      fill_free;
  logic            fill_busy;
  logic [1:0]      buffer_free;
  logic            buffer_pick;
  logic            issue;
  logic            bounce;
  logic            allocate;
  logic            park;
  logic [7:0]      victims;
  logic [3:0]      victim_count;
  logic            victims_fit;
  logic            waiting;
  logic            any_waiting;
  logic [7:0]      older_waiting;
  logic [7:0][1:0] held_way;

  assign victims = lookup_need & ~lookup_valid & ~lookup_pending;

  always_comb begin
    victim_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      victim_count = victim_count + {3'd0, victims[s]};
    end
  end

  assign victims_fit = (&(~victims | victim_ok)) & (victim_count <= fill_free);
  assign waiting = lookup_entry_q ? older_waiting[lookup_index_q] : any_waiting;

  // A fill beat takes the brick macros in its cycle. A hit that meets one parks in the miss queue
  // and replays at once, because a stall here would hold up every point behind it.
  assign issue = decide_q & lookup_hit & ~fill_write & (|buffer_free);
  assign bounce = decide_q & lookup_hit & ~issue;
  assign allocate = decide_q & ~lookup_hit & victims_fit & ~waiting;
  assign park = decide_q & ~issue;
  assign buffer_pick = ~buffer_free[0];
  assign tag_allocate = allocate ? victims : 8'd0;

  for (genvar s = 0; s < 8; s++) begin : g_held
    assign held_way[s] = victims[s] ? victim_way[s] : lookup_way[s];
    assign touch[s] = (issue & lookup_need[s]) | (allocate & victims[s]);
    assign touch_way[s] = held_way[s];
  end

  // miss queue
  logic queue_empty;

  sgs_miss_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .way_valid     (way_valid),
    .write         (park),
    .create        (~lookup_entry_q),
    .write_index   (lookup_index_q),
    .write_holds   ((bounce | allocate) ? lookup_need : 8'd0),
    .write_ways    (held_way),
    .write_armed   (bounce),
    .write_x       (lookup_x_q),
    .write_y       (lookup_y_q),
    .write_z       (lookup_z_q),
    .write_weight  (lookup_weight_q),
    .write_acc     (lookup_acc_q),
    .depart        (issue & lookup_entry_q),
    .depart_index  (lookup_index_q),
    .wake          ((issue | allocate) & lookup_entry_q),
    .launch        (launch & replay_ready),
    .ready         (replay_ready),
    .pick_index    (replay_pick),
    .read_index    (replay_pick),
    .read_x        (queue_x),
    .read_y        (queue_y),
    .read_z        (queue_z),
    .read_weight   (queue_weight),
    .read_acc      (queue_acc),
    .free_count    (queue_free),
    .empty         (queue_empty),
    .locked        (locked),
    .any_waiting   (any_waiting),
    .older_waiting (older_waiting)
  );

  // reservations of new points between the walker and the decision
  logic reserve_return;

  assign reserve_return = issue & ~lookup_entry_q;
  assign reserve_ok = (queue_free + {3'd0, reserve_return}) > ({1'b0, new_in_flight_q} + {3'd0, point_valid});

  always_ff @(posedge clk) begin
    if (rst) begin
      new_in_flight_q <= 3'd0;
    end else begin
      new_in_flight_q <= new_in_flight_q + {2'd0, point_valid} - {2'd0, decide_q & ~lookup_entry_q};
    end
  end

  // fill table and read port
  sgs_fill u_fill (
    .clk            (clk),
    .rst            (rst),
    .frame_start    (frame_start),
    .base_in        (base_in),
    .victims        (victims),
    .allocate       (allocate),
    .allocate_way   (victim_way),
    .allocate_brick (lookup_brick),
    .free_count     (fill_free),
    .busy           (fill_busy),
    .write          (fill_write),
    .write_pair     (fill_write_pair),
    .write_addr     (fill_write_addr),
    .write_data     (fill_write_data),
    .complete       (fill_complete),
    .complete_set   (fill_complete_set),
    .complete_way   (fill_complete_way),
    .error          (fill_error),
    .error_set      (fill_error_set),
    .error_way      (fill_error_way),
    .ev_fill        (ev_fill),
    .ev_stray       (ev_stray),
    .ev_rerr        (ev_rerr),
    .fill_arvalid   (fill_arvalid),
    .fill_arready   (fill_arready),
    .fill_araddr    (fill_araddr),
    .fill_arid      (fill_arid),
    .fill_arlen     (fill_arlen),
    .fill_arsize    (fill_arsize),
    .fill_arburst   (fill_arburst),
    .fill_rvalid    (fill_rvalid),
    .fill_rready    (fill_rready),
    .fill_rdata     (fill_rdata),
    .fill_rid       (fill_rid),
    .fill_rresp     (fill_rresp),
    .fill_rlast     (fill_rlast)
  );

  // macro m holds voxel parity m and reads the slot of the brick that holds its corner
  logic [7:0][127:0] brick_rdata;

  for (genvar m = 0; m < 8; m++) begin : brick_ram
    logic       load;
    logic       read;
    logic [2:0] slot_set;

    assign slot_set = corner_set[m];
    assign load = fill_write & (fill_write_pair == 2'(m >> 1));
    assign read = issue & ~zero_q[m];

    sgs_brick_ram u_ram (
      .clk   (clk),
      .ce    (load | read),
      .we    (load),
      .addr  (load ? fill_write_addr : {slot_set, lookup_way[slot_set], corner_low[m]}),
      .wdata (fill_write_data[128*(m & 1) +: 128]),
      .rdata (brick_rdata[m])
    );
  end

  // corner capture stage
  logic       capture_q;
  logic       capture_buf_q;
  logic [7:0] capture_zero_q;
  logic [2:0] capture_parity_q;
  logic [7:0] capture_fx_q;
  logic [7:0] capture_fy_q;
  logic [7:0] capture_fz_q;
  logic [7:0] capture_weight_q;
  logic [2:0] capture_acc_q;
  logic       capture_err_q;
  logic [7:0] read_error;

  for (genvar s = 0; s < 8; s++) begin : g_read_error
    assign read_error[s] = lookup_need[s] & way_error[4*s + lookup_way[s]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      capture_buf_q <= buffer_pick;
      capture_parity_q <= corner_parity;
      for (int p = 0; p < 8; p++) begin
        capture_zero_q[p] <= zero_q[3'(p) ^ corner_parity];
      end
      capture_fx_q <= lookup_x_q[7:0];
      capture_fy_q <= lookup_y_q[7:0];
      capture_fz_q <= lookup_z_q[7:0];
      capture_weight_q <= lookup_weight_q;
      capture_acc_q <= lookup_acc_q;
      capture_err_q <= |read_error;
    end
  end

  // corner buffers and jobs
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COMMITTED = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] TAKEN = 2'd3;

  logic [1:0][1:0]           buffer_state_q;
  logic                      last_written_q;
  logic [1:0][LANES*64-1:0]  buffer_data;
  logic [1:0][7:0]           buffer_fx;
  logic [1:0][7:0]           buffer_fy;
  logic [1:0][7:0]           buffer_fz;
  logic [1:0][7:0]           buffer_weight;
  logic [1:0][2:0]           buffer_acc;
  logic [1:0]                buffer_err;
  logic [1:0]                buffer_ready;
  logic [1:0]                buffer_taken;
  logic                      job_take;
  logic                      release_buf;

  for (genvar b = 0; b < 2; b++) begin : corner_buffer
    assign buffer_ready[b] = buffer_state_q[b] == READY;
    assign buffer_taken[b] = buffer_state_q[b] == TAKEN;

    sgs_corner_buffer #(
      .LANES (LANES)
    ) u_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .capture    (capture_q & (capture_buf_q == b[0])),
      .parity     (capture_parity_q),
      .zero       (capture_zero_q),
      .macro_data (brick_rdata),
      .fx_in      (capture_fx_q),
      .fy_in      (capture_fy_q),
      .fz_in      (capture_fz_q),
      .weight_in  (capture_weight_q),
      .acc_in     (capture_acc_q),
      .err_in     (capture_err_q),
      .group      (cb_rd_group),
      .group_data (buffer_data[b]),
      .fx         (buffer_fx[b]),
      .fy         (buffer_fy[b]),
      .fz         (buffer_fz[b]),
      .weight     (buffer_weight[b]),
      .acc        (buffer_acc[b]),
      .err        (buffer_err[b])
    );
  end

  // jobs leave in the order their buffers were written
  assign job_valid = |buffer_ready;
  assign job_buf = (&buffer_ready) ? ~last_written_q : buffer_ready[1];
  assign job_take = job_valid & job_ready;
  assign release_buf = (&buffer_taken) ? ~last_written_q : buffer_taken[1];
  assign job_fx = buffer_fx[job_buf];
  assign job_fy = buffer_fy[job_buf];
  assign job_fz = buffer_fz[job_buf];
  assign job_weight = buffer_weight[job_buf];
  assign job_acc = buffer_acc[job_buf];
  assign job_err = buffer_err[job_buf];
  assign cb_rd_data = buffer_data[cb_rd_buf];

  // buffer states, an issue after a release
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state_q <= '0;
      last_written_q <= 1'b0;
    end else begin
      if (job_release) begin
        buffer_state_q[release_buf] <= FREE;
      end
      if (issue) begin
        buffer_state_q[buffer_pick] <= COMMITTED;
      end
      if (capture_q) begin
        buffer_state_q[capture_buf_q] <= READY;
        last_written_q <= capture_buf_q;
      end
      if (job_take) begin
        buffer_state_q[job_buf] <= TAKEN;
      end
    end
  end

  // An issue may take a buffer in its release cycle, because the lanes latch the last channel
  // group at the end of that cycle and the corners arrive an edge later. Free is registered from
  // the lane count a cycle ahead to keep the issue path short.
  logic [3:0] lane_left_q;
  logic [1:0] buffer_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_left_q <= 4'd0;
    end else if (job_take) begin
      lane_left_q <= 4'(16 / LANES);
    end else if (lane_left_q != 4'd0) begin
      lane_left_q <= lane_left_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free_q <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_free_q[b] <= (buffer_free[b] & ~(issue & (buffer_pick == b[0])))
                          | (buffer_taken[b] & (lane_left_q == 4'd2));
      end
    end
  end

  assign buffer_free = buffer_free_q;

  // counters and idle
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
    end else begin
      ev_hit <= decide_q & ~lookup_entry_q & lookup_hit;
      ev_miss <= decide_q & ~lookup_entry_q & ~lookup_hit;
    end
  end

  if (AHEAD) begin : g_idle_skid
    assign mem_idle = ~point_valid & ~launch & ~replay_valid_q & ~walk_skid & ~walker_busy & ~bricks_done
                    & ~decide_q & queue_empty & ~fill_busy;
  end else begin : g_idle
    assign mem_idle = ~point_valid & ~launch & ~replay_valid_q & ~walker_busy & ~bricks_done
                    & ~decide_q & queue_empty & ~fill_busy;
  end

  // hit window, counted in edges from the edge that accepted the point
  logic [3:0] lookup_stamp_q;
  logic [3:0] capture_stamp_q;
  logic       capture_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_clock_q <= 4'd0;
    end else begin
      age_clock_q <= age_clock_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_start) begin
      walk_stamp_q <= walker_stamp;
    end
    if (capture_last) begin
      lookup_stamp_q <= capture_record[18:15];
    end
    if (issue) begin
      capture_stamp_q <= lookup_stamp_q;
      capture_first_q <= ~lookup_entry_q;
    end
  end

  // the admission rule counts on the lanes' fixed schedule
  lanes_release: assert property (@(posedge clk) disable iff (rst)
    job_release == (lane_left_q == 4'd1));

  lanes_ready: assert property (@(posedge clk) disable iff (rst)
    !(job_valid & (lane_left_q <= 4'd1)) || job_ready);

  buffer_free_state: assert property (@(posedge clk) disable iff (rst)
    buffer_free == ({buffer_state_q[1] == FREE, buffer_state_q[0] == FREE}
                    | ({2{job_release}} & buffer_taken & {release_buf, ~release_buf})));

  hit_window: assert property (@(posedge clk) disable iff (rst)
    !(capture_q & capture_first_q) || (4'(age_clock_q - capture_stamp_q) <= 4'd8));

  hit_delay: assert property (@(posedge clk) disable iff (rst)
    !(bounce & ~lookup_entry_q) || fill_write);

  one_entry: assert property (@(posedge clk) disable iff (rst)
    !(point_valid & replay_valid_q));

  reserved: assert property (@(posedge clk) disable iff (rst)
    !(park & ~lookup_entry_q) || (queue_free != 4'd0));

  leaf_load_alone: assert property (@(posedge clk) disable iff (rst)
    !(leaf_we & walker_start));

endmodule
