// bound into the bench only by make bench-monitor; it prints and checks nothing
module dispatch_monitor;
  longint from_cycle = -1;
  longint to_cycle = -1;
  bit commands = 1'b0;
  initial begin
    void'($value$plusargs("monitor_from=%d", from_cycle));
    void'($value$plusargs("monitor_to=%d", to_cycle));
    commands = $test$plusargs("monitor_commands");
  end

  `define MON_PART(N) \
    $sformatf("p%0d cmd %0b held %0b q %0b start %0b%0s busy %02b dec %0b issue %0b%0s po %0b%0b", N, \
      mcs_tb.dut.cmd_valid[N], mcs_tb.dut.u_resid_core.u_dispatch.held[N], mcs_tb.dut.u_unpack``N.head_valid, \
      mcs_tb.dut.u_unpack``N.start, mcs_tb.dut.u_unpack``N.start ? (mcs_tb.dut.u_unpack``N.start_slot ? "B" : "A") : " ", \
      mcs_tb.dut.u_unpack``N.busy, mcs_tb.dut.u_unpack``N.u_decode.active, mcs_tb.dut.u_unpack``N.issue, \
      mcs_tb.dut.u_unpack``N.issue ? (mcs_tb.dut.u_unpack``N.issue_last ? "L" : " ") : " ", \
      mcs_tb.dut.po_valid[N], mcs_tb.dut.po_ready[N])

  always @(posedge mcs_tb.dut.clk_core) begin
    if (mcs_tb.cycle >= from_cycle && mcs_tb.cycle <= to_cycle) begin
      $display("MONITOR %0d pop %0b head %0b part %0d run_valid %0b | %s | %s | prim %0b%0b", mcs_tb.cycle,
        mcs_tb.dut.u_resid_core.u_dispatch.pop, mcs_tb.dut.u_resid_core.u_dispatch.head_valid,
        mcs_tb.dut.u_resid_core.u_dispatch.part, mcs_tb.dut.u_resid_core.u_dispatch.run_valid,
        `MON_PART(0), `MON_PART(1), mcs_tb.dut.prim_valid, mcs_tb.dut.prim_ready);
    end
  end

  // every command that a partition takes, with its base page
  always @(posedge mcs_tb.dut.clk_core) begin
    if (commands) begin
      for (int p = 0; p < 4; p++) begin
        if (mcs_tb.dut.cmd_valid[p] === 1'b1) begin
          $display("COMMAND %0d partition %0d base %0d", mcs_tb.cycle, p, mcs_tb.dut.cmd_data[64 * p +: 7]);
        end
      end
    end
  end
endmodule

bind mcs_tb dispatch_monitor u_dispatch_monitor ();
