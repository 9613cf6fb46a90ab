module sgs_index_pass (
  input  logic        clk,
  input  logic        rst,
  input  logic        idxw_valid,
  output logic        idxw_ready,
  input  logic [63:0] idxw_data,
  input  logic        idxw_last,
  output logic        idxe_valid,
  input  logic        idxe_ready,
  output logic [63:0] idxe_data,
  output logic        idxe_last,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        loader_ready,
  output logic        head_take
);

  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_ready;
  logic        pin_word;
  logic        input_ready;
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_last;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_stay;
  logic [1:0]  count_leave;
  logic        ready_stay;
  logic        ready_leave;
  logic        buffer_empty;
  logic        output_valid;
  logic        output_free;

  // pin registers
  // These load every cycle with no reset, so that no gate stands between the pins and
  // the flops. pin_ready records whether the word on the bus was actually transferred.
  always_ff @(posedge clk) begin
    pin_valid <= idxw_valid;
    pin_data <= idxw_data;
    pin_last <= idxw_last;
    pin_ready <= input_ready;
  end

  assign pin_word = pin_valid & pin_ready;

  // head of the buffer, or the pin word when the buffer is empty
  assign buffer_empty = (count == 2'd0);
  assign head_valid = ~buffer_empty | pin_word;
  assign head_data = buffer_empty ? pin_data : buffer_data[read_pointer];
  assign head_last = buffer_empty ? pin_last : buffer_last[read_pointer];

  // a word leaves when both the loader and the output register take it
  assign output_free = ~output_valid | idxe_ready;
  assign head_take = head_valid & loader_ready & output_free;

  // Every transferred word is written, also one that leaves at once past an empty
  // buffer, so that idxe_ready does not reach the buffer's write enables. Count and
  // ready are formed for both outcomes and head_take, which carries idxe_ready, selects.
  assign count_stay = count + {1'b0, pin_word};
  assign count_leave = count_stay - 2'd1;
  assign ready_stay = (count_stay == 2'd0) | ((count_stay == 2'd1) & ~input_ready);
  assign ready_leave = (count_leave == 2'd0) | ((count_leave == 2'd1) & ~input_ready);

  // input buffer
  // Ready is registered, so one more word can arrive after ready falls and another is
  // already in the pin registers. Ready therefore stays high only while the buffer
  // could absorb both without a single word leaving.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      count <= head_take ? count_leave : count_stay;
      write_pointer <= write_pointer ^ pin_word;
      read_pointer <= read_pointer ^ head_take;
      input_ready <= head_take ? ready_leave : ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_word) begin
      buffer_data[write_pointer] <= pin_data;
      buffer_last[write_pointer] <= pin_last;
    end
  end

  // output register
  // The whole register loads whenever it is free, valid or not, so that idxe_ready
  // reaches its enables through one gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= head_valid & loader_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      idxe_data <= head_data;
      idxe_last <= head_last;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst) !pin_word || count != 2'd2);

  assign idxw_ready = input_ready;
  assign idxe_valid = output_valid;

endmodule
