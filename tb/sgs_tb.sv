`timescale 1ns/1ps

module sgs_tb;
  import sgs_tb_pkg::*;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic pt_tvalid;
  logic pt_tready;
  logic [63:0] pt_tdata;
  logic pt_tlast;
  logic res_tvalid;
  logic res_tready;
  logic [255:0] res_tdata;
  logic [8:0] res_tuser;
  logic fill_arvalid;
  logic fill_arready;
  logic [39:0] fill_araddr;
  logic [2:0] fill_arid;
  logic [7:0] fill_arlen;
  logic [2:0] fill_arsize;
  logic [1:0] fill_arburst;
  logic fill_rvalid;
  logic fill_rready;
  logic [255:0] fill_rdata;
  logic [2:0] fill_rid;
  logic [1:0] fill_rresp;
  logic fill_rlast;
  logic idxw_valid;
  logic idxw_ready;
  logic [63:0] idxw_data;
  logic idxw_last;
  logic idxe_valid;
  logic idxe_ready;
  logic [63:0] idxe_data;
  logic idxe_last;
  logic ringw_valid;
  logic [47:0] ringw_data;
  logic ringe_valid;
  logic [47:0] ringe_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // make bench-lanes sets LANES here, while sign-off builds the design as it stands
`ifdef BENCH_LANES
  sgs #(.LANES(`BENCH_LANES)) dut (.*);
`else
  sgs dut (.*);
`endif

  sgs_tb_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (fill_arvalid),
    .arready (fill_arready),
    .araddr  (fill_araddr),
    .arid    (fill_arid),
    .arlen   (fill_arlen),
    .arsize  (fill_arsize),
    .arburst (fill_arburst),
    .rvalid  (fill_rvalid),
    .rready  (fill_rready),
    .rdata   (fill_rdata),
    .rid     (fill_rid),
    .rresp   (fill_rresp),
    .rlast   (fill_rlast)
  );

  // The counter crossing checks reach into the design, where a netlist has other names, so
  // only make bench-crossing builds them in.
