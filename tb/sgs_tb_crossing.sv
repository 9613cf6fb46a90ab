module sgs_tb_crossing
  import sgs_tb_pkg::*;
(
  input logic clk,
  input logic ring_clk
);

  logic rst;
  logic ring_rst;
  logic request;
  logic acknowledge;
  logic sync_first;
  logic sync_second;
  logic hold_load;

  assign rst = sgs_tb.dut.u_counter_crossing.rst;
  assign ring_rst = sgs_tb.dut.u_counter_crossing.ring_rst;
  assign request = sgs_tb.dut.u_counter_crossing.request;
  assign acknowledge = sgs_tb.dut.u_counter_crossing.acknowledge;
  assign sync_first = sgs_tb.dut.u_counter_crossing.u_request_sync.sync_first;
  assign sync_second = sgs_tb.dut.u_counter_crossing.u_request_sync.sync_second;
  assign hold_load = sgs_tb.dut.u_counter_crossing.hold_load;

  longint toggles = 0;
  longint loads_checked = 0;
  longint loads_after_reset = 0;
  longint wrong_loads = 0;
  int since_reset = 0;
  bit reported = 0;
  bit sync_first_before = 0;

  // rises of request taken by the ring side's first synchronizer stage
  always @(posedge clk) begin
    if (sync_first && !sync_first_before)
      toggles++;
    sync_first_before = sync_first;
  end

  // The ring side copies snapshot_hold while its synchronizer or acknowledge differs from
  // request, so the hold may load only when all three equal request. A ring reset forces them
  // to 0 but copies nothing, so loads in it are not judged. Only the first wrong load after
  // each main reset is reported.
  always @(posedge clk) begin
    if (rst) begin
      since_reset = 0;
      reported = 0;
    end else if (since_reset < 1000) begin
      since_reset++;
    end
    if (hold_load && !ring_rst) begin
      loads_checked++;
      if (since_reset <= 4)
        loads_after_reset++;
      if (acknowledge != request || sync_first != request || sync_second != request) begin
        wrong_loads++;
        if (!reported)
          check_failed($sformatf("snapshot_hold loads %0d clk cycles after a main reset while the ring side %s %0d %s",
                                 since_reset, "has not acknowledged request", request,
                                 $sformatf("(synchronizer %0d then %0d, acknowledge %0d)", sync_first, sync_second, acknowledge)));
        reported = 1;
      end
    end
  end

endmodule
