module sgs_index_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  output logic        loader_ready,
  input  logic        head_take,
  input  logic        mem_idle,
  input  logic        base_valid,
  output logic        frame_start,
  output logic        load_block,
  output logic        dir_we,
  output logic [1:0]  dir_word,
  output logic [63:0] dir_wdata,
  output logic        dir_clear,
  output logic        leaf_we,
  output logic [8:0]  leaf_waddr,
  output logic [63:0] leaf_wdata,
  output logic        ev_load_err
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DIRECTORY,
    LEAF,
    FRAME_END,
    DROP
  } state_t;

  state_t      state;
  state_t      state_after;
  state_t      state_next;
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic [8:0]  frame_address;
  logic [9:0]  frame_count;
  logic [9:0]  remaining;
  logic [1:0]  settle;
  logic        load_error;
  logic        fail;
  logic [3:0]  head_opcode;
  logic        head_start;
  logic        start_ok;
  logic [3:0]  word_opcode;
  logic [8:0]  word_address;
  logic [9:0]  word_count;
  logic [10:0] word_end;
  logic        end_ok;

  // taken word
  // A word is processed in the cycle after it is taken, so that idxe_ready, which takes
  // part in head_take, drives only this register and the output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    word <= head_data;
    word_last <= head_last;
  end

  // header fields
  assign head_opcode = head_data[63:60];
  assign head_start = head_opcode == 4'h1;

  assign word_opcode = word[63:60];
  assign word_address = word[40:32];
  assign word_count = word[9:0];
  assign word_end = {2'b00, word_address} + {1'b0, word_count};
  assign start_ok = ~word_last & (word_count <= 10'd512) & (word_end <= 11'd512);
  assign end_ok = (word_opcode == 4'h2) & word_last & (word_address == frame_address) & (word_count == frame_count);

  // state after the taken word
  always_comb begin
    state_after = state;
    fail = 1'b0;
    if (word_valid) begin
      case (state)
        IDLE: begin
          fail = 1'b1;
          state_after = word_last ? IDLE : DROP;
        end
        WAIT: begin
          fail = ~start_ok;
          state_after = start_ok ? DIRECTORY : (word_last ? IDLE : DROP);
        end
        DIRECTORY: begin
          if (word_last) begin
            fail = 1'b1;
            state_after = IDLE;
          end else if (dir_word == 2'd3) begin
            state_after = (frame_count == 10'd0) ? FRAME_END : LEAF;
          end
        end
        LEAF: begin
          if (word_last) begin
            fail = 1'b1;
            state_after = IDLE;
          end else if (remaining == 10'd1) begin
            state_after = FRAME_END;
          end
        end
        FRAME_END: begin
          fail = ~end_ok;
          state_after = (end_ok | word_last) ? IDLE : DROP;
        end
        DROP: begin
          if (word_last) begin
            state_after = IDLE;
          end
        end
        default: begin
          state_after = IDLE;
        end
      endcase
    end
  end

  // Every frame-start header is held at the head until the block has drained, and its
  // fields are checked once it is taken. The intake and the walker see load_block a few
  // cycles late, so mem_idle is trusted only from the fourth cycle of the wait. After a
  // main reset the header also waits for the first copy of BRICK_BASE.
  always_comb begin
    case (state_after)
      IDLE: loader_ready = ~head_start;
      WAIT: loader_ready = (settle == 2'd3) & mem_idle & base_valid;
      default: loader_ready = 1'b1;
    endcase
  end

  assign state_next = ((state_after == IDLE) & head_valid & head_start) ? WAIT : state_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle <= 2'd0;
      load_block <= 1'b0;
      load_error <= 1'b0;
    end else begin
      state <= state_next;
      settle <= (state != WAIT) ? 2'd0 : settle + {1'b0, settle != 2'd3};
      load_block <= (state_next != IDLE) & (state_next != DROP);
      load_error <= fail;
    end
  end

  // frame registers
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_address <= word_address;
      frame_count <= word_count;
      remaining <= word_count;
      dir_word <= 2'd0;
      leaf_waddr <= word_address;
    end else if (dir_we) begin
      dir_word <= dir_word + 2'd1;
    end else if (leaf_we) begin
      remaining <= remaining - 10'd1;
      leaf_waddr <= leaf_waddr + 9'd1;
    end
  end

  start_when_idle: assert property (@(posedge clk) disable iff (rst) !frame_start || mem_idle);

  assign frame_start = word_valid & (state == WAIT) & start_ok;
  assign dir_we = word_valid & ~word_last & (state == DIRECTORY);
  assign leaf_we = word_valid & ~word_last & (state == LEAF);
  assign dir_wdata = word;
  assign leaf_wdata = word;
  assign dir_clear = load_error;
  assign ev_load_err = load_error;

endmodule
