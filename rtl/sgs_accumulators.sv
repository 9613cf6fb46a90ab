module sgs_accumulators #(
  parameter int LANES = 4,
  localparam int GROUPS = 16 / LANES,
  localparam int SLOTS = 8 * GROUPS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [SLOTS-1:0]      add_slot,
  input  logic [LANES*20-1:0]   add_samples,
  input  logic [7:0]            clear,
  input  logic [7:0]            read_select,
  output logic [16*22-1:0]      read_sums
);

  // slot a * GROUPS + g holds channels LANES * g to LANES * g + LANES - 1 of accumulator a
  logic [LANES*22-1:0] sums [SLOTS];
  logic [SLOTS-1:0] fresh;
  logic [LANES*22-1:0] current;
  logic [LANES*22-1:0] updated;

  // read, add modulo 2^22 and write back in one cycle, so points that follow
  // each other into one slot need no forwarding
  // a released slot keeps its old sums, and its first add starts from zero instead
  always_comb begin
    current = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (add_slot[s] && !fresh[s]) begin
        current = current | sums[s];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [19:0] sample;

    assign sample = add_samples[20*l +: 20];
    assign updated[22*l +: 22] = current[22*l +: 22] + {{2{sample[19]}}, sample};
  end

  // slots
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic slot_clk;
    logic [LANES*22-1:0] sum;

    sgs_clock_gate u_gate (
      .clk(clk),
      .enable(add_slot[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sum <= updated;
    end

    assign sums[s] = sum;

    always_ff @(posedge clk) begin
      if (rst | clear[s/GROUPS]) begin
        fresh[s] <= 1'b1;
      end else if (add_slot[s]) begin
        fresh[s] <= 1'b0;
      end
    end
  end

  // result read
  always_comb begin
    read_sums = '0;
    for (int a = 0; a < 8; a++) begin
      if (read_select[a]) begin
        for (int g = 0; g < GROUPS; g++) begin
          read_sums[LANES*22*g +: LANES*22] = read_sums[LANES*22*g +: LANES*22] | sums[a*GROUPS+g];
        end
      end
    end
  end

  for (genvar a = 0; a < 8; a++) begin : check
    no_clear_under_add: assert property (@(posedge clk) disable iff (rst) !(clear[a] && |add_slot[a*GROUPS +: GROUPS]));
  end

endmodule
