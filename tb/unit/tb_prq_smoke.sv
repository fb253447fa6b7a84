// Router top: maps and a ring set up through the register port, one request to the
// mapped guest giving one descriptor, and the guest's response giving one root-port
// response.
`timescale 1ns / 1ps
module tb_prq_smoke;
  import prq_pkg::*;

  logic core_clk;
  logic reg_clk;
  initial core_clk = 1'b0;
  initial reg_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  int errors = 0;
  int checks = 0;

  logic         core_rst_n;
  logic         reg_rst_n;
  logic [19:0]  scan_out;
  logic         pr_valid;
  logic [127:0] pr_data;
  logic         pr_ready;
  logic         rp_valid;
  logic [63:0]  rp_data;
  logic         rp_ready;
  logic         fw_valid;
  logic [63:0]  fw_addr;
  logic [255:0] fw_data;
  logic         fw_ready;
  logic         cq_valid;
  logic [95:0]  cq_data;
  logic         cq_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         evt_valid;
  logic [63:0]  evt_data;
  logic         evt_ready;

  prq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'b0),
    .scan_out   (scan_out),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data),
    .pr_ready   (pr_ready),
    .rp_valid   (rp_valid),
    .rp_data    (rp_data),
    .rp_ready   (rp_ready),
    .fw_valid   (fw_valid),
    .fw_addr    (fw_addr),
    .fw_data    (fw_data),
    .fw_ready   (fw_ready),
    .cq_valid   (cq_valid),
    .cq_data    (cq_data),
    .cq_ready   (cq_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready)
  );

  // Test values
  localparam logic [15:0] STREAM = 16'h1234;
  localparam logic [19:0] PASID = 20'h0abcd;
  localparam logic [6:0]  GUEST = 7'd5;
  localparam logic [15:0] DEVID = 16'h0042;
  localparam logic [19:0] GPASID = 20'h00077;
  localparam logic [8:0]  GROUP = 9'h0a5;
  localparam logic [51:0] PAGE = 52'h1_2345_6789_abcd;
  localparam logic [51:0] RING_BASE = 52'h8_0000_0001_0000;
  localparam logic [3:0]  CODE = 4'h6;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Register port
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 2000);
    check(reg_ack, $sformatf("register access 0x%04h acknowledged", addr));
    result  = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic table_command(input logic [3:0] op, input logic [7:0] index, input logic [1:0] way,
                               input logic [6:0] guest, input logic [127:0] operand);
    logic [31:0] unused;
    for (int word = 0; word < 4; word++)
      reg_access(1'b1, 16'h0010 + 16'(4 * word), operand[32*word +: 32], unused);
    reg_access(1'b1, 16'h0100, {1'b0, guest, 6'b0, way, index, 4'b0, op}, unused);
  endtask

  logic [79:0]  rmap_entry;
  logic [79:0]  fmap_entry;
  logic [7:0]   rmap_slot;
  logic [7:0]   fmap_slot;
  logic [31:0]  value;
  int           fw_seen;
  int           rp_seen;
  logic [255:0] descriptor;
  logic [63:0]  response;
  logic [63:0]  address;

  // Output monitors, at the falling edge ahead of the handshake, once reset has acted
  logic counting = 1'b0;

  always @(negedge core_clk) begin
    if (counting && fw_valid && fw_ready) begin
      fw_seen++;
      descriptor = fw_data;
      address    = fw_addr;
    end
    if (counting && rp_valid && rp_ready) begin
      rp_seen++;
      response = rp_data;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    pr_valid   = 1'b0;
    pr_data    = '0;
    rp_ready   = 1'b1;
    fw_ready   = 1'b1;
    cq_valid   = 1'b0;
    cq_data    = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    evt_ready  = 1'b1;
    fw_seen    = 0;
    rp_seen    = 0;

    repeat (8) @(posedge reg_clk);
    counting   = 1'b1;
    check(!fw_valid && !rp_valid && !evt_valid, "valid outputs low in reset");
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // Sweep
    repeat (20) @(posedge core_clk);
    check(!pr_ready && !cq_ready, "ports closed during the sweep");
    repeat (300) @(posedge core_clk);
    check(pr_ready && cq_ready, "ports open after the sweep");
    reg_access(1'b0, 16'h0000, 32'h0, value);
    check(value == 32'h5052_5130, "ID register");

    // Reverse map in way 2, forward map in way 1, ring of 8 for the guest
    rmap_entry = {GPASID, DEVID, GUEST, PASID, STREAM, 1'b1};
    rmap_slot  = map_index({12'b0, PASID, STREAM}, 2);
    table_command(OP_RMAP_WRITE, rmap_slot, 2'd2, 7'd0, {48'b0, rmap_entry});
    fmap_entry = {PASID, STREAM, GPASID, DEVID, GUEST, 1'b1};
    fmap_slot  = map_index({5'b0, GPASID, DEVID, GUEST}, 1);
    table_command(OP_FMAP_WRITE, fmap_slot, 2'd1, 7'd0, {48'b0, fmap_entry});
    table_command(OP_RING_BASE, 8'd0, 2'd0, GUEST, {70'b0, 1'b1, 5'd3, RING_BASE});

    // Forward map read back
    table_command(OP_FMAP_READ, fmap_slot, 2'd1, 7'd0, '0);
    reg_access(1'b0, 16'h0020, 32'h0, value);
    check(value == fmap_entry[31:0], "forward map read, low word");
    reg_access(1'b0, 16'h0028, 32'h0, value);
    check(value == {16'b0, fmap_entry[79:64]}, "forward map read, high word");

    // One last request
    @(negedge core_clk);
    pr_valid = 1'b1;
    pr_data  = {25'b0, 1'b1, 4'b0011, 1'b1, GROUP, PAGE, PASID, STREAM};
    while (!pr_ready)
      @(negedge core_clk);
    @(negedge core_clk);
    pr_valid = 1'b0;
    repeat (40) @(posedge core_clk);
    check(fw_seen == 1, $sformatf("one descriptor (%0d)", fw_seen));
    check(address == {RING_BASE, 12'b0}, "descriptor address");
    check(descriptor[15:0] == DEVID && descriptor[35:16] == GPASID && descriptor[36] &&
          descriptor[40:37] == 4'b0011 && descriptor[49:41] == GROUP && descriptor[50] &&
          descriptor[58:51] == 8'd1 && descriptor[59] && descriptor[115:64] == PAGE &&
          descriptor[255:116] == '0, "descriptor fields");

    // The guest answers the group
    @(negedge core_clk);
    cq_valid = 1'b1;
    cq_data  = {40'b0, CODE, GROUP, GPASID, DEVID, GUEST};
    while (!cq_ready)
      @(negedge core_clk);
    @(negedge core_clk);
    cq_valid = 1'b0;
    repeat (40) @(posedge core_clk);
    check(rp_seen == 1, "one root-port response");
    check(response == {12'b0, 2'd0, 1'b0, CODE, GROUP, PASID, STREAM}, "root-port response fields");
    check(fw_seen == 1, "no further descriptor");

    // Counters: requests 1, posted 1, responses 1
    reg_access(1'b0, 16'h0140, 32'h0, value);
    check(value == 32'd1, "CNT_REQUESTS");
    reg_access(1'b0, 16'h0144, 32'h0, value);
    check(value == 32'd1, "CNT_POSTED");
    reg_access(1'b0, 16'h0154, 32'h0, value);
    check(value == 32'd1, "CNT_RESPONSES");
    reg_access(1'b0, 16'h0158, 32'h0, value);
    check(value == 32'd0, "CNT_UNEXPECTED");

    if (errors == 0)
      $display("tb_prq_smoke: %0d passed, 0 failed", checks);
    else
      $error("tb_prq_smoke: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("tb_prq_smoke: watchdog");
    $finish;
  end

endmodule
