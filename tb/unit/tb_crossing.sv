// Reset synchronizer, two-stage synchronizer and the root clock gate.
`timescale 1ns / 1ps
module tb_crossing;

  logic clk;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic expect1(input string what, input logic got, input logic want);
    checks++;
    if (got !== want) begin
      $display("FAIL at %0t: %s: got %b want %b", $time, what, got, want);
      errors++;
    end
  endtask

  logic rst_n;
  logic rst;

  prq_reset_sync u_reset_sync (.clk(clk), .rst_n_in(rst_n), .rst_out(rst));

  logic [2:0] d;
  logic [2:0] q;

  prq_sync #(.WIDTH(3)) u_sync (.clk(clk), .d(d), .q(q));

  logic enable;
  logic test_enable;
  logic gated_clk;
  int   gated_edges = 0;

  prq_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));

  always @(posedge gated_clk)
    gated_edges++;

  // no pulse on the gated clock outside a high phase of clk
  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      $display("FAIL at %0t: gated clock high while clk is low", $time);
      errors++;
    end
  end

  initial begin
    rst_n = 1'b1;
    d = '0;
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (3) @(posedge clk);

    // reset asserts between edges and releases on the second edge
    #0.3;
    rst_n = 1'b0;
    #0.01;
    expect1("reset asserted without an edge", rst, 1'b1);
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect1("reset after first edge", rst, 1'b1);
    @(posedge clk);
    #0.1;
    expect1("reset after second edge", rst, 1'b0);

    // two edges through the synchronizer
    d = 3'b101;
    @(posedge clk);
    #0.1;
    expect1("sync after one edge", q[0], 1'b0);
    @(posedge clk);
    #0.1;
    expect1("sync after two edges", q[0], 1'b1);
    expect1("sync other bit", q[1], 1'b0);

    // gate: enable set in a cycle passes the following edge only
    @(posedge clk);
    #0.1;
    gated_edges = 0;
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    checks++;
    if (gated_edges != 1) begin
      $display("FAIL: %0d gated edges for one enabled cycle", gated_edges);
      errors++;
    end

    // enable moving while clk is high changes nothing until the next low phase
    @(posedge clk);
    #0.3;
    enable = 1'b1;
    #0.3;
    expect1("gated clock held low in an enabled high phase", gated_clk, 1'b0);
    enable = 1'b0;
    @(posedge clk);
    #0.1;
    expect1("enable dropped in the high phase is not seen", gated_clk, 1'b0);

    // test enable forces the clock through
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    checks++;
    if (gated_edges != 4) begin
      $display("FAIL: %0d gated edges in test mode", gated_edges);
      errors++;
    end

    if (errors == 0)
      $display("tb_crossing: %0d passed, 0 failed", checks);
    else
      $error("tb_crossing: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
