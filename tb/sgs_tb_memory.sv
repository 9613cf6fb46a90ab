module sgs_tb_memory
  import sgs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [2:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [2:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  bit open [8];
  logic [39:0] address [8];
  int beat [8];
  longint due [8];
  bit stray = 0;
  int current = 0;
  bit held_ar = 0;
  logic [39:0] held_araddr = '0;
  logic [2:0] held_arid = '0;

  function automatic logic [255:0] beat_data(logic [39:0] brick, int index);
    logic [255:0] data;
    for (int lane = 0; lane < 32; lane++)
      data[8 * lane +: 8] = memory_byte(brick + 40'(32 * index + lane));
    return data;
  endfunction

  function automatic int pick_fill();
    int candidates [$];
    if (!fill_interleave && current >= 0 && open[current] && due[current] <= cycle)
      return current;
    for (int id = 0; id < 8; id++)
      if (open[id] && due[id] <= cycle)
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    if (!fill_interleave) begin
      int oldest;
      oldest = candidates[0];
      foreach (candidates[index])
        if (due[candidates[index]] < due[oldest])
          oldest = candidates[index];
      return oldest;
    end
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic int pick_closed();
    int candidates [$];
    for (int id = 0; id < 8; id++)
      if (!open[id] && !(arvalid && arid == 3'(id)))
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  initial begin
    for (int id = 0; id < 8; id++)
      open[id] = 0;
    current = -1;
    stray = 0;
    held_ar = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 8; id++)
        open[id] = 0;
      current = -1;
      stray = 0;
      held_ar = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin

      // address channel
      if (held_ar && (!arvalid || araddr != held_araddr || arid != held_arid))
        check_failed("fill_ar request changed or withdrew before its handshake");
      held_ar = arvalid && !arready;
      held_araddr = araddr;
      held_arid = arid;
      if (arvalid && arready && either_base == EITHER_UNKNOWN)
        learn_either_base(araddr);
      if (arvalid && arready) begin
        automatic logic [39:0] offset = araddr - base_in_use;
        fills_counted++;
        if (arlen != 8'd31 || arsize != 3'd5 || arburst != 2'd1)
          check_failed($sformatf("fill request with ARLEN %0d, ARSIZE %0d, ARBURST %0d", arlen, arsize, arburst));
        if (open[arid])
          check_failed($sformatf("fill request on ID %0d, which has a fill open", arid));
        if (offset[9:0] != 0 || offset[39:26] != 0 || !brick_in_frame(offset[25:10]))
          check_failed($sformatf("fill address %h is no brick of the frame at base %h", araddr, base_in_use));
        open[arid] = 1;
        address[arid] = araddr;
        beat[arid] = 0;
        due[arid] = cycle + longint'(random_range(fill_latency_min, fill_latency_max));
      end

      // read data channel
      if (rvalid && rready) begin
        if (stray) begin
          if (stray_requests > 0)
            stray_requests--;
          status_expected[STATUS_STRAY] = 1;
        end else begin
          if (rresp != 2'b00 || rlast != (beat[current] == 31))
            status_expected[STATUS_RERR] = 1;
          beat[current]++;
          if (beat[current] == 32) begin
            open[current] = 0;
            current = -1;
          end
        end
      end
      if (!rvalid || rready) begin
        automatic int closed = pick_closed();
        rvalid <= 0;
        stray = 0;
        if (!random_percent(fill_gap_percent)) begin
          if (stray_requests > 0 && closed >= 0) begin
            // no request may take this ID while the stray beat is on the port
            stray = 1;
            rvalid <= 1;
            rid <= 3'(closed);
            rdata <= {8{random_word()}};
            rresp <= 2'b00;
            rlast <= random_word() % 2 == 0;
          end else begin
            automatic int chosen = pick_fill();
            if (chosen >= 0) begin
              automatic logic [31:0] errors = beat_errors(address[chosen]);
              current = chosen;
              rvalid <= 1;
              rid <= 3'(chosen);
              rdata <= beat_data(address[chosen], beat[chosen]);
              rresp <= errors[beat[chosen]] ? 2'b10 : 2'b00;
              rlast <= beat[chosen] == 31;
              if (rlast_faults > 0 && beat[chosen] >= 30) begin
                rlast_faults--;
                rlast <= beat[chosen] == 30;
              end
            end
          end
        end
      end
      arready <= !stray && random_percent(fill_arready_percent);
    end
  end

endmodule
