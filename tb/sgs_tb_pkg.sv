package sgs_tb_pkg;

  localparam int CHANNELS = 16;
  localparam int ACCUMULATORS = 8;
  localparam logic [15:0] EMPTY_CELL = 16'hffff;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_BASE_LO = 8'h02;
  localparam logic [7:0] REG_BASE_HI = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_POINTS = 8'h05;
  localparam logic [7:0] REG_HITS = 8'h06;
  localparam logic [7:0] REG_MISSES = 8'h07;
  localparam logic [7:0] REG_FILLS = 8'h08;

  localparam int STATUS_STRAY = 0;
  localparam int STATUS_RERR = 1;
  localparam int STATUS_LOAD = 2;
  localparam int STATUS_GROUP = 3;

  // checks

  int error_count = 0;
  longint cycle = 0;
  bit bench_armed = 1;

  function automatic void check_failed(string message);
    if (!bench_armed)
      return;
    error_count++;
    if (error_count <= 30)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // expected STATUS bits and counters

  logic [3:0] status_expected = '0;
  longint points_counted = 0;
  longint fills_counted = 0;

  // fill port settings

  int fill_arready_percent = 100;
  int fill_latency_min = 4;
  int fill_latency_max = 4;
  int fill_gap_percent = 0;
  bit fill_interleave = 0;
  int stray_requests = 0;
  int rlast_faults = 0;

  // random numbers

  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // data driven while valid is low, from its own generator so that stimulus stays the same
  longint unsigned idle_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] idle_word();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 7);
    idle_state = idle_state ^ (idle_state << 17);
    return idle_state[47:16];
  endfunction

  // brick memory seen on the fill port

  logic [7:0] memory_override [longint];
  logic [31:0] error_beats [longint];

  function automatic logic [7:0] memory_hash(logic [39:0] address);
    logic [63:0] mixed;
    mixed = {24'h5a17c3, address} * 64'hd6e8_feb8_6659_fd93;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'h9e37_79b9_7f4a_7c15;
    return mixed[63:56];
  endfunction

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    if (memory_override.exists(longint'(address)))
      return memory_override[longint'(address)];
    return memory_hash(address);
  endfunction

  function automatic logic [31:0] beat_errors(logic [39:0] brick_address);
    if (error_beats.exists(longint'(brick_address)))
      return error_beats[longint'(brick_address)];
    return 0;
  endfunction

  function automatic void fill_brick(logic [39:0] brick_address, int low, int high);
    for (int offset = 0; offset < 1024; offset++)
      memory_override[longint'(brick_address + 40'(offset))] = 8'(random_range(low, high));
  endfunction

  // grid state of the frame in use

  logic [3:0] directory [64];
  logic [63:0] leaf [512];
  logic [39:0] base_in_use = '0;
  logic [39:0] ring_base = '0;

  // A frame start while the main copy may still hold the base from before a ring reset takes
  // that base or 0. The first fill of the frame shows which, and every later fill must agree.
  typedef enum int {EITHER_NONE, EITHER_ARMED, EITHER_UNKNOWN, EITHER_OLD, EITHER_RESET} either_base_t;

  either_base_t either_base = EITHER_NONE;
  logic [39:0] either_old_base = '0;

  function automatic bit brick_in_frame(logic [15:0] number);
    bit pages [8];
    for (int page = 0; page < 8; page++)
      pages[page] = 0;
    for (int entry = 0; entry < 64; entry++)
      if (directory[entry][3])
        pages[directory[entry][2:0]] = 1;
    for (int page = 0; page < 8; page++)
      if (pages[page])
        for (int word = 64 * page; word < 64 * page + 64; word++)
          for (int position = 0; position < 4; position++)
            if (leaf[word][16 * position +: 16] == number && number != EMPTY_CELL)
              return 1;
    return 0;
  endfunction

  function automatic logic [39:0] brick_address(logic [15:0] number);
    return base_in_use + {14'd0, number, 10'd0};
  endfunction

  function automatic bit brick_of_frame(logic [39:0] address, logic [39:0] base);
    logic [39:0] offset;
    offset = address - base;
    return offset[9:0] == 0 && offset[39:26] == 0 && brick_in_frame(offset[25:10]);
  endfunction

  function automatic void learn_either_base(logic [39:0] address);
    if (brick_of_frame(address, either_old_base)) begin
      either_base = EITHER_OLD;
      base_in_use = either_old_base;
    end else begin
      either_base = EITHER_RESET;
      base_in_use = '0;
      if (!brick_of_frame(address, '0))
        check_failed($sformatf("first fill after both resets, at %h, is from neither the old base %h nor base 0",
                               address, either_old_base));
    end
  endfunction

  function automatic int directory_index(int bx, int by, int bz);
    return (bz >> 2) * 16 + (by >> 3) * 4 + (bx >> 3);
  endfunction

  function automatic int leaf_address(int page, int bx, int by, int bz);
    return page * 64 + (bz & 3) * 16 + (by & 7) * 2 + ((bx >> 2) & 1);
  endfunction

  // brick number of the brick holding voxel (x, y, z), or -1 where it reads zero
  function automatic int brick_at(int x, int y, int z);
    int bx;
    int by;
    int bz;
    logic [3:0] entry;
    logic [15:0] number;
    if (x < 0 || x >= 128 || y < 0 || y >= 128 || z < 0 || z >= 64)
      return -1;
    bx = x >> 2;
    by = y >> 2;
    bz = z >> 2;
    entry = directory[directory_index(bx, by, bz)];
    if (!entry[3])
      return -1;
    number = leaf[leaf_address(int'(entry[2:0]), bx, by, bz)][16 * (bx & 3) +: 16];
    if (number == EMPTY_CELL)
      return -1;
    return int'(number);
  endfunction

  function automatic int voxel_value(int x, int y, int z, int channel, inout bit read_error);
    int number;
    int offset;
    logic [39:0] address;
    logic [31:0] errors;
    number = brick_at(x, y, z);
    if (number < 0)
      return 0;
    address = brick_address(16'(number));
    offset = 16 * (16 * (z & 3) + 4 * (y & 3) + (x & 3)) + channel;
    errors = beat_errors(address);
    if (errors != 0)
      read_error = 1;
    if (errors[offset / 32])
      return 0;
    return int'($signed(memory_byte(address + 40'(offset))));
  endfunction

  // arithmetic

  function automatic longint round_half_even(longint value, int drop);
    longint quotient;
    longint remainder;
    longint half;
    if (drop == 0)
      return value;
    quotient = value >>> drop;
    remainder = value - (quotient <<< drop);
    half = longint'(1) <<< (drop - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint lerp(longint a, longint b, int fraction, int drop);
    return round_half_even(a * 256 + (b - a) * longint'(fraction), drop);
  endfunction

  function automatic longint wrap_sum(longint value);
    logic [21:0] bits;
    bits = value[21:0];
    return longint'($signed(bits));
  endfunction

  function automatic logic [15:0] finish_sum(longint sum);
    longint rounded;
    rounded = round_half_even(wrap_sum(sum), 4);
    if (rounded > 32767)
      return 16'h7fff;
    if (rounded < -32768)
      return 16'h8000;
    return 16'(rounded);
  endfunction

  typedef struct {
    longint value [CHANNELS];
    bit read_error;
  } sample_t;

  // weighted trilinear sample of one point (12 fraction bits)
  function automatic sample_t sample_point(logic [63:0] data);
    sample_t sample;
    int x0;
    int y0;
    int z0;
    int fx;
    int fy;
    int fz;
    longint corner [2][2][2];
    longint along_x [2][2];
    longint along_y [2];
    longint value;
    x0 = int'($signed(data[15:8]));
    y0 = int'($signed(data[31:24]));
    z0 = int'($signed(data[47:40]));
    fx = int'(data[7:0]);
    fy = int'(data[23:16]);
    fz = int'(data[39:32]);
    sample.read_error = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          for (int k = 0; k < 2; k++)
            corner[i][j][k] = longint'(voxel_value(x0 + i, y0 + j, z0 + k, channel, sample.read_error));
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < 2; k++)
          along_x[j][k] = lerp(corner[0][j][k], corner[1][j][k], fx, 4);
      for (int k = 0; k < 2; k++)
        along_y[k] = lerp(along_x[0][k], along_x[1][k], fy, 8);
      value = lerp(along_y[0], along_y[1], fz, 8);
      sample.value[channel] = value * longint'(data[55:48]);
    end
    return sample;
  endfunction

  function automatic logic [63:0] point_word(int x, int y, int z, int weight, int head, int query);
    return {6'(query), 2'(head), 8'(weight), 16'(z), 16'(y), 16'(x)};
  endfunction

  // index loader

  typedef enum int {LOADER_IDLE, LOADER_DIRECTORY, LOADER_LEAF, LOADER_END, LOADER_DROP} loader_state_t;

  loader_state_t loader_state = LOADER_IDLE;
  int loader_index = 0;
  int loader_start = 0;
  int loader_count = 0;
  int loader_errors = 0;
  int frame_starts = 0;

  function automatic logic [63:0] header_word(int opcode, int start, int count);
    return {4'(opcode), 19'd0, 9'(start), 22'd0, 10'(count)};
  endfunction

  function automatic void loader_reset();
    loader_state = LOADER_IDLE;
    for (int entry = 0; entry < 64; entry++)
      directory[entry] = 4'h0;
  endfunction

  function automatic void loader_fail(bit last);
    loader_errors++;
    status_expected[STATUS_LOAD] = 1;
    for (int entry = 0; entry < 64; entry++)
      directory[entry] = 4'h0;
    loader_state = last ? LOADER_IDLE : LOADER_DROP;
  endfunction

  function automatic void loader_word(logic [63:0] word, bit last);
    int start;
    int count;
    start = int'(word[40:32]);
    count = int'(word[9:0]);
    case (loader_state)
      LOADER_IDLE: begin
        if (word[63:60] != 4'h1 || last || count > 512 || start + count > 512) begin
          loader_fail(last);
        end else begin
          frame_starts++;
          base_in_use = either_base == EITHER_ARMED ? '0 : ring_base;
          if (either_base == EITHER_ARMED)
            either_base = EITHER_UNKNOWN;
          loader_start = start;
          loader_count = count;
          loader_index = 0;
          loader_state = LOADER_DIRECTORY;
        end
      end
      LOADER_DIRECTORY: begin
        if (last) begin
          loader_fail(last);
        end else begin
          for (int entry = 0; entry < 16; entry++)
            directory[16 * loader_index + entry] = word[4 * entry +: 4];
          loader_index++;
          if (loader_index == 4) begin
            loader_index = 0;
            loader_state = loader_count == 0 ? LOADER_END : LOADER_LEAF;
          end
        end
      end
      LOADER_LEAF: begin
        if (last) begin
          loader_fail(last);
        end else begin
          leaf[loader_start + loader_index] = word;
          loader_index++;
          if (loader_index == loader_count)
            loader_state = LOADER_END;
        end
      end
      LOADER_END: begin
        if (word[63:60] == 4'h2 && last && start == loader_start && count == loader_count)
          loader_state = LOADER_IDLE;
        else
          loader_fail(last);
      end
      default: begin
        if (last)
          loader_state = LOADER_IDLE;
      end
    endcase
  endfunction

endpackage
