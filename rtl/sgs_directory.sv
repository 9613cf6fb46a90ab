module sgs_directory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        dir_we,
  input  logic [1:0]  dir_word,
  input  logic [63:0] dir_wdata,
  input  logic        dir_clear,
  input  logic [5:0]  index_a,
  input  logic [5:0]  index_b,
  output logic [3:0]  entry_a,
  output logic [3:0]  entry_b
);

  logic [3:0][63:0] word_q;
  logic [3:0]       word_clk;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic load;

    assign load = rst | dir_clear | (dir_we & (dir_word == w));

    sgs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );

    logic [63:0] entries_q;

    always_ff @(posedge word_clk[w]) begin
      if (rst | dir_clear) begin
        entries_q <= '0;
      end else begin
        entries_q <= dir_wdata;
      end
    end

    assign word_q[w] = entries_q;
  end

  // two read ports, one per leaf macro
  assign entry_a = word_q[index_a[5:4]][4*index_a[3:0] +: 4];
  assign entry_b = word_q[index_b[5:4]][4*index_b[3:0] +: 4];

endmodule
