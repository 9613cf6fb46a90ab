`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime RING_OFFSET = 2.5;
  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;

  // chain lengths, flop names and flop outputs, written for each netlist
  `include "scan_shift_chains.svh"

  localparam int CYCLES = MAX_LENGTH + MARGIN;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic pt_tvalid = 1'b0;
  logic pt_tready;
  logic [63:0] pt_tdata = '0;
  logic pt_tlast = 1'b0;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [255:0] res_tdata;
  logic [8:0] res_tuser;
  logic fill_arvalid;
  logic fill_arready = 1'b0;
  logic [39:0] fill_araddr;
  logic [2:0] fill_arid;
  logic [7:0] fill_arlen;
  logic [2:0] fill_arsize;
  logic [1:0] fill_arburst;
  logic fill_rvalid = 1'b0;
  logic fill_rready;
  logic [255:0] fill_rdata = '0;
  logic [2:0] fill_rid = '0;
  logic [1:0] fill_rresp = '0;
  logic fill_rlast = 1'b0;
  logic idxw_valid = 1'b0;
  logic idxw_ready;
  logic [63:0] idxw_data = '0;
  logic idxw_last = 1'b0;
  logic idxe_valid;
  logic idxe_ready = 1'b0;
  logic [63:0] idxe_data;
  logic idxe_last;
  logic ringw_valid = 1'b0;
  logic [47:0] ringw_data = '0;
  logic ringe_valid;
  logic [47:0] ringe_data;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sgs dut (.*);

  // clocks
  // ring_clk is offset from clk so that each chain is driven and sampled on its own edges
  initial begin
    repeat (CYCLES) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET);
    repeat (CYCLES) begin
      #(PERIOD / 2) ring_clk = 1'b1;
      #(PERIOD / 2) ring_clk = 1'b0;
    end
  end

  // after n edges, the flop at position k holds in_bits[n - k + 1] through k inversions,
  // and scan_out shows the last flop of the chain
  logic in_bits [CHAINS][CYCLES + 1];
  logic out_bits [CHAINS][CYCLES + 1];
  int state_errors [CHAINS];
  int first_wrong [CHAINS];
  int chains_done = 0;

  function automatic logic expected(int c, int n, int k);
    return in_bits[c][n - k + 1] ^ k[0];
  endfunction

  // every flop is read in each of the last MARGIN cycles, because one reading
  // misses a swapped pair whenever the two hold the same bit
  task automatic check_state(int c, int n);
    for (int k = 1; k <= chain_length(c); k++) begin
      if (flop_state[chain_offset(c) + k - 1] !== expected(c, n, k)) begin
        state_errors[c]++;
        if (first_wrong[c] == 0) begin
          first_wrong[c] = k;
        end
      end
    end
  endtask

  // shift
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire chain_clock = (c == RING_CHAIN) ? ring_clk : clk;
    logic [30:0] prbs = 31'h1 + 31'h2f0b_4c13 * (c + 1);

    function automatic logic next_bit();
      prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      return prbs[0];
    endfunction

    initial begin
      in_bits[c][1] = next_bit();
      scan_in[c] = in_bits[c][1];
      for (int n = 1; n <= CYCLES; n++) begin
        @(posedge chain_clock);
        @(negedge chain_clock);
        out_bits[c][n] = scan_out[c];
        if (n > CYCLES - MARGIN) begin
          check_state(c, n);
        end
        if (n < CYCLES) begin
          in_bits[c][n + 1] = next_bit();
          scan_in[c] = in_bits[c][n + 1];
        end
      end
      chains_done++;
    end
  end

  function automatic int output_errors(int c, int length);
    int errors = 0;
    for (int n = length; n <= CYCLES; n++) begin
      if (out_bits[c][n] !== expected(c, n, length)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic string delay_seen(int c);
    for (int length = 1; length <= CYCLES - 16; length++) begin
      if (output_errors(c, length) == 0) begin
        return $sformatf("scan_out follows scan_in after %0d edges", length);
      end
    end
    return "scan_out follows no delay";
  endfunction

  initial begin
    int failed = 0;
    int errors;
    int first;
    int length;
    string result;

    wait (chains_done == CHAINS);
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      result = "";
      length = chain_length(c);

      errors = output_errors(c, length);
      if (errors != 0) begin
        result = $sformatf("%0d of %0d scan_out bits wrong, %s", errors, CYCLES - length + 1, delay_seen(c));
      end

      first = first_wrong[c];
      if (state_errors[c] != 0) begin
        result = {result, result == "" ? "" : ", ",
          $sformatf("%0d flop readings wrong in the last %0d cycles, first %s at position %0d",
            state_errors[c], MARGIN, flop_name(c, first), first)};
      end

      if (result == "") begin
        $display("chain %0d length %0d: PASS", c, length);
      end else begin
        $display("chain %0d length %0d: FAIL, %s", c, length, result);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
