// Register port across the two clocks: local and core registers, table commands,
// counters, re-arm, and each reset alone or both in the middle of an access.
`timescale 1ns / 1ps
module tb_csr;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  initial core_clk = 1'b0;
  initial reg_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  int errors = 0;

  // outputs are unknown until the reset synchronizers have seen a clock edge
  logic monitors_on;

  initial begin
    monitors_on = 1'b0;
    #10;
    monitors_on = 1'b1;
  end
  int checks = 0;

  // resets as the top builds them
  logic core_rst;
  logic reg_rst;
  logic core_rst_in_reg;
  logic reg_rst_in_core;

  prq_reset_sync u_core_rst (.clk(core_clk), .rst_n_in(core_rst_n), .rst_out(core_rst));
  prq_reset_sync u_reg_rst (.clk(reg_clk), .rst_n_in(reg_rst_n), .rst_out(reg_rst));
  prq_reset_sync u_core_rst_in_reg (.clk(reg_clk), .rst_n_in(core_rst_n), .rst_out(core_rst_in_reg));
  prq_reset_sync u_reg_rst_in_core (.clk(core_clk), .rst_n_in(reg_rst_n), .rst_out(reg_rst_in_core));

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_ready;
  logic         tbl_valid;
  logic [3:0]   tbl_op;
  logic [7:0]   tbl_index;
  logic [1:0]   tbl_way;
  logic [6:0]   tbl_guest;
  logic [127:0] tbl_wdata;
  logic         tbl_done;
  logic [127:0] tbl_rdata;
  logic [19:0]  cnt_inc;
  logic         rearm_valid;
  logic         rearm_all;
  logic [3:0]   rearm_cause;
  logic [6:0]   rearm_guest;

  prq_csr u_dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .reg_rst         (reg_rst),
    .core_rst_in_reg (core_rst_in_reg),
    .reg_rst_in_core (reg_rst_in_core),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_ready      (core_ready),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_way         (tbl_way),
    .tbl_guest       (tbl_guest),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .cnt_inc         (cnt_inc),
    .rearm_valid     (rearm_valid),
    .rearm_all       (rearm_all),
    .rearm_cause     (rearm_cause),
    .rearm_guest     (rearm_guest)
  );

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  task automatic expect32(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: got %h want %h", what, got, want));
  endtask

  // core readiness: the sweep ends a fixed time after the core reset
  int sweep_cycles = 40;
  int sweep_left;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
      sweep_left <= sweep_cycles;
    end else if (sweep_left != 0) begin
      sweep_left <= sweep_left - 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // datapath stand-in for table commands
  typedef struct packed {
    logic [3:0]   op;
    logic [7:0]   index;
    logic [1:0]   way;
    logic [6:0]   guest;
    logic [127:0] wdata;
  } command_t;

  command_t command_log[$];
  command_t held;
  logic     table_busy;
  int       table_delay;
  int       table_extra = 0;

  function automatic logic [127:0] table_answer(input command_t c);
    return ~c.wdata ^ {107'd0, c.guest, c.way, c.index, c.op};
  endfunction

  always @(posedge core_clk) begin
    tbl_done <= 1'b0;
    if (core_rst || !monitors_on) begin
      table_busy <= 1'b0;
    end else if (tbl_valid && !tbl_done) begin
      if (!table_busy) begin
        table_busy  <= 1'b1;
        table_delay <= $urandom_range(1, 6) + table_extra;
        held        <= {tbl_op, tbl_index, tbl_way, tbl_guest, tbl_wdata};
        if (!core_ready)
          fail("table command ahead of core_ready");
      end else begin
        if (held != {tbl_op, tbl_index, tbl_way, tbl_guest, tbl_wdata})
          fail("table command moved while valid");
        if (table_delay == 0) begin
          tbl_done   <= 1'b1;
          tbl_rdata  <= table_answer(held);
          table_busy <= 1'b0;
          command_log.push_back(held);
        end else begin
          table_delay <= table_delay - 1;
        end
      end
    end
  end

  // re-arm monitor
  logic [11:0] rearm_log[$];
  logic        rearm_last;

  always @(posedge core_clk) begin
    rearm_last <= rearm_valid;
    if (rearm_valid && !core_rst && monitors_on) begin
      rearm_log.push_back({rearm_all, rearm_cause, rearm_guest});
      if (rearm_last)
        fail("rearm_valid longer than one cycle");
    end
  end

  // counter reference, increments driven on core_clk
  logic [31:0] reference[10];
  logic        count_enable = 1'b0;

  function automatic logic [31:0] saturate_add(input logic [31:0] a, input logic [1:0] b);
    logic [32:0] s;
    s = {1'b0, a} + {31'd0, b};
    return s[32] ? 32'hffff_ffff : s[31:0];
  endfunction

  // The reference follows the unit's own register stage and takes the clear from
  // the agent, so that it matches at every cycle, traffic or not.
  logic [19:0] increment_q;

  always @(posedge core_clk) begin
    increment_q <= cnt_inc;
    if (core_rst) begin
      for (int k = 0; k < 10; k++)
        reference[k] <= '0;
    end else begin
      for (int k = 0; k < 10; k++) begin
        if (u_dut.u_core.u_counters.clear && u_dut.u_core.u_counters.clear_select == 4'(k))
          reference[k] <= saturate_add('0, increment_q[2*k +: 2]);
        else
          reference[k] <= saturate_add(reference[k], increment_q[2*k +: 2]);
      end
    end
    cnt_inc <= (count_enable && !core_rst) ? 20'($urandom) & 20'($urandom) : '0;
  end

  // acknowledge monitor
  int  acks = 0;
  logic ack_last = 1'b0;

  always @(posedge reg_clk) begin
    ack_last <= reg_ack;
    if (reg_ack && !reg_rst && monitors_on) begin
      acks++;
      if (ack_last)
        fail("reg_ack longer than one cycle");
    end
  end

  // register master: called just after a reg_clk edge
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int cycles);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no reg_ack for address %h", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    @(posedge reg_clk);
    #0.1;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    if (reg_ack)
      fail("reg_ack held into the cycle after");
    @(posedge reg_clk);
    #0.1;
  endtask

  task automatic reg_write32(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    reg_access(1'b1, addr, data, unused, cycles);
    if (addr[15:8] == 8'h00) begin
      checks++;
      if (cycles != 2)
        fail($sformatf("local write to %h acknowledged after %0d edges", addr, cycles));
    end
  endtask

  task automatic reg_read32(input logic [15:0] addr, output logic [31:0] data);
    int cycles;
    reg_access(1'b0, addr, 'x, data, cycles);
    if (addr[15:8] == 8'h00) begin
      checks++;
      if (cycles != 2)
        fail($sformatf("local read of %h acknowledged after %0d edges", addr, cycles));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] got;
    reg_read32(addr, got);
    expect32($sformatf("read %h", addr), got, want);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  task automatic reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
    #0.1;
  endtask

  task automatic write_operand(input logic [127:0] value);
    for (int w = 0; w < 4; w++)
      reg_write32(16'h0010 + 16'(4 * w), value[32*w +: 32]);
  endtask

  task automatic expect_result(input logic [127:0] want);
    for (int w = 0; w < 4; w++)
      expect_read(16'h0020 + 16'(4 * w), want[32*w +: 32]);
  endtask

  task automatic table_command(input logic [3:0] op, input logic [7:0] index, input logic [1:0] way,
                               input logic [6:0] guest, input logic [127:0] operand);
    command_t want;
    int log_start;
    write_operand(operand);
    log_start = command_log.size();
    reg_write32(16'h0100, {1'b0, guest, 6'd0, way, index, 4'd0, op});
    want = {op, index, way, guest, operand};
    checks++;
    if ((op >= 1) && (op <= 7)) begin
      if (command_log.size() != log_start + 1)
        fail($sformatf("table command %0d ran %0d times", op, command_log.size() - log_start));
      else if (command_log[log_start] != want)
        fail($sformatf("table command %0d reached the datapath changed", op));
    end else if (command_log.size() != log_start) begin
      fail($sformatf("operation %0d reached the datapath", op));
    end
  endtask

  task automatic wait_quiet_counters;
    count_enable = 1'b0;
    core_cycles(4);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] got;
    for (int k = 0; k < 10; k++) begin
      reg_read32(16'h0140 + 16'(4 * k), got);
      expect32($sformatf("%s counter %0d", what, k), got, reference[k]);
    end
  endtask

  task automatic do_resets(input logic core, input logic regs);
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #25;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  logic [31:0] value;
  logic [127:0] operand;
  int cycles;
  int acks_before;
  int log_before;
  logic [15:0] unused_addresses[5] = '{16'h0008, 16'h0030, 16'h00fc, 16'h0200, 16'hfffc};

  initial begin
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    cnt_inc    = '0;
    #30;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait (core_ready);
    @(posedge reg_clk);
    #0.1;

    // local registers
    expect_read(16'h0000, 32'h5052_5130);
    expect_read(16'h0004, 32'h0);
    reg_write32(16'h0004, 32'hdead_beef);
    expect_read(16'h0004, 32'hdead_beef);
    expect_read(16'h0007, 32'hdead_beef);
    reg_write32(16'h0000, 32'h1234_5678);
    expect_read(16'h0000, 32'h5052_5130);
    reg_write32(16'h0020, 32'h1234_5678);
    expect_read(16'h0020, 32'h0);
    write_operand(128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff);
    expect_read(16'h0010, 32'hccdd_eeff);
    expect_read(16'h001c, 32'h0011_2233);
    foreach (unused_addresses[i])
      expect_read(unused_addresses[i], 32'h0);

    // table commands, reads fill RDATA and writes leave it
    operand = 128'hcafe_0001_0203_0405_0607_0809_0a0b_0c0d;
    table_command(4'd2, 8'h5a, 2'd3, 7'd0, operand);
    expect_result(table_answer({4'd2, 8'h5a, 2'd3, 7'd0, operand}));
    table_command(4'd1, 8'h11, 2'd1, 7'd0, ~operand);
    expect_result(table_answer({4'd2, 8'h5a, 2'd3, 7'd0, operand}));
    table_command(4'd7, 8'h00, 2'd0, 7'd99, operand ^ 128'h1);
    expect_result(table_answer({4'd7, 8'h00, 2'd0, 7'd99, operand ^ 128'h1}));
    table_command(4'd4, 8'hff, 2'd2, 7'd0, 128'h0);
    expect_result(table_answer({4'd4, 8'hff, 2'd2, 7'd0, 128'h0}));
    for (int op = 3; op <= 6; op += 2)
      table_command(4'(op), 8'(op), 2'(op), 7'(op), operand);
    table_command(4'd6, 8'h00, 2'd0, 7'd127, operand);
    table_command(4'd0, 8'h00, 2'd0, 7'd1, operand);
    table_command(4'd9, 8'h00, 2'd0, 7'd1, operand);
    table_command(4'd15, 8'h00, 2'd0, 7'd1, operand);
    expect_result(table_answer({4'd4, 8'hff, 2'd2, 7'd0, 128'h0}));
    log_before = command_log.size();
    expect_read(16'h0100, 32'h0);
    expect_read(16'h0104, 32'h0);
    expect_read(16'h0180, 32'h0);
    expect_read(16'h01fc, 32'h0);
    checks++;
    if (command_log.size() != log_before)
      fail("a register read started a table command");

    // re-arm
    reg_write32(16'h0180, 32'h0000_0345);
    reg_write32(16'h0180, 32'h8000_0000);
    checks++;
    if (rearm_log.size() != 2 || rearm_log[0] != {1'b0, 4'd3, 7'h45} || rearm_log[1] != {1'b1, 4'd0, 7'd0})
      fail("re-arm pulses");

    // counters, quiet then under traffic
    count_enable = 1'b1;
    core_cycles(300);
    wait_quiet_counters();
    check_counters("quiet");
    reg_write32(16'h014c, 32'h0);
    check_counters("after clear");
    count_enable = 1'b1;
    for (int n = 0; n < 20; n++) begin
      logic [31:0] low;
      logic [31:0] high;
      int k;
      k = n % 10;
      low = reference[k];
      reg_read32(16'h0140 + 16'(4 * k), value);
      high = reference[k];
      checks++;
      if (value < low || value > high)
        fail($sformatf("counter %0d read %0d outside %0d..%0d", k, value, low, high));
    end
    reg_write32(16'h0164, 32'h0);
    wait_quiet_counters();
    check_counters("clear under traffic");

    // saturation
    @(negedge core_clk);
    u_dut.u_core.u_counters.count_q[5] = 32'hffff_fffd;
    reference[5] = 32'hffff_fffd;
    u_dut.u_core.u_counters.count_q[6] = 32'h7fff_fffe;
    reference[6] = 32'h7fff_fffe;
    u_dut.u_core.u_counters.count_q[7] = 32'h0000_fffd;
    reference[7] = 32'h0000_fffd;
    count_enable = 1'b1;
    core_cycles(50);
    wait_quiet_counters();
    check_counters("saturated");
    expect32("saturated value", reference[5], 32'hffff_ffff);
    reg_write32(16'h0154, 32'h0);
    check_counters("cleared from saturation");

    // core_ready low holds a core access
    force core_ready = 1'b0;
    acks_before = acks;
    fork
      begin
        reg_read32(16'h0140, value);
      end
      begin
        reg_cycles(30);
        checks++;
        if (acks != acks_before)
          fail("core access acknowledged log_start core_ready");
        release core_ready;
      end
    join
    checks++;
    if (acks != acks_before + 1)
      fail("core access held by core_ready not acknowledged");

    // reg reset alone in the middle of a table command: abandoned, the command ends
    table_extra = 60;
    write_operand(128'h5);
    acks_before = acks;
    log_before = command_log.size();
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 16'h0100;
    reg_wdata = 32'h0000_0002;
    wait (tbl_valid);
    core_cycles(5);
    reg_rst_n = 1'b0;
    reg_cycles(1);
    reg_req = 1'b0;
    #25;
    reg_rst_n = 1'b1;
    wait (!reg_rst);
    core_cycles(100);
    table_extra = 0;
    checks++;
    if (acks != acks_before)
      fail("abandoned access was acknowledged");
    if (command_log.size() != log_before + 1 || tbl_valid)
      fail("abandoned table command did not finish");
    expect_read(16'h0004, 32'h0);
    expect_result(128'h0);
    check_counters("after reg reset");

    // access in the first cycle after a reg reset, local and core
    for (int pass = 0; pass < 2; pass++) begin
      reg_rst_n = 1'b0;
      #25;
      reg_rst_n = 1'b1;
      @(negedge reg_rst);
      #0.1;
      reg_access(1'b0, pass == 0 ? 16'h0000 : 16'h0140, 'x, value, cycles);
      expect32("first access after reg reset", value, pass == 0 ? 32'h5052_5130 : reference[0]);
      checks++;
      if (pass == 0 && cycles != 2)
        fail($sformatf("first access after reg reset took %0d edges", cycles));
    end

    // core reset alone while a core access waits in a table command
    reg_write32(16'h0004, 32'h0bad_cafe);
    table_extra = 60;
    acks_before = acks;
    log_before = command_log.size();
    fork
      begin
        reg_access(1'b1, 16'h0100, 32'h0000_0001, value, cycles);
      end
      begin
        wait (tbl_valid);
        core_cycles(5);
        do_resets(1'b1, 1'b0);
        table_extra = 0;
      end
    join
    checks++;
    if (acks != acks_before + 1)
      fail("access across a core reset not acknowledged once");
    if (command_log.size() != log_before + 1)
      fail("command across a core reset did not run after it");
    expect_read(16'h0004, 32'h0bad_cafe);
    for (int k = 0; k < 10; k++)
      expect32("counter cleared by core reset", reference[k], 32'h0);
    check_counters("after core reset");

    // core access issued during a core reset and at each edge near its end
    for (int pass = 0; pass < 3; pass++) begin
      core_rst_n = 1'b0;
      #25;
      core_rst_n = 1'b1;
      if (pass == 0)
        @(negedge core_rst);
      else if (pass == 1)
        @(negedge core_rst_in_reg);
      else
        wait (core_ready);
      #0.1;
      acks_before = acks;
      reg_access(1'b0, 16'h0144, 'x, value, cycles);
      expect32("core access right after core reset", value, 32'h0);
      checks++;
      if (acks != acks_before + 1)
        fail("core access after core reset not acknowledged once");
    end

    // local access during a core reset is answered at once
    core_rst_n = 1'b0;
    reg_cycles(1);
    expect_read(16'h0004, 32'h0bad_cafe);
    core_rst_n = 1'b1;
    wait (core_ready);

    // both resets in the middle of a core access
    count_enable = 1'b1;
    acks_before = acks;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 16'h0148;
    reg_cycles(2);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    reg_cycles(1);
    reg_req = 1'b0;
    #25;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait (core_ready);
    reg_cycles(10);
    wait_quiet_counters();
    checks++;
    if (acks != acks_before)
      fail("access across both resets was acknowledged");
    check_counters("after both resets");
    expect_read(16'h0004, 32'h0);

    // random mix
    count_enable = 1'b1;
    for (int n = 0; n < 60; n++) begin
      int kind;
      kind = $urandom_range(0, 3);
      if (kind == 0) begin
        reg_write32(16'h0004, 32'(n));
        expect_read(16'h0004, 32'(n));
      end else if (kind == 1) begin
        operand = {$urandom, $urandom, $urandom, $urandom};
        table_command(4'd2, 8'(n), 2'(n), 7'd0, operand);
        expect_result(table_answer({4'd2, 8'(n), 2'(n), 7'd0, operand}));
      end else if (kind == 2) begin
        reg_read32(16'h0140 + 16'(4 * (n % 10)), value);
      end else begin
        reg_write32(16'h0180, 32'(n));
      end
    end
    wait_quiet_counters();
    check_counters("after random mix");

    if (errors == 0)
      $display("tb_csr: %0d passed, 0 failed", checks);
    else
      $error("tb_csr: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #200000;
    $error("tb_csr: timeout");
    $finish;
  end

endmodule
