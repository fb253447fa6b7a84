// Wrappers and macro models: read-first, old word on a same-address write, hold when idle.
`timescale 1ns / 1ps
module tb_sram;

  logic clk;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // single port
  logic         sp_enable;
  logic         sp_write;
  logic [7:0]   sp_addr;
  logic [127:0] sp_wdata;
  logic [127:0] sp_rdata;

  prq_sram_1p_256x128 u_sp (
    .clk   (clk),
    .enable(sp_enable),
    .write (sp_write),
    .addr  (sp_addr),
    .wdata (sp_wdata),
    .rdata (sp_rdata)
  );

  // two port
  logic        tp_read;
  logic [6:0]  tp_raddr;
  logic [63:0] tp_rdata;
  logic        tp_write;
  logic [6:0]  tp_waddr;
  logic [63:0] tp_wdata;

  prq_sram_2p_128x64 u_tp (
    .clk  (clk),
    .read (tp_read),
    .raddr(tp_raddr),
    .rdata(tp_rdata),
    .write(tp_write),
    .waddr(tp_waddr),
    .wdata(tp_wdata)
  );

  logic        sm_read;
  logic [5:0]  sm_raddr;
  logic [63:0] sm_rdata;
  logic        sm_write;
  logic [5:0]  sm_waddr;
  logic [63:0] sm_wdata;

  prq_sram_2p_64x64 u_sm (
    .clk  (clk),
    .read (sm_read),
    .raddr(sm_raddr),
    .rdata(sm_rdata),
    .write(sm_write),
    .waddr(sm_waddr),
    .wdata(sm_wdata)
  );

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic sp_cycle(input logic en, input logic wr, input logic [7:0] a, input logic [127:0] d);
    sp_enable = en;
    sp_write = wr;
    sp_addr = a;
    sp_wdata = d;
    @(posedge clk);
    #0.1;
  endtask

  task automatic tp_cycle(input logic rd, input logic [6:0] ra, input logic wr, input logic [6:0] wa,
                          input logic [63:0] d);
    tp_read = rd;
    tp_raddr = ra;
    tp_write = wr;
    tp_waddr = wa;
    tp_wdata = d;
    sm_read = rd;
    sm_raddr = ra[5:0];
    sm_write = wr;
    sm_waddr = wa[5:0];
    sm_wdata = ~d;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    sp_cycle(1'b0, 1'b0, 8'd0, '0);
    tp_cycle(1'b0, 7'd0, 1'b0, 7'd0, '0);

    // single port
    sp_cycle(1'b1, 1'b1, 8'd3, {4{32'h1111_0003}});
    sp_cycle(1'b1, 1'b1, 8'd200, {4{32'h2222_00c8}});
    sp_cycle(1'b1, 1'b0, 8'd3, '0);
    check("sp read", sp_rdata, {4{32'h1111_0003}});
    sp_cycle(1'b0, 1'b0, 8'd200, '0);
    check("sp hold", sp_rdata, {4{32'h1111_0003}});
    sp_cycle(1'b1, 1'b1, 8'd200, {4{32'h3333_00c8}});
    check("sp read-first", sp_rdata, {4{32'h2222_00c8}});
    sp_cycle(1'b1, 1'b0, 8'd200, '0);
    check("sp new word", sp_rdata, {4{32'h3333_00c8}});
    sp_cycle(1'b0, 1'b1, 8'd200, '0);
    sp_cycle(1'b1, 1'b0, 8'd200, '0);
    check("sp disabled write", sp_rdata, {4{32'h3333_00c8}});

    // two port
    tp_cycle(1'b0, 7'd0, 1'b1, 7'd100, 64'h0123_4567_89ab_cdef);
    tp_cycle(1'b0, 7'd0, 1'b1, 7'd37, 64'h0000_0000_0000_0025);
    tp_cycle(1'b1, 7'd100, 1'b0, 7'd0, '0);
    check("tp read", {64'd0, tp_rdata}, {64'd0, 64'h0123_4567_89ab_cdef});
    check("sm read", {64'd0, sm_rdata}, {64'd0, ~64'h0123_4567_89ab_cdef});
    tp_cycle(1'b1, 7'd100, 1'b1, 7'd100, 64'hffff_0000_ffff_0000);
    check("tp old word", {64'd0, tp_rdata}, {64'd0, 64'h0123_4567_89ab_cdef});
    check("sm old word", {64'd0, sm_rdata}, {64'd0, ~64'h0123_4567_89ab_cdef});
    tp_cycle(1'b0, 7'd37, 1'b0, 7'd0, '0);
    check("tp hold", {64'd0, tp_rdata}, {64'd0, 64'h0123_4567_89ab_cdef});
    tp_cycle(1'b1, 7'd100, 1'b0, 7'd0, '0);
    check("tp new word", {64'd0, tp_rdata}, {64'd0, 64'hffff_0000_ffff_0000});
    check("sm new word", {64'd0, sm_rdata}, {64'd0, ~64'hffff_0000_ffff_0000});
    tp_cycle(1'b1, 7'd37, 1'b0, 7'd0, '0);
    check("tp second word", {64'd0, tp_rdata}, {64'd0, 64'h25});

    if (errors == 0)
      $display("tb_sram: 1 passed, 0 failed");
    else
      $error("tb_sram: 0 passed, 1 failed (%0d mismatches)", errors);
    $finish;
  end

endmodule
