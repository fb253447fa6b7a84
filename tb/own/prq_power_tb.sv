// Workload run with its activity dumped over one window, which ends the run
`timescale 1ns/1ps
module prq_power_tb;
  prq_tb tb ();

  real   from_ns = -1.0, to_ns = -1.0;
  string vcd = "";

  // The bench's measured window, printed so that the traffic window can be given back
  initial begin
    @(tb.window_start_cycle);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    @(tb.window_end_cycle);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
  end

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    void'($value$plusargs("vcd=%s", vcd));
    if (vcd != "") begin
      if (from_ns < 0 || to_ns <= from_ns) begin
        $display("POWER FAIL: window %0.1f to %0.1f ns", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dumped %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule
