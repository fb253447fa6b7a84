// Reset from an unknown start: no control output may stay unknown
`timescale 1ns/1ps
module prq_reset_tb;
  localparam real CORE_HALF = 1.111 / 2.0;
  localparam real REG_HALF = 2.5;
  real reset_ns = 20.0;
  localparam int  WATCH_CYCLES = 400;

  logic core_clk = 0, reg_clk = 0;
  logic core_rst_n = 0, reg_rst_n = 0;
  wire  pr_ready, cq_ready, rp_valid, fw_valid, evt_valid, reg_ack;
  wire  [31:0] scan_out;
  int   errors = 0;
  int   ready_cycle = -1;

  prq dut (
    .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .pr_valid(1'b0), .pr_data('0), .rp_ready(1'b1), .cq_valid(1'b0), .cq_data('0),
    .fw_ready(1'b1), .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .evt_ready(1'b1),
    .pr_ready(pr_ready), .rp_valid(rp_valid), .rp_data(), .cq_ready(cq_ready), .fw_valid(fw_valid),
    .fw_addr(), .fw_data(), .reg_ack(reg_ack), .reg_rdata(), .evt_valid(evt_valid), .evt_data()
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Both resets at their minimum length, from time 0
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    core_rst_n = 1;
    reg_rst_n = 1;
  end

  task automatic look(input int cycle, input string when);
    logic [5:0] outputs;
    outputs = {pr_ready, cq_ready, rp_valid, fw_valid, evt_valid, reg_ack};
    if ($isunknown(outputs)) begin
      errors++;
      if (errors <= 10)
        $display("RESET unknown %s cycle %0d: pr_ready=%b cq_ready=%b rp_valid=%b fw_valid=%b evt_valid=%b reg_ack=%b",
                 when, cycle, pr_ready, cq_ready, rp_valid, fw_valid, evt_valid, reg_ack);
    end
  endtask

  // Outputs are read on each falling core_clk edge from the end of the reset pulse.
  initial begin
    #(reset_ns);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      look(cycle, "after release");
      if (ready_cycle < 0 && pr_ready === 1'b1 && cq_ready === 1'b1)
        ready_cycle = cycle;
    end
    $display("RESET ready after %0d core cycles", ready_cycle);
    $display("RESET %0d unknown samples in %0d cycles", errors, WATCH_CYCLES);
    if (errors == 0 && ready_cycle >= 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end
endmodule
