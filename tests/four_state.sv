`timescale 1ns/1ps

module sgs_four_state;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pt_tvalid = 1'b0;
  logic pt_tready;
  logic [63:0] pt_tdata = '0;
  logic pt_tlast = 1'b0;
  logic res_tvalid;
  logic res_tready = 1'b1;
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
  logic idxe_ready = 1'b1;
  logic [63:0] idxe_data;
  logic idxe_last;
  logic ringw_valid = 1'b0;
  logic [47:0] ringw_data = '0;
  logic ringe_valid;
  logic [47:0] ringe_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sgs dut (.*);

  // clocks: clk is 471 ps high and 472 ps low to keep 943 ps on a 1 ps grid
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // main domain ports
  logic [5:0] main_controls;
  assign main_controls = {pt_tready, res_tvalid, fill_arvalid, fill_rready, idxw_ready, idxe_valid};

  function automatic string main_values();
    return $sformatf("pt_tready %b res_tvalid %b fill_arvalid %b fill_rready %b idxw_ready %b idxe_valid %b",
      pt_tready, res_tvalid, fill_arvalid, fill_rready, idxw_ready, idxe_valid);
  endfunction

  bit main_released = 1'b0;
  int main_edges_in_reset = 0;
  int main_edges_after_release = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      main_edges_after_release++;
    end
    else begin
      main_edges_in_reset++;
    end
  end

  // the fill port's valid and ready are low from the pin's fall, the others from the
  // second clk edge after it, and all until the second synchronizer edge after its rise
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || main_edges_after_release < 2) begin
      if ({fill_arvalid, fill_rready} !== 2'b0
          || (main_edges_in_reset >= 2 && main_controls !== 6'b0)) begin
        report({"in reset, expected low: ", main_values()});
      end
    end
    else if ($isunknown(main_controls)) begin
      report({"after reset: ", main_values()});
    end
  end

  // ring domain port
  int ring_edges = 0;
  int ring_edges_after_release = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n === 1'b1) begin
      ring_edges_after_release++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3 && (ring_rst_n !== 1'b1 || ring_edges_after_release < 2)) begin
      if (ringe_valid !== 1'b0) begin
        report($sformatf("in reset, expected low: ringe_valid %b", ringe_valid));
      end
    end
    else if (ring_edges >= 3 && $isunknown(ringe_valid)) begin
      report($sformatf("after reset: ringe_valid %b", ringe_valid));
    end
  end

  // scan_out is tied low until scan insertion
  always @(negedge clk) begin
    if (main_released && $isunknown(scan_out)) begin
      report($sformatf("after reset: scan_out %b", scan_out));
    end
  end

  // resets at their minimum lengths, released 200 ps and 1 ns after an edge
  // at power-up rst_n is held until ring_rst_n has been low for its minimum length,
  // because the main copy of enable and base comes from the ring domain
  initial begin
    #(RESET_CYCLES * CLK_PERIOD);
    #(RING_RESET_CYCLES * RING_PERIOD - RESET_CYCLES * CLK_PERIOD);
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    main_released = 1'b1;
  end

  initial begin
    #(RING_RESET_CYCLES * RING_PERIOD);
    @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    if (errors != 0) begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1, "control outputs not low in reset or unknown after it");
    end
    $display("FOUR-STATE PASS: %0d clk cycles idle after reset, %0d ring_clk edges", IDLE_CYCLES, ring_edges);
    $finish;
  end

  initial begin
    #2000;
    $display("FOUR-STATE FAIL: time-out at %0.3f ns", $realtime);
    $fatal(1, "time-out");
  end

endmodule