`ifdef CROSSING_CHECK
  sgs_tb_crossing crossing (
    .clk      (clk),
    .ring_clk (ring_clk)
  );
`endif

  // clocks

  real period_ns = 0.943;
  longint ring_cycle = 0;
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle++;

  // reset checks

  longint main_reset_end = 0;
  longint ring_reset_end = 0;

  int main_reset_edges = 0;

  // the fill port falls with the pin, the other handshake outputs from the second edge after it
  always @(posedge clk) begin
    main_reset_edges = rst_n ? 0 : main_reset_edges + 1;
    if (!rst_n) begin
      main_reset_end = cycle;
      if (fill_arvalid || fill_rready)
        check_failed("a fill port valid or ready is high while rst_n is low");
      if (main_reset_edges >= 3 && (pt_tready || res_tvalid || idxw_ready || idxe_valid))
        check_failed("a main-domain handshake output is high after the second edge of a main reset");
    end else if (cycle - main_reset_end > 16 && !fill_rready) begin
      check_failed("fill_rready is low out of reset");
    end
  end

  // ringe_valid comes from a register, so it falls after the third edge of the reset
  int ring_reset_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_end = ring_cycle;
      ring_reset_edges++;
      if (ringe_valid && ring_reset_edges > 3)
        check_failed("ringe_valid is high in the ring reset");
    end else begin
      ring_reset_edges = 0;
    end
  end

  // once the main copy of CTRL.enable has followed a ring reset, no point is taken until CTRL is written
  bit enable_cleared = 0;
  string enable_cleared_what = "";
  longint enable_cleared_cycle = 0;

  always @(posedge clk)
    if (enable_cleared && pt_tready) begin
      check_failed($sformatf("pt_tready is high %0d clk cycles after the main copy of CTRL.enable had to read 0 (%s)",
                             cycle - enable_cleared_cycle, enable_cleared_what));
      enable_cleared = 0;
    end

  // groups and expected results

  typedef struct {
    logic [63:0] data;
    bit last;
  } word_t;

  // a group summed while the base of its frame was unknown keeps the result for the old base too
  typedef struct {
    logic [255:0] data;
    logic [8:0] user;
    bit group_error;
    bit either;
    logic [255:0] data_old;
    logic [8:0] user_old;
  } result_t;

  word_t point_queue [$];
  result_t expected_results [$];
  int point_gap_percent = 0;
  int res_ready_percent = 100;
  bit group_open = 0;
  logic [7:0] group_tags = '0;
  bit group_tag_error = 0;
  bit group_read_error = 0;
  bit group_read_error_old = 0;
  bit group_either = 0;
  int group_count = 0;
  longint group_sum [CHANNELS];
  longint group_sum_old [CHANNELS];
  longint results_seen = 0;
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  longint phase_results = 0;
  longint accept_cycle = 0;
  realtime point_time [longint];

  function automatic void accept_point(word_t point);
    sample_t sample;
    sample_t sample_old;
    result_t result;
    sample = sample_point(point.data);
    sample_old = sample;
    if (either_base == EITHER_UNKNOWN) begin
      base_in_use = either_old_base;
      sample_old = sample_point(point.data);
      base_in_use = '0;
    end
    points_counted++;
    if (!group_open) begin
      group_open = 1;
      group_tags = point.data[63:56];
      group_tag_error = 0;
      group_read_error = 0;
      group_read_error_old = 0;
      group_either = 0;
      group_count = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        group_sum[channel] = 0;
        group_sum_old[channel] = 0;
      end
    end else if (point.data[63:56] != group_tags) begin
      group_tag_error = 1;
    end
    group_count++;
    group_read_error |= sample.read_error;
    group_read_error_old |= sample_old.read_error;
    group_either |= either_base == EITHER_UNKNOWN;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      group_sum[channel] = wrap_sum(group_sum[channel] + sample.value[channel]);
      group_sum_old[channel] = wrap_sum(group_sum_old[channel] + sample_old.value[channel]);
    end
    if (point.last) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        result.data[16 * channel +: 16] = finish_sum(group_sum[channel]);
        result.data_old[16 * channel +: 16] = finish_sum(group_sum_old[channel]);
      end
      result.group_error = group_tag_error || group_count != 4;
      result.user = {result.group_error || group_read_error, group_tags[7:2], group_tags[1:0]};
      result.user_old = {result.group_error || group_read_error_old, group_tags[7:2], group_tags[1:0]};
      result.either = group_either;
      expected_results.push_back(result);
      group_open = 0;
    end
  endfunction

  // while the base is still unknown, either result will do
  function automatic bit result_matches(result_t expected, logic [8:0] user, logic [255:0] data);
    bit reset_match;
    bit old_match;
    reset_match = expected.user == user && expected.data == data;
    old_match = expected.user_old == user && expected.data_old == data;
    if (!expected.either)
      return reset_match;
    case (either_base)
      EITHER_OLD: return old_match;
      EITHER_RESET: return reset_match;
      default: return reset_match || old_match;
    endcase
  endfunction

  // point driver
  always @(posedge clk) begin
    if (!bench_armed) begin
      pt_tvalid <= random_percent(50);
      pt_tdata <= {random_word(), random_word()};
      pt_tlast <= random_percent(30);
    end else if (pt_tvalid && pt_tready) begin
      accept_point(point_queue.pop_front());
      accept_cycle = cycle;
      point_time[points_counted] = $realtime;
    end
    if (bench_armed && !rst_n) begin
      pt_tvalid <= point_queue.size() > 0;
      if (point_queue.size() > 0) begin
        pt_tdata <= point_queue[0].data;
        pt_tlast <= point_queue[0].last;
      end else begin
        pt_tdata <= {idle_word(), idle_word()};
        pt_tlast <= idle_word() % 2 == 0;
      end
    end else if (bench_armed && (!pt_tvalid || pt_tready)) begin
      if (point_queue.size() > 0 && !random_percent(point_gap_percent)) begin
        pt_tvalid <= 1;
        pt_tdata <= point_queue[0].data;
        pt_tlast <= point_queue[0].last;
      end else begin
        pt_tvalid <= 0;
        pt_tdata <= {idle_word(), idle_word()};
        pt_tlast <= idle_word() % 2 == 0;
      end
    end
  end

  // result checker
  logic result_held = '0;
  logic [264:0] result_held_value = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_results.delete();
      group_open = 0;
      points_counted = 0;
      point_time.delete();
      fills_counted = 0;
      loader_reset();
      result_held = 0;
    end else begin
      if (result_held && (!res_tvalid || {res_tuser, res_tdata} != result_held_value))
        check_failed("a result changed or withdrew before its handshake");
      result_held = res_tvalid && !res_tready;
      result_held_value = {res_tuser, res_tdata};
      if (res_tvalid && res_tready && bench_armed) begin
        int found;
        found = -1;
        foreach (expected_results[index])
          if (found < 0 && result_matches(expected_results[index], res_tuser, res_tdata))
            found = index;
        if (found < 0) begin
          check_failed($sformatf("result for head %0d query %0d error %0d matches no expected group: %h",
                                 res_tuser[1:0], res_tuser[7:2], res_tuser[8], res_tdata));
          foreach (expected_results[index])
            if (expected_results[index].user[7:0] == res_tuser[7:0])
              $display("  expected error %0d: %h", expected_results[index].user[8], expected_results[index].data);
        end else begin
          if (expected_results[found].group_error)
            status_expected[STATUS_GROUP] = 1;
          expected_results.delete(found);
        end
        results_seen++;
        phase_results++;
        if (phase_results == 1)
          first_result_cycle = cycle;
        last_result_cycle = cycle;
      end
    end
    res_tready <= random_percent(res_ready_percent);
  end

  // index load driver and pass-through checker

  word_t index_queue [$];
  word_t forward_queue [$];
  int index_gap_percent = 0;
  int idxe_ready_percent = 100;
  logic index_held = '0;
  logic [64:0] index_held_value = '0;

  // With loader_at_forward set, the reference takes each index word when the loader takes it,
  // which is when the word first shows on idxe_, and not at its transfer on idxw_.
  bit loader_at_forward = 0;

  // idxe_ready stays low once this many words have left on idxe_ (never when negative)
  longint forward_limit = -1;

  longint index_forwarded = 0;
  longint fill_beats = 0;

  always @(posedge clk)
    if (fill_rvalid && fill_rready)
      fill_beats++;

  always @(posedge clk) begin
    if (!bench_armed) begin
      idxw_valid <= random_percent(50);
      idxw_data <= {random_word(), random_word()};
      idxw_last <= random_percent(30);
    end else if (idxw_valid && idxw_ready) begin
      word_t word;
      word = index_queue.pop_front();
      forward_queue.push_back(word);
      if (!loader_at_forward)
        loader_word(word.data, word.last);
    end
    if (bench_armed && !rst_n) begin
      idxw_valid <= index_queue.size() > 0;
      if (index_queue.size() > 0) begin
        idxw_data <= index_queue[0].data;
        idxw_last <= index_queue[0].last;
      end else begin
        idxw_data <= {idle_word(), idle_word()};
        idxw_last <= idle_word() % 2 == 0;
      end
    end else if (bench_armed && (!idxw_valid || idxw_ready)) begin
      if (index_queue.size() > 0 && !random_percent(index_gap_percent)) begin
        idxw_valid <= 1;
        idxw_data <= index_queue[0].data;
        idxw_last <= index_queue[0].last;
      end else begin
        idxw_valid <= 0;
        idxw_data <= {idle_word(), idle_word()};
        idxw_last <= idle_word() % 2 == 0;
      end
    end

    if (!rst_n) begin
      forward_queue.delete();
      index_held = 0;
    end else begin
      if (index_held && (!idxe_valid || {idxe_last, idxe_data} != index_held_value))
        check_failed("an idxe_ word changed or withdrew before its handshake");
      if (loader_at_forward && idxe_valid && !index_held)
        loader_word(idxe_data, idxe_last);
      index_held = idxe_valid && !idxe_ready;
      index_held_value = {idxe_last, idxe_data};
      if (idxe_valid && idxe_ready) begin
        index_forwarded++;
        if (forward_queue.size() == 0) begin
          check_failed($sformatf("idxe_ forwarded %h, which was never received", idxe_data));
        end else begin
          word_t word;
          word = forward_queue.pop_front();
          if (word.data != idxe_data || word.last != idxe_last)
            check_failed($sformatf("idxe_ forwarded %h last %0d, expected %h last %0d", idxe_data, idxe_last, word.data, word.last));
        end
      end
    end
    idxe_ready <= random_percent(idxe_ready_percent) && !(forward_limit >= 0 && index_forwarded >= forward_limit);
  end

  // ring driver and checker

  typedef struct {
    logic [47:0] frame;
    longint due;
    int number;
    bit served;
    bit optional;
  } ring_expect_t;

  logic [47:0] ring_queue [$];
  int ring_numbers [$];
  ring_expect_t ring_expected [$];
  logic [31:0] ring_returned [int];
  realtime ring_returned_time [int];
  bit ring_lost [int];
  int ring_sent = 0;
  logic ring_enable = '0;
  logic [31:0] ring_staged = '0;

  function automatic void ring_model_reset();
    ring_enable = 0;
    ring_staged = 0;
    ring_base = 0;
    status_expected = 0;
  endfunction

  function automatic void ring_serve(int number, logic [47:0] frame, logic [47:0] response);
    ring_returned[number] = response[31:0];
    if (!frame[43])
      return;
    case (frame[39:32])
      REG_CTRL: ring_enable = frame[0];
      REG_BASE_LO: ring_staged = frame[31:0];
      REG_BASE_HI: ring_base = {frame[7:0], ring_staged[31:10], 10'd0};
      REG_STATUS: status_expected = status_expected & ~frame[3:0];
      default: ;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      // the west neighbour keeps sending during a ring reset, and the node must drop all of it
      ringw_valid <= idle_word() % 2 == 0;
      ringw_data <= {idle_word(), 16'(idle_word())};
      foreach (ring_expected[index])
        ring_lost[ring_expected[index].number] = 1;
      ring_expected.delete();
      ring_model_reset();
    end else begin

      // drop frames that a reset release may have swallowed
      while (ring_expected.size() > 0 && ring_expected[0].optional && ring_expected[0].due < ring_cycle) begin
        ring_lost[ring_expected[0].number] = 1;
        void'(ring_expected.pop_front());
      end

      if (ringe_valid && bench_armed) begin
        if (ring_expected.size() == 0) begin
          check_failed($sformatf("ringe_ sent %h unasked", ringe_data));
        end else begin
          ring_expect_t expect_frame;
          logic [47:0] mask;
          expect_frame = ring_expected.pop_front();
          mask = expect_frame.served && !expect_frame.frame[43] ? 48'hffff_0000_0000 : 48'hffff_ffff_ffff;
          if (expect_frame.due != ring_cycle)
            check_failed($sformatf("ring frame %h left after %0d cycles instead of 2", expect_frame.frame,
                                   ring_cycle - expect_frame.due + 2));
          if ((ringe_data & mask) != (expected_ring_output(expect_frame.frame) & mask))
            check_failed($sformatf("ringe_ sent %h for %h, expected %h", ringe_data, expect_frame.frame,
                                   expected_ring_output(expect_frame.frame)));
          if (expect_frame.served)
            ring_serve(expect_frame.number, expect_frame.frame, ringe_data);
          else
            ring_returned[expect_frame.number] = ringe_data[31:0];
          ring_returned_time[expect_frame.number] = $realtime;
        end
      end else if (ring_expected.size() > 0 && ring_expected[0].due <= ring_cycle) begin
        if (!ring_expected[0].optional)
          check_failed($sformatf("ring frame %h was lost", ring_expected[0].frame));
        ring_lost[ring_expected[0].number] = 1;
        void'(ring_expected.pop_front());
      end

      if (!bench_armed) begin
        ringw_valid <= random_percent(50);
        ringw_data <= {random_word(), 16'(random_word())};
      end else if (ring_queue.size() > 0) begin
        ring_expect_t expect_frame;
        expect_frame.frame = ring_queue.pop_front();
        expect_frame.number = ring_numbers.pop_front();
        expect_frame.due = ring_cycle + 3;
        expect_frame.served = expect_frame.frame[47:44] == 0 && !expect_frame.frame[42];
        expect_frame.optional = ring_cycle - ring_reset_end <= 3;
        ring_expected.push_back(expect_frame);
        ringw_valid <= 1;
        ringw_data <= expect_frame.frame;
      end else begin
        ringw_valid <= 0;
        ringw_data <= 48'(random_word()) << 16;
      end
    end
  end

  function automatic logic [47:0] expected_ring_output(logic [47:0] frame);
    if (frame[42])
      return frame;
    if (frame[47:44] != 0)
      return {frame[47:44] - 4'd1, frame[43:0]};
    return {frame[47:43], 1'b1, frame[41:0]};
  endfunction

  function automatic int ring_send(logic [47:0] frame);
    ring_queue.push_back(frame);
    ring_numbers.push_back(ring_sent);
    ring_sent++;
    return ring_sent - 1;
  endfunction

  task automatic ring_wait(int number, output logic [31:0] value, output bit lost);
    while (!ring_returned.exists(number) && !ring_lost.exists(number))
      @(posedge ring_clk);
    lost = ring_lost.exists(number);
    value = lost ? 32'd0 : ring_returned[number];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    bit lost;
    ring_wait(ring_send({4'd0, 1'b0, 1'b0, 2'b00, address, 32'd0}), value, lost);
    if (lost)
      check_failed($sformatf("ring read of register %0d got no response", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit lost;
    ring_wait(ring_send({4'd0, 1'b1, 1'b0, 2'b00, address, data}), value, lost);
    if (lost)
      check_failed($sformatf("ring write of register %0d got no response", address));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      check_failed($sformatf("%s: register %0d reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // watchdog

  longint progress_cycle = 0;
  longint cycle_limit = 400000;

  always @(posedge clk) begin
    if ((pt_tvalid && pt_tready) || (res_tvalid && res_tready) || (idxe_valid && idxe_ready) || (fill_rvalid && fill_rready)
        || point_queue.size() == 0)
      progress_cycle = cycle;
    if (cycle - progress_cycle > 40000 || cycle > cycle_limit) begin
      check_failed("watchdog: no progress");
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
    if (error_count > 50) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  end

  // waits and resets

  task automatic wait_results();
    longint start = cycle;
    while (point_queue.size() > 0 || pt_tvalid || expected_results.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        check_failed($sformatf("%0d results never came, %0d points not taken", expected_results.size(), point_queue.size()));
        expected_results.delete();
        point_queue.delete();
        break;
      end
    end
    wait_clk(4);
  endtask

  task automatic wait_index();
    longint start = cycle;
    while (index_queue.size() > 0 || idxw_valid || forward_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        check_failed("the index load never finished");
        break;
      end
    end
    wait_clk(4);
  endtask

  // both edges of a reset fall between clock edges, as an asynchronous reset may
  task automatic reset_main(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_clk(cycles);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  task automatic reset_ring(int cycles);
    @(posedge ring_clk);
    #3.7;
    ring_rst_n = 0;
    wait_ring(cycles);
    #3.7;
    ring_rst_n = 1;
  endtask

  task automatic reset_both();
    fork
      reset_main(8);
      reset_ring(4);
    join
  endtask

  task automatic enable_block(logic [39:0] base);
    ring_write(REG_BASE_LO, base[31:0]);
    ring_write(REG_BASE_HI, {24'd0, base[39:32]});
    ring_write(REG_CTRL, 32'd1);
    wait_ring(8);
  endtask

  // frames

  logic [3:0] frame_directory [64];
  logic [63:0] frame_leaf [512];

  task automatic send_frame(int start, int count);
    word_t word;
    word.last = 0;
    word.data = header_word(1, start, count);
    index_queue.push_back(word);
    for (int index = 0; index < 4; index++) begin
      for (int entry = 0; entry < 16; entry++)
        word.data[4 * entry +: 4] = frame_directory[16 * index + entry];
      index_queue.push_back(word);
    end
    for (int address = start; address < start + count; address++) begin
      word.data = frame_leaf[address];
      index_queue.push_back(word);
    end
    word.data = header_word(2, start, count);
    word.last = 1;
    index_queue.push_back(word);
  endtask

  task automatic load_frame(int start, int count);
    send_frame(start, count);
    wait_index();
  endtask

  task automatic push_word(logic [63:0] data, bit last);
    word_t word;
    word.data = data;
    word.last = last;
    index_queue.push_back(word);
  endtask

  // coarse cell d on page d % 8 unless made invalid, and distinct brick numbers or the empty code in the cells
  task automatic build_frame(int empty_percent, int invalid_percent);
    bit used [int];
    for (int entry = 0; entry < 64; entry++)
      frame_directory[entry] = random_percent(invalid_percent) ? 4'(random_word()) & 4'h7 : {1'b1, 3'(entry % 8)};
    for (int address = 0; address < 512; address++)
      for (int position = 0; position < 4; position++) begin
        logic [15:0] number;
        do
          number = 16'(random_word());
        while (number == EMPTY_CELL || used.exists(int'(number)));
        used[int'(number)] = 1;
        frame_leaf[address][16 * position +: 16] = random_percent(empty_percent) ? EMPTY_CELL : number;
      end
  endtask

  // brick number stored for brick (bx, by, bz) under the frame being built
  function automatic logic [15:0] frame_cell(int bx, int by, int bz);
    logic [3:0] entry;
    entry = frame_directory[directory_index(bx, by, bz)];
    return frame_leaf[leaf_address(int'(entry[2:0]), bx, by, bz)][16 * (bx & 3) +: 16];
  endfunction

  function automatic void set_frame_cell(int bx, int by, int bz, logic [15:0] number);
    logic [3:0] entry;
    entry = frame_directory[directory_index(bx, by, bz)];
    frame_leaf[leaf_address(int'(entry[2:0]), bx, by, bz)][16 * (bx & 3) +: 16] = number;
  endfunction

  // points and groups

  int group_number = 0;

  function automatic logic [7:0] next_tags();
    group_number++;
    return 8'(group_number);
  endfunction

  // a random point whose corners lie inside voxels [low, high] on each axis
  function automatic logic [63:0] box_point(int x_low, int x_high, int y_low, int y_high, int z_low, int z_high,
                                            int weight, logic [7:0] tags);
    int x;
    int y;
    int z;
    x = random_range(x_low, x_high - 1) * 256 + random_range(0, 255);
    y = random_range(y_low, y_high - 1) * 256 + random_range(0, 255);
    z = random_range(z_low, z_high - 1) * 256 + random_range(0, 255);
    return point_word(x, y, z, weight < 0 ? random_range(0, 255) : weight, int'(tags[1:0]), int'(tags[7:2]));
  endfunction

  task automatic push_point(logic [63:0] data, bit last);
    word_t point;
    point.data = data;
    point.last = last;
    point_queue.push_back(point);
  endtask

  // one group of the given points under fresh tags
  task automatic push_group(logic [63:0] points [$]);
    logic [7:0] tags;
    tags = next_tags();
    foreach (points[index])
      push_point({tags, points[index][55:0]}, index == points.size() - 1);
  endtask

  task automatic push_box_groups(int groups, int x_low, int x_high, int y_low, int y_high, int z_low, int z_high);
    repeat (groups) begin
      logic [63:0] points [$];
      repeat (4)
        points.push_back(box_point(x_low, x_high, y_low, y_high, z_low, z_high, -1, 8'd0));
      push_group(points);
    end
  endtask

  // A request for the watched brick must wait for the end of the first read behind it,
  // because until then every way of its set is locked.
  bit locked_watch = 0;
  logic [39:0] locked_watch_address = '0;
  longint locked_watch_beats = 0;

  always @(posedge clk)
    if (locked_watch && fill_arvalid && fill_arready && fill_araddr == locked_watch_address) begin
      if (fill_beats < locked_watch_beats + 32)
        check_failed($sformatf("brick at %h was fetched into a locked way after %0d beats", fill_araddr,
                               fill_beats - locked_watch_beats));
      locked_watch = 0;
    end

  // A failing frame-start header waits for the block to drain as a good one does. From the second
  // edge after it reaches the head of the empty input buffer until the loader takes it, which
  // shows on idxe_, pt_tready must be low.
  bit header_watch = 0;
  word_t header_watched;
  bit header_arrived = 0;
  bit header_taken = 0;
  bit header_ready_seen = 0;
  longint header_arrived_cycle = 0;
  longint header_taken_beats = 0;
  longint header_taken_fills = 0;

  task automatic watch_header(word_t header);
    header_watched = header;
    header_arrived = 0;
    header_taken = 0;
    header_ready_seen = 0;
    header_watch = 1;
  endtask

  always @(posedge clk)
    if (header_watch && rst_n) begin
      if (!header_arrived && idxw_valid && idxw_ready && {idxw_last, idxw_data} == {header_watched.last, header_watched.data}) begin
        header_arrived = 1;
        header_arrived_cycle = cycle;
      end
      if (header_arrived && !header_taken && idxe_valid && {idxe_last, idxe_data} == {header_watched.last, header_watched.data}) begin
        header_taken = 1;
        header_taken_beats = fill_beats;
        header_taken_fills = fills_counted;
      end
      if (header_arrived && !header_taken && cycle >= header_arrived_cycle + 2 && pt_tready && !header_ready_seen) begin
        header_ready_seen = 1;
        check_failed($sformatf("pt_tready is high %0d cycles after the frame-start header %h (last %0d) reached the head %s",
                               cycle - header_arrived_cycle, header_watched.data, header_watched.last,
                               "of the index input buffer, before the loader took it"));
      end
    end

  // counters and status

  task automatic check_counters(string what);
    logic [31:0] points;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] fills;
    wait_ring(12);
    ring_read(REG_POINTS, points);
    ring_read(REG_HITS, hits);
    ring_read(REG_MISSES, misses);
    ring_read(REG_FILLS, fills);
    if (points != 32'(points_counted))
      check_failed($sformatf("%s: POINTS reads %0d, %0d points were accepted", what, points, points_counted));
    if (hits + misses != points)
      check_failed($sformatf("%s: HITS %0d + MISSES %0d differ from POINTS %0d", what, hits, misses, points));
    if (fills != 32'(fills_counted))
      check_failed($sformatf("%s: FILLS reads %0d, %0d fill requests were made", what, fills, fills_counted));
  endtask

  // Counter snapshots may lag by 8 ring_clk and 16 clk cycles, so a read is held to the counts
  // of 12 ring_clk cycles before its response, and to the counts at the response.
  longint points_history [64];
  longint fills_history [64];
  logic [31:0] counter_previous [4];

  always @(posedge ring_clk) begin
    points_history[ring_cycle % 64] = points_counted;
    fills_history[ring_cycle % 64] = fills_counted;
  end

  task automatic counters_restart();
    for (int index = 0; index < 4; index++)
      counter_previous[index] = 0;
    for (int index = 0; index < 64; index++) begin
      points_history[index] = points_counted;
      fills_history[index] = fills_counted;
    end
  endtask

  task automatic check_running_counter(logic [7:0] address);
    logic [31:0] value;
    longint points_before;
    longint fills_before;
    int index;
    index = int'(address - REG_POINTS);
    ring_read(address, value);
    points_before = points_history[(ring_cycle - 12) % 64];
    fills_before = fills_history[(ring_cycle - 12) % 64];
    if (value < counter_previous[index])
      check_failed($sformatf("register %0d went back from %0d to %0d", address, counter_previous[index], value));
    counter_previous[index] = value;
    case (address)
      REG_POINTS:
        if (longint'(value) > points_counted || longint'(value) < points_before)
          check_failed($sformatf("POINTS reads %0d, outside the %0d to %0d points accepted in its window", value,
                                 points_before, points_counted));
      REG_FILLS:
        if (longint'(value) > fills_counted || longint'(value) < fills_before)
          check_failed($sformatf("FILLS reads %0d, outside the %0d to %0d requests made in its window", value,
                                 fills_before, fills_counted));
      default:
        if (longint'(value) > points_counted)
          check_failed($sformatf("register %0d reads %0d, above the %0d points accepted", address, value, points_counted));
    endcase
  endtask

  // reads every counter in turn while points stream
  bit counters_watched = 0;

  task automatic watch_counters();
    counters_restart();
    counters_watched = 1;
    fork
      while (counters_watched) begin
        for (int address = REG_POINTS; address <= REG_FILLS && counters_watched; address++)
          check_running_counter(8'(address));
        wait_ring(int'(idle_word() % 4));
      end
    join_none
  endtask

  task automatic check_status(string what);
    wait_ring(12);
    ring_expect(REG_STATUS, {28'd0, status_expected}, what);
  endtask

  // a main reset near a load error may drop the event or let it through
  task automatic check_status_except_load(string what);
    logic [31:0] value;
    wait_ring(12);
    ring_read(REG_STATUS, value);
    if ((value & ~32'h4) != {28'd0, status_expected & ~4'h4})
      check_failed($sformatf("%s: STATUS reads %h, expected %h with LOAD free", what, value, status_expected));
  endtask

  task automatic clear_status();
    ring_write(REG_STATUS, 32'hf);
    check_status("STATUS after clearing");
  endtask

  task automatic start_phase();
    phase_results = 0;
  endtask

  // tests

  localparam logic [39:0] BASE_A = 40'h00_4a2c_f400;
  localparam logic [39:0] BASE_B = 40'h7f_ffc0_0000;
  localparam logic [39:0] BASE_C = 40'h31_0000_8c00;

  // a point inside brick (bx, by, bz) whose corners stay in that brick
  function automatic logic [63:0] brick_point(int bx, int by, int bz, int weight);
    return box_point(4 * bx, 4 * bx + 3, 4 * by, 4 * by + 3, 4 * bz, 4 * bz + 3, weight, 8'd0);
  endfunction

  // a point in brick (bx, by, bz) that straddles the faces chosen by the bits of faces (x, y, z)
  function automatic logic [63:0] straddle_point(int bx, int by, int bz, int faces);
    int local_x;
    int local_y;
    int local_z;
    local_x = faces[0] ? 3 : random_range(0, 2);
    local_y = faces[1] ? 3 : random_range(0, 2);
    local_z = faces[2] ? 3 : random_range(0, 2);
    return point_word((4 * bx + local_x) * 256 + random_range(0, 255), (4 * by + local_y) * 256 + random_range(0, 255),
                      (4 * bz + local_z) * 256 + random_range(0, 255), random_range(0, 255), 0, 0);
  endfunction

  task automatic test_workload();
    logic [31:0] id;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    bit sustained;
    real query_cycles;
    real scaled;
    int queries = 64;

    void'($value$plusargs("queries=%d", queries));
    ring_read(REG_ID, id);
    if (id[31:4] != 28'h5347_530 || !(id[3:0] inside {4'd2, 4'd4, 4'd8}))
      check_failed($sformatf("ID reads %h", id));
    $display("FIGURE lanes %0d", id[3:0]);

    enable_block(BASE_A);
    build_frame(0, 0);
    load_frame(0, 512);

    // Warm the working set of 4 x 4 x 2 bricks, four in each set. It spans a leaf word boundary
    // in x, so that points there need the four leaf reads that uniform points sometimes do.
    repeat (2) begin
      for (int bz = 4; bz < 6; bz++)
        for (int by = 8; by < 12; by++) begin
          logic [63:0] points [$];
          for (int bx = 10; bx < 14; bx++)
            points.push_back(brick_point(bx, by, bz, -1));
          push_group(points);
        end
      wait_results();
    end
    wait_ring(12);
    ring_read(REG_MISSES, misses_before);

    // sustained run on the hot cache, with ring traffic alongside
    sustained = 1;
    fork
      while (sustained) begin
        void'(ring_send({4'd2, 1'b1, 1'b0, 2'b10, REG_CTRL, random_word()}));
        wait_ring(10);
      end
    join_none
    watch_counters();
    start_phase();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    push_box_groups(4 * queries, 40, 55, 32, 47, 16, 23);
    wait_results();
    sustained = 0;
    counters_watched = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    query_cycles = real'(last_result_cycle - first_result_cycle) / (real'(phase_results - 1) / 4.0);
    $display("sustained run: %0d results in %0d cycles", phase_results, last_result_cycle - first_result_cycle);
    $display("FIGURE query_cycles %0.2f", query_cycles);
    scaled = query_cycles * real'(id[3:0]) / 4.0;
    $display("sustained run: %0d queries, query_cycles * lanes / 4 = %0.2f", queries, scaled);
    if (scaled > 64.0)
      check_failed($sformatf("query_cycles %0.2f at %0d lanes gives %0.2f cycles a query at 4 lanes, over 64", query_cycles,
                             id[3:0], scaled));

    wait_ring(12);
    ring_read(REG_MISSES, misses_after);
    if (misses_after != misses_before)
      check_failed($sformatf("%0d points missed on the hot cache", misses_after - misses_before));
    check_counters("workload");
    check_status("workload");
  endtask

  task automatic test_misses();
    enable_block(BASE_B);
    build_frame(5, 0);
    load_frame(0, 512);

    fill_latency_min = 8;
    fill_latency_max = 150;
    fill_interleave = 1;
    fill_arready_percent = 60;
    fill_gap_percent = 15;
    res_ready_percent = 60;
    point_gap_percent = 20;
    idxe_ready_percent = 50;
    index_gap_percent = 30;

    // working set of 16 x 16 x 8 bricks, far beyond the cache, with the counters read meanwhile
    watch_counters();
    push_box_groups(50, 0, 63, 0, 63, 0, 31);
    wait_results();
    counters_watched = 0;
    check_counters("misses, first frame");

    // reload behind queued points; the load waits for the block to drain
    push_box_groups(20, 0, 63, 0, 63, 0, 31);
    build_frame(10, 5);
    send_frame(0, 512);
    push_box_groups(40, 0, 127, 0, 127, 0, 63);
    wait_results();
    wait_index();
    check_counters("misses, second frame");
    check_status("misses");
  endtask

  task automatic test_straddle();
    logic [63:0] points [$];
    logic [63:0] edges [$];

    enable_block(BASE_C);
    build_frame(15, 10);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 40;

    // every straddle class, cold and then hot
    for (int faces = 0; faces < 8; faces++)
      repeat (12)
        points.push_back(straddle_point(random_range(0, 30), random_range(0, 30), random_range(0, 14), faces));

    // grid edges and outside
    edges.push_back(point_word(16'h7f80, 16'h1040, 16'h0820, 200, 0, 0));
    edges.push_back(point_word(16'h7fff, 16'h7fff, 16'h3fff, 255, 0, 0));
    edges.push_back(point_word(16'hff80, 16'h2010, 16'h1010, 255, 0, 0));
    edges.push_back(point_word(16'hffff, 16'hffff, 16'hffff, 255, 0, 0));
    edges.push_back(point_word(16'h8000, 16'h8000, 16'h8000, 255, 0, 0));
    edges.push_back(point_word(16'h3080, 16'h7f40, 16'h3f40, 128, 0, 0));
    edges.push_back(point_word(16'h3080, 16'h2040, 16'h4010, 128, 0, 0));
    edges.push_back(point_word(16'h3080, 16'h2040, 16'h7f10, 128, 0, 0));
    edges.push_back(point_word(16'h0040, 16'h0040, 16'h3f80, 77, 0, 0));
    edges.push_back(point_word(16'h7f00, 16'h7f00, 16'h3f00, 255, 0, 0));
    edges.push_back(point_word(16'h0000, 16'h0000, 16'h0000, 255, 0, 0));
    edges.push_back(point_word(16'hfe80, 16'h0180, 16'h0180, 90, 0, 0));
    repeat (20)
      edges.push_back(point_word(random_range(-600, 33000), random_range(-600, 33000), random_range(-600, 16900),
                                 random_range(0, 255), 0, 0));
    points = {points, edges};

    repeat (2) begin
      for (int index = 0; index + 4 <= points.size(); index += 4)
        push_group(points[index:index + 3]);
      wait_results();
    end

    // cells that are empty or under an invalid directory entry, next to filled ones
    for (int entry = 0; entry < 64; entry += 3)
      frame_directory[entry][3] = 0;
    for (int address = 0; address < 512; address += 2)
      frame_leaf[address][16 * (address % 4) +: 16] = EMPTY_CELL;
    load_frame(0, 512);
    push_box_groups(40, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_counters("straddle");
  endtask

  task automatic test_arith();
    int fractions [] = '{0, 8, 24, 40, 120, 128, 136, 248, 255, 1, 127, 129};
    int weights [] = '{0, 255, 1, 8, 24, 128, 127, 254};

    // the reference's own rounding and saturation
    if (round_half_even(8, 4) != 0 || round_half_even(24, 4) != 2 || round_half_even(-8, 4) != 0
        || round_half_even(-24, 4) != -2 || round_half_even(-40, 4) != -2 || round_half_even(-41, 4) != -3
        || round_half_even(128, 8) != 0 || round_half_even(384, 8) != 2 || round_half_even(-384, 8) != -2)
      check_failed("reference rounding is wrong");
    if (finish_sum(4 * 127 * 16 * 255) != 16'h7fff || finish_sum(-4 * 128 * 16 * 255) != 16'h8000
        || finish_sum(24) != 16'd2 || finish_sum(-24) != 16'hfffe || finish_sum(8) != 16'd0)
      check_failed("reference saturation is wrong");

    enable_block(BASE_A);
    build_frame(0, 0);
    load_frame(0, 512);

    // small values in a 2 x 2 x 2 block of bricks, full scale at both ends elsewhere
    for (int bx = 0; bx < 2; bx++)
      for (int by = 0; by < 2; by++)
        for (int bz = 0; bz < 2; bz++)
          fill_brick(brick_address(frame_cell(bx, by, bz)), -3, 3);
    fill_brick(brick_address(frame_cell(8, 0, 0)), 127, 127);
    fill_brick(brick_address(frame_cell(10, 0, 0)), -128, -128);
    fill_brick(brick_address(frame_cell(12, 0, 0)), -128, 127);
    fill_brick(brick_address(frame_cell(13, 0, 0)), -128, 127);

    // ties in every lerp level and in the final rounding
    repeat (80) begin
      logic [63:0] points [$];
      repeat (4) begin
        int x = random_range(0, 6) * 256 + fractions[random_range(0, fractions.size() - 1)];
        int y = random_range(0, 6) * 256 + fractions[random_range(0, fractions.size() - 1)];
        int z = random_range(0, 6) * 256 + fractions[random_range(0, fractions.size() - 1)];
        points.push_back(point_word(x, y, z, weights[random_range(0, weights.size() - 1)], 0, 0));
      end
      push_group(points);
    end

    // saturation at both ends, and weights 0 and 255
    for (int bx = 8; bx <= 10; bx += 2)
      foreach (weights[index]) begin
        logic [63:0] points [$];
        repeat (4)
          points.push_back(brick_point(bx, 0, 0, weights[index]));
        push_group(points);
      end
    repeat (20) begin
      logic [63:0] points [$];
      repeat (4)
        points.push_back(box_point(48, 55, 0, 3, 0, 3, random_percent(50) ? 255 : random_range(200, 255), 8'd0));
      push_group(points);
    end
    wait_results();
    check_counters("arith");
  endtask

  task automatic expect_load_error(string what);
    wait_index();
    check_status(what);
    push_box_groups(2, 0, 127, 0, 127, 0, 63);
    wait_results();
    ring_write(REG_STATUS, 32'hf);
    check_status(what);
  endtask

  task automatic test_frames();
    logic [63:0] points [$];
    logic [7:0] tags;

    enable_block(BASE_B);
    idxe_ready_percent = 50;
    index_gap_percent = 30;
    fill_latency_min = 5;
    fill_latency_max = 60;

    build_frame(10, 5);
    load_frame(0, 512);
    push_box_groups(12, 0, 127, 0, 127, 0, 63);
    wait_results();

    // part of the leaf, a new directory
    for (int entry = 0; entry < 64; entry++)
      frame_directory[entry] = {random_percent(85), 3'(random_word())};
    for (int address = 100; address < 150; address++)
      frame_leaf[address] = {random_word(), random_word()};
    load_frame(100, 50);
    push_box_groups(12, 0, 127, 0, 127, 0, 63);
    wait_results();

    // a frame with no leaf words
    for (int entry = 0; entry < 64; entry++)
      frame_directory[entry] = {1'b1, 3'(random_word())};
    load_frame(0, 0);
    push_box_groups(12, 0, 127, 0, 127, 0, 63);
    wait_results();

    // a group that spans a frame load
    tags = next_tags();
    push_point({tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, 0);
    push_point({tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, 0);
    while (point_queue.size() > 0 || pt_tvalid)
      @(posedge clk);
    for (int address = 0; address < 40; address++)
      frame_leaf[address] = {random_word(), random_word()};
    send_frame(0, 40);
    push_point({tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, 0);
    push_point({tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, 1);
    wait_index();
    wait_results();
    check_status("frames before the load errors");

    // each kind of load error, each followed by points that read zero
    push_word(64'h0123_4567_89ab_cdef, 0);
    push_word(64'h1000_0000_0000_0004, 0);
    push_word(header_word(2, 0, 4), 1);
    expect_load_error("data word while idle");

    push_word(header_word(2, 0, 0), 1);
    expect_load_error("frame end while idle");

    push_word(header_word(1, 0, 0), 1);
    expect_load_error("frame start with last");

    push_word(header_word(1, 0, 513), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 0, 513), 1);
    expect_load_error("count over 512");

    push_word(header_word(1, 500, 13), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 500, 13), 1);
    expect_load_error("start plus count over 512");

    push_word(header_word(1, 0, 4), 0);
    push_word({random_word(), random_word()}, 0);
    push_word({random_word(), random_word()}, 1);
    push_word({random_word(), random_word()}, 0);
    push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 0, 4), 1);
    expect_load_error("last in the directory burst");

    push_word(header_word(1, 200, 8), 0);
    repeat (4)
      push_word({4'h9, random_word(), 28'(random_word())}, 0);
    repeat (3)
      push_word({random_word(), random_word()}, 0);
    push_word({random_word(), random_word()}, 1);
    expect_load_error("last in the leaf burst");

    push_word(header_word(1, 300, 2), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word({4'h3, 60'(header_word(2, 300, 2))}, 1);
    expect_load_error("frame end with a wrong opcode");

    push_word(header_word(1, 300, 2), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 300, 2), 0);
    push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 300, 2), 1);
    expect_load_error("frame end without last");

    push_word(header_word(1, 10, 2), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 11, 2), 1);
    expect_load_error("frame end with another start");

    push_word(header_word(1, 10, 2), 0);
    repeat (6)
      push_word({random_word(), random_word()}, 0);
    push_word(header_word(2, 10, 3), 1);
    expect_load_error("frame end with another count");

    // Frame-start headers that fail (last set, N over 512, START + N over 512) first behind four
    // misses, then at the head of the input buffer behind a word held in the output register.
    idxe_ready_percent = 100;
    index_gap_percent = 0;
    fill_latency_min = 300;
    fill_latency_max = 300;
    loader_at_forward = 1;
    build_frame(0, 0);
    load_frame(0, 512);
    for (int kind = 0; kind < 3; kind++) begin
      word_t header;
      longint beats;
      longint fills;
      int queued;

      header.data = kind == 0 ? header_word(1, 0, 4) : kind == 1 ? header_word(1, 0, 600) : header_word(1, 400, 200);
      header.last = kind == 0;

      // behind four one-point groups whose bricks are not cached
      beats = fill_beats;
      fills = fills_counted;
      for (int point = 0; point < 4; point++)
        push_group('{brick_point(point, 5, 3, -1)});
      do
        @(posedge clk);
      while (!(fill_arvalid && fill_arready));
      watch_header(header);
      index_queue.push_back(header);
      if (!header.last)
        push_word({random_word(), random_word()}, 1);
      wait (header_arrived);
      push_box_groups(2, 0, 127, 0, 127, 0, 63);
      wait_index();
      wait_results();
      if (!header_taken)
        check_failed($sformatf("the failing frame-start header %h never left on idxe_", header.data));
      else if (header_taken_fills == fills)
        check_failed($sformatf("no read was open when the failing frame-start header %h arrived", header.data));
      else if (header_taken_beats - beats < 32 * (header_taken_fills - fills))
        check_failed($sformatf("the failing frame-start header %h was taken after %0d of the %0d beats of the reads ahead of it",
                               header.data, header_taken_beats - beats, 32 * (header_taken_fills - fills)));
      header_watch = 0;
      check_status($sformatf("failing frame start %h behind misses", header.data));
      ring_write(REG_STATUS, 32'hf);
      load_frame(0, 512);

      // behind a frame-end word that idxe_ready holds in the output register
      forward_limit = index_forwarded + 5;
      send_frame(0, 0);
      while (index_queue.size() > 0 || idxw_valid || forward_queue.size() > 1 || !idxe_valid)
        @(posedge clk);
      watch_header(header);
      index_queue.push_back(header);
      if (!header.last)
        push_word({random_word(), random_word()}, 1);
      wait (header_arrived);
      wait_clk(2);
      push_box_groups(4, 0, 127, 0, 127, 0, 63);
      queued = point_queue.size();
      wait_clk(200);
      if (point_queue.size() != queued)
        check_failed($sformatf("%0d points were taken while the failing frame-start header %h waited",
                               queued - point_queue.size(), header.data));
      forward_limit = -1;
      wait_index();
      wait_results();
      if (!header_taken)
        check_failed($sformatf("the failing frame-start header %h never left on idxe_", header.data));
      header_watch = 0;
      check_status($sformatf("failing frame start %h at the head", header.data));
      ring_write(REG_STATUS, 32'hf);
      load_frame(0, 512);
    end
    loader_at_forward = 0;
    idxe_ready_percent = 50;
    index_gap_percent = 30;
    fill_latency_min = 5;
    fill_latency_max = 60;

    // a clean frame afterwards
    build_frame(5, 5);
    load_frame(0, 512);
    push_box_groups(16, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_status("clean frame after the load errors");
    check_counters("frames");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] id;
    int numbers [$];
    realtime window;
    realtime first_count_latest = 0;
    int wrong_rounds = 0;
    logic [7:0] unlisted [] = '{8'h09, 8'h0f, 8'h10, 8'h80, 8'hff};

    // reset values, and unlisted addresses
    ring_read(REG_ID, id);
    if (id[31:4] != 28'h5347_530 || !(id[3:0] inside {4'd2, 4'd4, 4'd8}))
      check_failed($sformatf("ID reads %h", id));
    for (int address = 1; address <= 8; address++)
      ring_expect(8'(address), 32'd0, "reset value");
    foreach (unlisted[index])
      ring_expect(unlisted[index], 32'd0, "unlisted register");

    // frames for other nodes pass with the hop count decremented and change nothing here
    for (int hop = 1; hop < 4; hop++)
      for (int address = 0; address <= 8; address++) begin
        void'(ring_send({4'(hop), 1'b1, 1'b0, 2'(random_word()), 8'(address), random_word()}));
        void'(ring_send({4'(hop), 1'b0, 1'b0, 2'(random_word()), 8'(address), random_word()}));
      end
    repeat (40)
      void'(ring_send({4'(random_word()), 1'(random_word()), 1'b1, 2'(random_word()), 8'(random_word()), random_word()}));
    wait_ring(20);
    for (int address = 1; address <= 8; address++)
      ring_expect(8'(address), 32'd0, "after frames for other nodes");

    // back to back: reads of ID among passing frames
    repeat (30) begin
      if (random_percent(50))
        numbers.push_back(ring_send({4'd0, 1'b0, 1'b0, 2'(random_word()), REG_ID, random_word()}));
      else
        void'(ring_send({4'(random_range(1, 15)), 1'(random_word()), 1'(random_word()), 2'(random_word()), 8'(random_word()),
                         random_word()}));
    end
    foreach (numbers[index]) begin
      bit lost;
      ring_wait(numbers[index], value, lost);
      if (lost || value != id)
        check_failed($sformatf("back-to-back read of ID returned %h", value));
    end

    // read-only registers ignore writes
    ring_write(REG_ID, 32'h0);
    ring_write(REG_POINTS, 32'h1234);
    ring_write(REG_FILLS, 32'h1234);
    ring_expect(REG_ID, id, "ID after a write");
    ring_expect(REG_POINTS, 32'd0, "POINTS after a write");
    ring_expect(REG_FILLS, 32'd0, "FILLS after a write");

    // CTRL
    ring_write(REG_CTRL, 32'hffff_ffff);
    ring_expect(REG_CTRL, 32'd1, "CTRL");
    ring_write(REG_CTRL, 32'hffff_fffe);
    ring_expect(REG_CTRL, 32'd0, "CTRL");

    // BRICK_BASE staging: the low word shows only once the high word commits it
    ring_write(REG_BASE_LO, 32'habcd_e3ff);
    ring_expect(REG_BASE_LO, 32'd0, "BRICK_BASE_LO before the commit");
    ring_expect(REG_BASE_HI, 32'd0, "BRICK_BASE_HI before the commit");
    ring_write(REG_BASE_HI, 32'hffff_ff5a);
    ring_expect(REG_BASE_LO, 32'habcd_e000, "BRICK_BASE_LO");
    ring_expect(REG_BASE_HI, 32'h0000_005a, "BRICK_BASE_HI");

    // a frame start between the two words takes the old base
    ring_write(REG_CTRL, 32'd1);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 30;
    push_box_groups(6, 0, 127, 0, 127, 0, 63);
    wait_results();
    ring_write(REG_BASE_LO, 32'h1357_9bdf);
    wait_ring(12);
    load_frame(0, 0);
    if (base_in_use != 40'h5a_abcd_e000)
      check_failed("bench model lost the committed base");
    push_box_groups(6, 0, 127, 0, 127, 0, 63);
    wait_results();
    ring_write(REG_BASE_HI, 32'h0000_0001);
    ring_expect(REG_BASE_LO, 32'h1357_9800, "BRICK_BASE_LO");
    wait_ring(12);
    push_box_groups(6, 0, 127, 0, 127, 0, 63);
    wait_results();
    load_frame(0, 0);
    push_box_groups(6, 0, 127, 0, 127, 0, 63);
    wait_results();

    // each STATUS bit raised, read, cleared one by one and raised again
    check_status("STATUS before the events");
    push_word(64'h0, 1);
    wait_index();
    push_group('{brick_point(1, 1, 1, 9)});
    wait_results();
    load_frame(0, 0);
    error_beats[longint'(brick_address(frame_cell(30, 30, 14)))] = 32'h0000_0100;
    push_box_groups(1, 120, 122, 120, 122, 56, 58);
    wait_results();
    stray_requests = 1;
    wait (stray_requests == 0);
    check_status("every STATUS event");
    if (status_expected != 4'hf)
      check_failed($sformatf("STATUS events raised: %b", status_expected));
    ring_write(REG_STATUS, 32'h5);
    check_status("STATUS after clearing STRAY and LOAD");
    ring_write(REG_STATUS, 32'ha);
    check_status("STATUS after clearing RERR and GROUP");
    stray_requests = 1;
    wait (stray_requests == 0);
    check_status("STRAY raised again");
    push_group('{brick_point(1, 1, 1, 9), brick_point(1, 1, 1, 9)});
    wait_results();
    check_status("GROUP raised again");
    ring_write(REG_STATUS, 32'hf);
    check_status("STATUS cleared");

    // POINTS read in every ring cycle from the fourth edge after a ring reset of 4 to 12 cycles,
    // with hits offered about one cycle in five. Each read is 0 until the first snapshot after
    // the reset, and then a count held in the 8 ring_clk and 16 clk cycles before it is served.
    // Only the first wrong read of a round is reported, so that every round runs.
    push_box_groups(2, 0, 7, 0, 7, 0, 3);
    wait_results();
    point_gap_percent = 80;
    window = 80.0 + 16.0 * period_ns;
    for (int round = 0; round < 40; round++) begin
      int reads [$];
      realtime rise;
      bit running;
      string wrong;

      while (point_queue.size() < 64)
        push_box_groups(1, 0, 7, 0, 7, 0, 3);
      wait_clk(random_range(40, 200));
      reset_ring(random_range(4, 12));
      rise = $realtime;
      wait_ring(2);
      #1;
      repeat (24)
        reads.push_back(ring_send({4'd0, 1'b0, 1'b0, 2'b00, REG_POINTS, 32'd0}));
      running = 0;
      wrong = "";
      foreach (reads[index]) begin
        logic [31:0] value;
        bit lost;
        realtime served;
        longint count;

        ring_wait(reads[index], value, lost);
        if (lost) begin
          if (wrong == "")
            wrong = "a POINTS read after a ring reset got no response";
          continue;
        end

        // the node reads the register one ring_clk edge before the response shows
        served = ring_returned_time[reads[index]] - 10.0;
        count = longint'(value);
        if (count == 0) begin
          if (running && wrong == "")
            wrong = $sformatf("POINTS reads 0 at %0.1f ns after it had shown the count", served);
          continue;
        end
        if (!running && served - rise > first_count_latest)
          first_count_latest = served - rise;
        running = 1;
        if (wrong != "")
          continue;
        if (!point_time.exists(count) || point_time[count] > served)
          wrong = $sformatf("POINTS reads %0d, served at %0.1f ns, before the count reached it", count, served);
        else if (point_time.exists(count + 1) && point_time[count + 1] + 4.0 * period_ns < served - window)
          wrong = {$sformatf("POINTS reads %0d, served at %0.1f ns, %0.1f ns after ring_rst_n rose, ", count, served, served - rise),
                   $sformatf("but the count passed it at %0.1f ns, before its window from %0.1f ns", point_time[count + 1],
                             served - window)};
      end
      if (!running && wrong == "")
        wrong = $sformatf("no POINTS read in the 24 ring_clk cycles after ring_rst_n rose at %0.1f ns showed the count",
                          rise);
      if (wrong != "") begin
        wrong_rounds++;
        check_failed(wrong);
      end
      ring_write(REG_CTRL, 32'd1);
    end
    point_gap_percent = 0;
    wait_results();
    $display("40 ring resets: %0d with a wrong POINTS read, the first read to show the count served at most %0.1f ns %s",
             wrong_rounds, first_count_latest, "after ring_rst_n rose");
    check_counters("ring");
  endtask

  task automatic test_errors();
    logic [39:0] bad_whole;
    logic [39:0] bad_beat;
    logic [39:0] bad_ends;
    logic [39:0] bad_late;

    enable_block(BASE_C);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 40;
    fill_interleave = 1;

    // a working set of 16 bricks that stays cached, three of them read with errors
    bad_whole = brick_address(frame_cell(1, 1, 0));
    bad_beat = brick_address(frame_cell(2, 3, 0));
    bad_ends = brick_address(frame_cell(3, 0, 0));
    bad_late = brick_address(frame_cell(0, 2, 0));
    error_beats[longint'(bad_whole)] = 32'hffff_ffff;
    error_beats[longint'(bad_beat)] = 32'h0000_0020;
    error_beats[longint'(bad_ends)] = 32'h8000_0001;
    repeat (3) begin
      for (int group = 0; group < 8; group++) begin
        logic [63:0] points [$];
        repeat (4) begin
          int bx;
          int by;
          do begin
            bx = random_range(0, 3);
            by = random_range(0, 3);
          end while (bx == 0 && by == 2);
          points.push_back(brick_point(bx, by, 0, -1));
        end
        push_group(points);
      end
      wait_results();
    end
    check_status("read errors");

    // read, clear, and raise again with a brick not read before
    ring_write(REG_STATUS, 32'h2);
    check_status("RERR cleared");
    error_beats[longint'(bad_late)] = 32'h0001_0000;
    push_group('{brick_point(0, 2, 0, 200), brick_point(3, 3, 0, 200), brick_point(0, 2, 0, 100), brick_point(2, 2, 0, 50)});
    wait_results();
    check_status("RERR raised again");

    // stray beats: two in successive cycles, then one beside a fill with errors in every beat
    ring_write(REG_STATUS, 32'hf);
    check_status("STATUS cleared");
    stray_requests = 2;
    wait (stray_requests == 0);
    check_status("two stray beats in successive cycles");
    ring_write(REG_STATUS, 32'hf);
    check_status("STATUS cleared");
    fill_latency_min = 30;
    fill_latency_max = 30;
    fill_interleave = 0;
    error_beats[longint'(brick_address(frame_cell(20, 20, 10)))] = 32'hffff_ffff;
    push_group('{brick_point(20, 20, 10, 255), brick_point(20, 20, 10, 255), brick_point(20, 20, 10, 255),
                 brick_point(20, 20, 10, 255)});
    wait (fill_rvalid && fill_rready);
    wait_clk(3);
    stray_requests = 1;
    wait_results();
    check_status("stray beat between read errors");
    ring_write(REG_STATUS, 32'hf);
    check_status("STATUS cleared");

    // RLAST missing on the last beat or set early only raises RERR
    rlast_faults = 2;
    push_group('{brick_point(25, 3, 1, 255), brick_point(26, 3, 1, 255), brick_point(25, 3, 1, 255), brick_point(26, 3, 1, 7)});
    wait_results();
    if (rlast_faults != 0)
      check_failed("the bench did not place its RLAST faults");
    check_status("RLAST faults");
    ring_write(REG_STATUS, 32'hf);

    // the error flag ends at the next frame start
    error_beats.delete();
    load_frame(0, 0);
    push_box_groups(8, 0, 15, 0, 15, 0, 3);
    wait_results();
    check_status("clean frame after the read errors");
    check_counters("errors");
  endtask

  task automatic test_groups();
    logic [7:0] tags;
    logic [63:0] points [$];
    int queued;

    enable_block(BASE_A);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 30;

    // short and long groups
    for (int size = 1; size <= 7; size++)
      repeat (3) begin
        points.delete();
        repeat (size)
          points.push_back(box_point(0, 127, 0, 127, 0, 63, -1, 8'd0));
        push_group(points);
      end
    wait_results();
    check_status("short and long groups");
    ring_write(REG_STATUS, 32'hf);

    // tags that change inside a group
    for (int position = 1; position < 4; position++) begin
      tags = next_tags();
      for (int index = 0; index < 4; index++)
        push_point({index == position ? tags ^ 8'h01 : tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, index == 3);
      tags = next_tags();
      for (int index = 0; index < 4; index++)
        push_point({index == position ? tags ^ 8'h40 : tags, box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)[55:0]}, index == 3);
    end
    wait_results();
    check_status("tag mismatch");
    ring_write(REG_STATUS, 32'hf);

    // five points of 127 at weight 255 wrap the sum modulo 2^22
    fill_brick(brick_address(frame_cell(5, 5, 5)), 127, 127);
    points.delete();
    repeat (5)
      points.push_back(brick_point(5, 5, 5, 255));
    if (finish_sum(wrap_sum(5 * 127 * 16 * 255)) != 16'h8000)
      check_failed("reference does not wrap the group sum");
    push_group(points);
    points.delete();
    repeat (4)
      points.push_back(brick_point(5, 5, 5, 255));
    push_group(points);
    wait_results();

    // a main reset in mid-group, with the rest of the group arriving afterwards
    tags = next_tags();
    push_point({tags, brick_point(5, 5, 5, 255)[55:0]}, 0);
    push_point({tags, brick_point(5, 5, 5, 255)[55:0]}, 0);
    while (point_queue.size() > 0 || pt_tvalid)
      @(posedge clk);
    wait_clk(6);
    reset_main(8);
    push_point({tags, brick_point(5, 5, 5, 255)[55:0]}, 0);
    push_point({tags, brick_point(5, 5, 5, 255)[55:0]}, 1);
    push_box_groups(4, 0, 127, 0, 127, 0, 63);
    wait_results();
    load_frame(0, 512);
    push_box_groups(8, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_status("groups after a main reset");

    // results held back until acceptance stops, twice, so that every accumulator is used again
    repeat (2) begin
      res_ready_percent = 0;
      push_box_groups(12, 0, 15, 0, 15, 0, 7);
      do begin
        queued = point_queue.size();
        wait_clk(1000);
      end while (point_queue.size() != queued);
      if (queued == 0)
        check_failed("points were still taken with every result held back");
      res_ready_percent = 100;
      wait_results();
    end
    check_counters("groups");
  endtask

  // a point inside brick number 0 to 5 of a set, all of them apart from the bricks used elsewhere
  function automatic logic [63:0] set_brick_point(int set, int number);
    return brick_point(2 * number + set % 2, 24 + (set / 2) % 2, 12 + set / 4, -1);
  endfunction

  // one point on the brick of the given number in every set, waited for
  task automatic use_set_bricks(int number);
    logic [63:0] points [$];
    for (int set = 0; set < 8; set++)
      points.push_back(set_brick_point(set, number));
    push_group(points[0:3]);
    push_group(points[4:7]);
    wait_results();
  endtask

  task automatic read_hits(output logic [31:0] hits);
    wait_ring(12);
    ring_read(REG_HITS, hits);
  endtask

  task automatic test_set_pressure();
    longint beats;
    longint results;
    longint start;
    logic [63:0] points [$];
    longint distances [$];
    bit all_hit [$];

    enable_block(BASE_B);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 20;

    // warm bricks of the seven other sets
    for (int set = 1; set < 8; set++) begin
      points.delete();
      repeat (4)
        points.push_back(brick_point(set % 2, (set / 2) % 2, set / 4, -1));
      push_group(points);
    end
    wait_results();

    // four misses take every way of set 0, two more wait, and one waits on a pending way
    fill_latency_min = 900;
    fill_latency_max = 1000;
    beats = fill_beats;
    push_group('{brick_point(0, 0, 2, -1), brick_point(2, 0, 2, -1), brick_point(4, 0, 2, -1), brick_point(6, 0, 2, -1)});
    push_group('{brick_point(8, 0, 2, -1), brick_point(10, 0, 2, -1), brick_point(2, 0, 2, -1), brick_point(1, 0, 0, -1)});
    wait_clk(20);
    results = results_seen;
    start = cycle;
    for (int group = 0; group < 6; group++) begin
      points.delete();
      repeat (4) begin
        int set = random_range(1, 7);
        points.push_back(brick_point(set % 2, (set / 2) % 2, set / 4, -1));
      end
      push_group(points);
    end
    while (results_seen < results + 6 && fill_beats == beats)
      @(posedge clk);
    if (fill_beats != beats)
      check_failed($sformatf("hits in other sets waited behind the misses of set 0 (%0d of 6 results in %0d cycles)",
                             results_seen - results, cycle - start));
    wait_results();

    // eight-brick misses take every fill ID, and one more miss waits for a free ID
    fill_latency_min = 200;
    fill_latency_max = 250;
    push_group('{straddle_point(11, 11, 5, 7), straddle_point(21, 3, 9, 7), brick_point(30, 30, 14, -1),
                 straddle_point(11, 11, 5, 7)});
    wait_results();
    fill_latency_min = 5;
    fill_latency_max = 300;
    fill_interleave = 1;
    repeat (3) begin
      push_box_groups(6, 0, 7, 0, 7, 0, 7);
      wait_results();
    end

    // in each set, four waiting misses lock every way by a hit, so a miss in that set has no victim
    fill_interleave = 0;
    for (int set = 0; set < 8; set++) begin
      int bx = set % 2;
      int by = 16 + (set / 2) % 2;
      int bz = 8 + set / 4;

      fill_latency_min = 5;
      fill_latency_max = 20;
      load_frame(0, 0);
      push_group('{brick_point(bx, by, bz, -1), brick_point(bx + 4, by, bz, -1), brick_point(bx + 8, by, bz, -1),
                   brick_point(bx + 12, by, bz, -1)});
      wait_results();

      fill_latency_min = 400;
      fill_latency_max = 450;
      locked_watch_address = brick_address(frame_cell(bx + 20, by, bz));
      locked_watch_beats = fill_beats;
      locked_watch = 1;
      push_group('{straddle_point(bx, by, bz, 1), straddle_point(bx + 4, by, bz, 1), straddle_point(bx + 8, by, bz, 1),
                   straddle_point(bx + 12, by, bz, 1)});
      push_group('{brick_point(bx + 20, by, bz, -1), brick_point(bx + 20, by, bz, -1), brick_point(bx + 20, by, bz, -1),
                   brick_point(bx + 20, by, bz, -1)});
      wait_results();
      if (locked_watch)
        check_failed($sformatf("the miss behind the locked ways of set %0d was never fetched", set));
      locked_watch = 0;
    end

    // misses on a cold cache while the address channel mostly stalls, so queued fills wait in the
    // table while later misses allocate
    fill_latency_min = 5;
    fill_latency_max = 20;
    fill_arready_percent = 5;
    load_frame(0, 0);
    push_box_groups(24, 0, 127, 0, 127, 0, 63);
    wait_results();
    fill_arready_percent = 100;

    // two ways of a set pending on slow fills and two valid, so a miss must replace a valid way
    for (int set = 0; set < 8; set++)
      for (int slow_first = 0; slow_first < 2; slow_first++) begin
        longint fills;

        load_frame(0, 0);
        fills = fills_counted;
        results = results_seen;
        for (int pair = 0; pair < 2; pair++) begin
          bit slow;
          slow = (pair == 0) == (slow_first == 1);
          fill_latency_min = slow ? 200 : 5;
          fill_latency_max = fill_latency_min;
          push_group('{set_brick_point(set, 2 * pair), set_brick_point(set, 2 * pair + 1), set_brick_point(set, 2 * pair),
                       set_brick_point(set, 2 * pair + 1)});
          wait (fills_counted >= fills + 2 * (pair + 1));
          if (!slow)
            wait (results_seen > results);
        end

        // the valid pair is used last, so the tree points at the pending pair
        results = results_seen;
        push_group('{set_brick_point(set, 2 * slow_first), set_brick_point(set, 2 * slow_first + 1),
                     set_brick_point(set, 2 * slow_first), set_brick_point(set, 2 * slow_first + 1)});
        wait (results_seen > results);

        // the new brick arrives after the slow pair, so a pending way taken by mistake serves the wrong data
        fill_latency_min = 300;
        fill_latency_max = 300;
        push_group('{set_brick_point(set, 4), set_brick_point(set, 4), set_brick_point(set, 4), set_brick_point(set, 4)});
        wait_results();
      end

    // A four-way tree pseudo-LRU never replaces either of the two ways used last, whatever way each
    // brick sits in, so with every way valid and unlocked those two bricks must still hit.
    fill_latency_min = 4;
    fill_latency_max = 4;
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++) begin
        longint fills;

        if (first == second)
          continue;
        load_frame(0, 0);
        for (int number = 0; number < 4; number++)
          use_set_bricks(number);
        use_set_bricks(first);
        use_set_bricks(second);
        use_set_bricks(4);
        fills = fills_counted;
        use_set_bricks(first);
        use_set_bricks(second);
        if (fills_counted != fills)
          check_failed($sformatf("a miss replaced one of the two bricks used last in its set (bricks %0d and %0d)", first,
                                 second));
      end

    // Second lookups of a brick at each distance from the last beat of its fill. A tag compare in
    // the completion cycle hits, so the outcome at one distance must be the same in every set and way.
    for (int beat = 24; beat < 32; beat++) begin
      logic [31:0] hits_before;
      logic [31:0] hits_after;
      longint nearest;
      longint farthest;

      load_frame(0, 0);
      read_hits(hits_before);
      nearest = 1000;
      farthest = -1000;
      for (int number = 0; number < 4; number++)
        for (int set = 0; set < 8; set++) begin
          logic [7:0] tags;
          longint last_beat;

          tags = next_tags();
          beats = fill_beats;
          repeat (3)
            push_point({tags, set_brick_point(set, number)[55:0]}, 0);
          wait (fill_beats >= beats + longint'(beat));
          push_point({tags, set_brick_point(set, number)[55:0]}, 1);
          wait (fill_beats >= beats + 32);
          last_beat = cycle;
          wait_results();
          if (accept_cycle - last_beat < nearest)
            nearest = accept_cycle - last_beat;
          if (accept_cycle - last_beat > farthest)
            farthest = accept_cycle - last_beat;
        end
      read_hits(hits_after);

      $display("second lookups %0d cycles from the last beat: %0d of 32 hit", nearest, hits_after - hits_before);
      if (nearest != farthest)
        check_failed($sformatf("second lookups of one step were taken %0d to %0d cycles from the last beat", nearest,
                               farthest));
      if (hits_after - hits_before != 0 && hits_after - hits_before != 32)
        check_failed($sformatf("%0d of 32 second lookups %0d cycles from the last beat hit", hits_after - hits_before,
                               nearest));
      distances.push_back(nearest);
      all_hit.push_back(hits_after - hits_before == 32);
    end

    // later lookups never miss where earlier ones hit, and the sweep spans the completion
    foreach (distances[early])
      foreach (distances[late])
        if (distances[early] < distances[late] && all_hit[early] && !all_hit[late])
          check_failed($sformatf("second lookups hit at %0d cycles from the last beat but missed at %0d",
                                 distances[early], distances[late]));
    if (!(1 inside {all_hit}) || !(0 inside {all_hit}))
      check_failed("the second lookups did not span the fill completion");

    // the block drains, so a frame start is taken
    load_frame(0, 0);
    push_box_groups(4, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_counters("set pressure");
  endtask

  task automatic test_base();
    enable_block(BASE_A);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 150;
    fill_latency_max = 250;
    fill_interleave = 1;

    // rewrite the base and reset the ring domain under outstanding misses
    push_box_groups(24, 0, 127, 0, 127, 0, 63);
    wait (fill_arvalid && fill_arready);
    ring_write(REG_BASE_LO, BASE_B[31:0]);
    ring_write(REG_BASE_HI, {24'd0, BASE_B[39:32]});
    wait_ring(10);
    reset_ring(4);
    wait_ring(10);
    ring_expect(REG_CTRL, 32'd0, "CTRL after a ring reset");
    ring_expect(REG_BASE_LO, 32'd0, "BRICK_BASE_LO after a ring reset");
    ring_expect(REG_BASE_HI, 32'd0, "BRICK_BASE_HI after a ring reset");
    ring_write(REG_CTRL, 32'd1);
    wait_results();
    if (base_in_use != BASE_A)
      check_failed("bench model changed the base without a frame start");

    // the next frame start takes the new base
    fill_latency_min = 5;
    fill_latency_max = 60;
    enable_block(BASE_C);
    load_frame(0, 0);
    push_box_groups(16, 0, 127, 0, 127, 0, 63);
    wait_results();

    // and a ring reset alone leaves base zero for the frame after it
    reset_ring(4);
    wait_ring(10);
    ring_write(REG_CTRL, 32'd1);
    wait_ring(10);
    push_box_groups(8, 0, 127, 0, 127, 0, 63);
    wait_results();
    load_frame(0, 0);
    if (base_in_use != 0)
      check_failed("bench model kept the base through a ring reset");
    push_box_groups(8, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_counters("base");
    check_status("base");
  endtask

  task automatic test_main_reset();
    longint forwarded;

    enable_block(BASE_C);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 80;
    fill_latency_max = 200;
    fill_interleave = 1;

    // a main reset with fills outstanding, then beats for the closed IDs
    push_box_groups(16, 0, 127, 0, 127, 0, 63);
    wait (fill_beats > 40);
    reset_main(8);
    wait_clk(30);
    check_status("main reset alone");
    stray_requests = 4;
    wait (stray_requests == 0);
    check_status("beats after a main reset");
    ring_write(REG_STATUS, 32'hf);
    wait_results();
    check_counters("after a main reset");

    // points in every band of coarse cells read zero and fetch nothing until the next frame
    for (int band = 0; band < 4; band++)
      push_box_groups(2, 0, 127, 0, 127, 16 * band, 16 * band + 15);
    wait_results();
    if (fills_counted != 0)
      check_failed($sformatf("%0d bricks were fetched with the directory cleared", fills_counted));
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 60;
    push_box_groups(12, 0, 127, 0, 127, 0, 63);
    wait_results();

    // a main reset in mid-burst of a leaf load
    idxe_ready_percent = 60;
    index_gap_percent = 10;
    build_frame(5, 5);
    forwarded = index_forwarded;
    send_frame(0, 512);
    wait (index_forwarded > forwarded + 200);
    reset_main(8);
    wait_index();
    check_status("load cut by a main reset");
    push_box_groups(4, 0, 127, 0, 127, 0, 63);
    wait_results();
    ring_write(REG_STATUS, 32'hf);
    build_frame(5, 5);
    load_frame(0, 512);
    push_box_groups(16, 0, 127, 0, 127, 0, 63);
    wait_results();
    check_status("clean frame after the cut load");

    // a main reset swept across a frame that fails at its end word, with the leaf words unchanged
    // so that a word lost inside the block changes nothing
    idxe_ready_percent = 100;
    index_gap_percent = 0;
    for (int entry = 0; entry < 64; entry++)
      frame_directory[entry] = {1'b1, 3'(entry % 8)};
    frame_leaf[64] = leaf[64];
    frame_leaf[65] = leaf[65];
    for (int offset = 0; offset < 20; offset++) begin
      send_frame(64, 2);
      index_queue[index_queue.size() - 1].data = header_word(2, 64, 3);
      wait_clk(offset);
      reset_main(8);
      wait_index();
      check_status_except_load($sformatf("failing frame cut at cycle %0d", offset));
      ring_write(REG_STATUS, 32'hf);
      for (int band = 0; band < 4; band++)
        push_box_groups(1, 0, 127, 0, 127, 16 * band, 16 * band + 15);
      wait_results();
      if (fills_counted != 0)
        check_failed($sformatf("%0d bricks were fetched after a reset at cycle %0d of a failing frame", fills_counted,
                               offset));
      load_frame(0, 0);
      for (int band = 0; band < 4; band++)
        push_box_groups(1, 0, 127, 0, 127, 16 * band, 16 * band + 15);
      wait_results();
    end
    check_status("after the swept resets");
    check_counters("main reset");
  endtask

  // A main reset of minimum length at each clk cycle from the ring side's first synchronizer
  // stage taking a rise of request to well past its acknowledge, with points counted throughout.
  // A wrong load can leave request toggling in every ring cycle, so each step starts with a ring
  // reset, which brings the handshake back to one exchange at a time.
  task automatic test_crossing();
`ifdef CROSSING_CHECK
    longint toggles;
    longint wrong;
    longint start;
    string offsets;

    enable_block(BASE_A);
    build_frame(0, 0);
    load_frame(0, 512);
    fill_latency_min = 5;
    fill_latency_max = 20;
    point_gap_percent = 50;
    offsets = "";
    for (int offset = 0; offset < 32; offset++)
      repeat (2) begin
        while (point_queue.size() < 32)
          push_box_groups(1, 0, 15, 0, 15, 0, 7);
        reset_ring(4);
        wait_ring(4);
        ring_write(REG_CTRL, 32'd1);
        wait_clk(random_range(20, 60));
        toggles = crossing.toggles;
        wrong = crossing.wrong_loads;
        start = cycle;
        while (crossing.toggles == toggles && cycle - start < 1000)
          @(posedge clk);
        if (crossing.toggles == toggles)
          check_failed("no rise of request reached the ring side in 1,000 cycles");
        wait_clk(offset);
        reset_main(8);
        wait_clk(40);
        if (crossing.wrong_loads != wrong)
          offsets = $sformatf("%s %0d", offsets, offset);
      end
    point_gap_percent = 0;
    wait_results();
    $display("counter crossing: %0d hold loads checked, %0d of them within 4 clk cycles after a main reset, %0d wrong",
             crossing.loads_checked, crossing.loads_after_reset, crossing.wrong_loads);
    if (offsets != "")
      $display("counter crossing: wrong loads after main resets at%s clk cycles from the rise", offsets);
    if (crossing.loads_checked == 0)
      check_failed("the crossing checks saw no load of the hold register");
`else
    check_failed("the counter crossing checks are built only by make bench-crossing");
`endif
  endtask

  function automatic logic [39:0] random_base();
    return {8'(random_range(1, 254)), random_word()[31:10], 10'd0};
  endfunction

  task automatic test_resets();
    longint forwarded;
    longint results;
    logic [39:0] committed_base;
    int old_base_steps = 0;
    int reset_base_steps = 0;
    int main_first_steps = 0;

    // random stimulus on every input from an unknown start, then both resets at minimum length
    bench_armed = 0;
    rst_n = 1;
    ring_rst_n = 1;
    wait_clk(60);
    @(posedge ring_clk);
    #3.7;
    ring_rst_n = 0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    bench_armed = 1;

    // accesses waiting on every port for the first cycle after the resets end
    build_frame(0, 0);
    send_frame(0, 512);
    push_box_groups(4, 0, 127, 0, 127, 0, 63);
    void'(ring_send({4'd0, 1'b0, 1'b0, 2'b00, REG_ID, 32'd0}));
    void'(ring_send({4'd0, 1'b0, 1'b0, 2'b00, REG_CTRL, 32'd0}));
    fork
      // from an unknown start rst_n must outlast the ring reset, since the main copy of enable
      // and base comes from the ring domain
      begin
        wait_clk(8);
        wait (ring_rst_n);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
      end
      begin
        wait_ring(4);
        #3.7;
        ring_rst_n = 1;
      end
    join
    wait_index();
    enable_block(BASE_A);
    wait_results();
    check_status("after both resets");

    // a main reset alone in mid-traffic, long enough to show the ring passing frames meanwhile
    fill_latency_min = 20;
    fill_latency_max = 100;
    fill_interleave = 1;
    push_box_groups(30, 0, 127, 0, 127, 0, 63);
    results = results_seen;
    wait (results_seen > results + 3);
    fork
      reset_main(120);
      begin
        wait (!rst_n);
        repeat (6) begin
          void'(ring_send({4'd0, 1'b0, 1'b0, 2'b00, REG_ID, 32'd0}));
          void'(ring_send({4'd1, 1'b1, 1'b0, 2'b01, REG_CTRL, 32'd0}));
        end
      end
    join
    wait_results();
    check_status("a main reset alone");
    check_counters("after a main reset");
    load_frame(0, 512);

    // a main reset alone at minimum length, with a point in the first cycle after it
    push_box_groups(8, 0, 127, 0, 127, 0, 63);
    results = results_seen;
    wait (results_seen > results + 1);
    reset_main(8);
    wait_results();
    check_status("a short main reset alone");
    load_frame(0, 512);

    // a ring reset alone while the index load passes through
    idxe_ready_percent = 100;
    build_frame(0, 0);
    send_frame(0, 512);
    wait_clk(100);
    push_box_groups(8, 0, 127, 0, 127, 0, 63);
    forwarded = index_forwarded;
    reset_ring(4);
    if (index_forwarded < forwarded + longint'(30.0 / period_ns))
      check_failed($sformatf("only %0d index words passed during a ring reset", index_forwarded - forwarded));
    wait_ring(12);
    ring_expect(REG_CTRL, 32'd0, "CTRL after a ring reset");
    wait_index();
    ring_write(REG_CTRL, 32'd1);
    wait_results();
    check_status("a ring reset alone");
    check_counters("after a ring reset");

    // resets swept across a ring write of BRICK_BASE and CTRL crossing to the main domain
    fill_latency_min = 5;
    fill_latency_max = 20;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 96; offset += kind == 2 ? 12 : 4) begin
        logic [39:0] base;
        base = {8'(random_word()), random_word()[31:10], 10'd0};
        ring_write(REG_CTRL, 32'd0);
        ring_write(REG_BASE_LO, base[31:0]);
        wait_ring(8);
        void'(ring_send({4'd0, 1'b1, 1'b0, 2'b00, REG_BASE_HI, {24'd0, base[39:32]}}));
        void'(ring_send({4'd0, 1'b1, 1'b0, 2'b00, REG_CTRL, 32'd1}));
        wait_clk(offset);
        case (kind)
          0: reset_main(8);
          1: reset_ring(4);
          default: reset_both();
        endcase
        wait_ring(12);
        ring_expect(REG_CTRL, {31'd0, ring_enable}, "CTRL after the swept reset");
        ring_expect(REG_BASE_LO, ring_base[31:0], "BRICK_BASE_LO after the swept reset");
        ring_expect(REG_BASE_HI, {24'd0, ring_base[39:32]}, "BRICK_BASE_HI after the swept reset");

        push_group('{box_point(0, 127, 0, 127, 0, 63, -1, 8'd0), box_point(0, 127, 0, 127, 0, 63, -1, 8'd0),
                     box_point(0, 127, 0, 127, 0, 63, -1, 8'd0), box_point(0, 127, 0, 127, 0, 63, -1, 8'd0)});
        if (!ring_enable) begin
          wait_clk(60);
          if (point_queue.size() != 4)
            check_failed($sformatf("a point was taken with CTRL.enable clear (reset kind %0d, offset %0d)", kind, offset));
          ring_write(REG_CTRL, 32'd1);
        end
        wait_results();
        load_frame(0, 0);
        push_box_groups(1, 0, 127, 0, 127, 0, 63);
        wait_results();
      end

    // Both resets at minimum length, rst_n released at each clk edge across the ring reset, with
    // a frame load and points waiting. The frame in that window may take the old base or 0.
    committed_base = random_base();
    enable_block(committed_base);
    load_frame(0, 0);
    push_box_groups(2, 0, 127, 0, 127, 0, 63);
    wait_results();
    for (int step = 0; step < 41; step++) begin
      realtime ring_fall;
      realtime ring_rise;
      realtime main_fall;
      realtime main_rise;
      logic [39:0] next_base;
      longint window_points;
      longint fills;
      bit ready_seen;
      string what;
      string outcome;
      int x;
      int y;
      int z;

      // points in one corner of 2 x 2 x 2 bricks keep the fills short
      x = 4 * random_range(0, 30);
      y = 4 * random_range(0, 30);
      z = 4 * random_range(0, 14);
      either_old_base = committed_base;
      either_base = EITHER_ARMED;
      ready_seen = 0;
      @(posedge ring_clk);
      fork
        begin
          @(posedge ring_clk);
          #3.7;
          ring_rst_n = 0;
          ring_fall = $realtime;
          wait_ring(4);
          #3.7;
          ring_rst_n = 1;
          ring_rise = $realtime;
        end
        begin
          wait_clk(8 + step);
          #(period_ns * 0.3);
          rst_n = 0;
          main_fall = $realtime;
          wait_clk(2);
          send_frame(0, 0);
          push_box_groups(3, x, x + 7, y, y + 7, z, z + 7);
          wait_clk(6);
          #(period_ns * 0.3);
          rst_n = 1;
          main_rise = $realtime;
          repeat (5) begin
            @(posedge clk);
            ready_seen |= idxw_ready;
          end
        end
      join
      what = $sformatf("step %0d, rst_n released %0.2f ns after ring_rst_n fell", step, main_rise - ring_fall);
      if (main_rise <= ring_fall || main_rise >= ring_rise)
        check_failed($sformatf("bench placed the resets out of order (%s)", what));
      if (!ready_seen)
        check_failed($sformatf("idxw_ready stayed low for 4 clk cycles after rst_n rose (%s)", what));
      if (main_fall < ring_fall)
        main_first_steps++;

      wait_ring(4);
      wait_clk(8);
      enable_cleared_what = what;
      enable_cleared_cycle = cycle;
      enable_cleared = 1;
      ring_expect(REG_CTRL, 32'd0, "CTRL after both resets");
      ring_expect(REG_BASE_LO, 32'd0, "BRICK_BASE_LO after both resets");
      ring_expect(REG_BASE_HI, 32'd0, "BRICK_BASE_HI after both resets");

      // the SoC writes base and enable again, and waits before the next frame load
      next_base = random_base();
      ring_write(REG_BASE_LO, next_base[31:0]);
      ring_write(REG_BASE_HI, {24'd0, next_base[39:32]});
      window_points = points_counted;
      enable_cleared = 0;
      ring_write(REG_CTRL, 32'd1);
      wait_ring(4);
      wait_clk(8);
      wait_results();
      case (either_base)
        EITHER_OLD: begin
          old_base_steps++;
          outcome = "the old base";
        end
        EITHER_RESET: begin
          reset_base_steps++;
          outcome = "base 0";
        end
        default: begin
          check_failed($sformatf("no fill showed the base of the frame taken after both resets (%s)", what));
          outcome = "no fill";
        end
      endcase
      $display("reset order %s: %0d points taken before CTRL was written, frame took %s", what, window_points, outcome);
      either_base = EITHER_NONE;

      fills = fills_counted;
      load_frame(0, 0);
      if (base_in_use != next_base)
        check_failed("bench model did not take the new base");
      push_box_groups(2, x, x + 7, y, y + 7, z, z + 7);
      wait_results();
      if (fills_counted == fills)
        check_failed($sformatf("no fill came from the new base (%s)", what));
      committed_base = next_base;
    end
    $display("FIGURE reset_order_old_base %0d", old_base_steps);
    $display("FIGURE reset_order_reset_base %0d", reset_base_steps);
    $display("reset order: rst_n asserted first in %0d of 41 steps", main_first_steps);
    if (old_base_steps == 0 || reset_base_steps == 0)
      check_failed("the reset order sweep did not reach both outcomes");
    check_status("after the reset order sweep");
    check_counters("resets");
  endtask

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 8'h00;
    pt_tvalid = 0;
    pt_tdata = '0;
    pt_tlast = 0;
    res_tready = 0;
    idxw_valid = 0;
    idxw_data = '0;
    idxw_last = 0;
    idxe_ready = 0;
    ringw_valid = 0;
    ringw_data = '0;
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    progress_cycle = 0;
    loader_reset();
    ring_model_reset();
    base_in_use = 0;
    for (int address = 0; address < 512; address++)
      leaf[address] = {4{EMPTY_CELL}};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // rst_n stays low until the ring reset has lasted its minimum length
    if (test_name != "resets") begin
      wait_ring(4);
      #3.7;
      rst_n = 1;
      ring_rst_n = 1;
      // main_reset also begins with a ring reset alone just after power-up
      if (test_name == "main_reset") begin
        wait_clk(3);
        reset_ring(4);
      end
      wait_clk(20);
    end

    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "straddle": test_straddle();
      "arith": test_arith();
      "frames": test_frames();
      "ring": test_ring();
      "resets": test_resets();
      "errors": test_errors();
      "groups": test_groups();
      "set_pressure": test_set_pressure();
      "base": test_base();
      "main_reset": test_main_reset();
      "crossing": test_crossing();
      default: check_failed($sformatf("unknown test %s", test_name));
    endcase

    wait_results();
    wait_index();
    if (group_open)
      check_failed("the test left a group open");
    if (error_count == 0) begin
      $display("test %s: %0d points, %0d results, %0d fills, %0d cycles", test_name, points_counted, results_seen,
               fills_counted, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
