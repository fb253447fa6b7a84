// Event path: coalescing against a reference of the armed bits, queue admission
// and drop counts, order and contents across the FIFO, and resets of either side.
`timescale 1ns / 1ps
module tb_event;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  initial core_clk = 1'b0;
  initial reg_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  int errors = 0;
  int checks = 0;

  // outputs are unknown until the reset synchronizers have seen a clock edge
  logic monitors_on;

  initial begin
    monitors_on = 1'b0;
    #10;
    monitors_on = 1'b1;
  end

  logic core_rst;
  logic reg_rst;
  logic core_rst_in_reg;
  logic reg_rst_in_core;

  prq_reset_sync u_core_rst (.clk(core_clk), .rst_n_in(core_rst_n), .rst_out(core_rst));
  prq_reset_sync u_reg_rst (.clk(reg_clk), .rst_n_in(reg_rst_n), .rst_out(reg_rst));
  prq_reset_sync u_core_rst_in_reg (.clk(reg_clk), .rst_n_in(core_rst_n), .rst_out(core_rst_in_reg));
  prq_reset_sync u_reg_rst_in_core (.clk(core_clk), .rst_n_in(reg_rst_n), .rst_out(reg_rst_in_core));

  logic [2:0]  ev_valid;
  logic [11:0] ev_cause;
  logic [20:0] ev_guest;
  logic [47:0] ev_stream;
  logic [26:0] ev_group;
  logic        rearm_valid;
  logic        rearm_all;
  logic [3:0]  rearm_cause;
  logic [6:0]  rearm_guest;
  logic [1:0]  evt_dropped_inc;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic        evt_ready;

  prq_event u_dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .reg_rst         (reg_rst),
    .core_rst_in_reg (core_rst_in_reg),
    .reg_rst_in_core (reg_rst_in_core),
    .ev_valid        (ev_valid),
    .ev_cause        (ev_cause),
    .ev_guest        (ev_guest),
    .ev_stream       (ev_stream),
    .ev_group        (ev_group),
    .rearm_valid     (rearm_valid),
    .rearm_all       (rearm_all),
    .rearm_cause     (rearm_cause),
    .rearm_guest     (rearm_guest),
    .evt_dropped_inc (evt_dropped_inc),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready)
  );

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  // stimulus knobs
  int  event_percent = 0;
  int  guest_span = 4;
  int  rearm_percent = 0;
  int  ready_percent = 100;

  // sources, one event a cycle each at most
  always @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [3:0] cause;
      cause = (k == 0) ? 4'd0 : (k == 2) ? 4'd4 : 4'($urandom_range(1, 3));
      ev_valid[k]          <= !core_rst && ($urandom_range(0, 99) < event_percent);
      ev_cause[4*k +: 4]   <= cause;
      ev_guest[7*k +: 7]   <= 7'($urandom_range(0, guest_span - 1));
      ev_stream[16*k +: 16] <= 16'($urandom);
      ev_group[9*k +: 9]   <= 9'($urandom);
    end
    rearm_valid <= !core_rst && ($urandom_range(0, 99) < rearm_percent);
    rearm_all   <= $urandom_range(0, 15) == 0;
    rearm_cause <= 4'($urandom_range(0, 4));
    rearm_guest <= 7'($urandom_range(0, guest_span - 1));
  end

  // reference
  logic [63:0] expected[$];
  logic [4:0][127:0] armed;
  int  in_flight = 0;
  int  delivered = 0;
  int  dropped = 0;
  int  coalesced = 0;
  int  lost_to_reset = 0;

  logic [2:0]  valid_d;
  logic [11:0] cause_d;
  logic [20:0] guest_d;
  logic [47:0] stream_d;
  logic [26:0] group_d;
  logic        rearm_valid_d;
  logic        rearm_all_d;
  logic [3:0]  rearm_cause_d;
  logic [6:0]  rearm_guest_d;
  logic [1:0]  drops_d;

  always @(posedge core_clk) begin
    valid_d       <= ev_valid;
    cause_d       <= ev_cause;
    guest_d       <= ev_guest;
    stream_d      <= ev_stream;
    group_d       <= ev_group;
    rearm_valid_d <= rearm_valid;
    rearm_all_d   <= rearm_all;
    rearm_cause_d <= rearm_cause;
    rearm_guest_d <= rearm_guest;
  end

  always @(posedge core_clk) begin
    logic [2:0] hit;
    logic [2:0] take;
    logic [6:0] guest[3];
    logic [3:0] cause[3];
    int hits;
    int takes;
    logic crossing_rst;

    crossing_rst = core_rst || reg_rst_in_core;
    take = u_dut.u_core.take;

    if (!monitors_on || core_rst) begin
      armed = '1;
      lost_to_reset += expected.size();
      expected.delete();
      in_flight = 0;
      drops_d <= '0;
    end else begin
      hits = 0;
      takes = 0;
      for (int k = 0; k < 3; k++) begin
        cause[k] = cause_d[4*k +: 4];
        guest[k] = (cause[k] == 4'd2) ? 7'd0 : guest_d[7*k +: 7];
        hit[k]   = valid_d[k] && armed[cause[k]][guest[k]];
        if (valid_d[k] && !hit[k])
          coalesced++;
        hits += int'(hit[k]);
      end

      // admission: a prefix of the hits in source order, as many as room allows
      checks++;
      for (int k = 0; k < 3; k++) begin
        if (take[k] && !hit[k])
          fail($sformatf("source %0d taken while its pair is not armed", k));
        if (take[k]) begin
          for (int j = 0; j < k; j++)
            if (hit[j] && !take[j])
              fail("events taken out of source order");
        end
        takes += int'(take[k]);
      end
      if (crossing_rst && takes != 0)
        fail("event taken while the register side is in reset");
      if (!crossing_rst && takes < hits && takes < 4 - in_flight)
        fail($sformatf("%0d of %0d events taken with %0d in flight", takes, hits, in_flight));
      if (u_dut.u_core.count_q > 3'd4)
        fail("queue count beyond four");

      dropped += hits - takes;
      drops_d <= 2'(hits - takes);

      // register-side reset empties the queue and the FIFO
      if (crossing_rst) begin
        lost_to_reset += expected.size();
        expected.delete();
        in_flight = 0;
      end

      for (int k = 0; k < 3; k++) begin
        if (take[k]) begin
          expected.push_back({28'd0, group_d[9*k +: 9], stream_d[16*k +: 16], guest[k], cause[k]});
          in_flight++;
        end
      end

      for (int c = 0; c < 5; c++) begin
        for (int g = 0; g < 128; g++) begin
          if (rearm_valid_d && (rearm_all_d || (rearm_cause_d == 4'(c) && rearm_guest_d == 7'(g))))
            armed[c][g] = 1'b1;
          else if ((c == 0 && take[0] && guest[0] == 7'(g)) ||
                   (c >= 1 && c <= 3 && take[1] && cause[1] == 4'(c) && guest[1] == 7'(g)) ||
                   (c == 4 && take[2] && guest[2] == 7'(g)))
            armed[c][g] = 1'b0;
        end
      end
    end

    if (monitors_on && !core_rst) begin
      checks++;
      if (evt_dropped_inc !== drops_d)
        fail($sformatf("evt_dropped_inc %0d, expected %0d", evt_dropped_inc, drops_d));
    end
  end

  // event link consumer
  logic        held_valid;
  logic [63:0] held_data;

  always @(posedge reg_clk) begin
    logic in_reset;
    in_reset = !monitors_on || reg_rst || core_rst_in_reg || !reg_rst_n || !core_rst_n;
    if (!in_reset) begin
      if (held_valid && !evt_valid)
        fail("evt_valid fell before the record was taken");
      if (held_valid && evt_data !== held_data)
        fail("evt_data changed before the record was taken");
      if (evt_valid && evt_ready) begin
        checks++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected event %h", evt_data));
        end else begin
          if (evt_data !== expected[0])
            fail($sformatf("event %h, expected %h", evt_data, expected[0]));
          void'(expected.pop_front());
          in_flight--;
          delivered++;
        end
      end
    end
    held_valid <= !in_reset && evt_valid && !evt_ready;
    held_data  <= evt_data;
    evt_ready  <= reg_rst_n && core_rst_n && ($urandom_range(0, 99) < ready_percent);
  end

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic drain;
    event_percent = 0;
    rearm_percent = 0;
    ready_percent = 100;
    core_cycles(400);
    checks++;
    if (expected.size() != 0)
      fail($sformatf("%0d events left behind", expected.size()));
    if (u_dut.u_core.write_gray != u_dut.u_link.read_gray || u_dut.u_core.count_q != 3'd0 || evt_valid)
      fail("FIFO pointers unequal or queue not empty when idle");
  endtask

  task automatic pulse_reset(input logic core, input logic regs);
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #25;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  initial begin
    ev_valid    = '0;
    rearm_valid = 1'b0;
    evt_ready   = 1'b0;
    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    #30;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_cycles(50);

    // first occurrences then coalesced
    event_percent = 30;
    core_cycles(2000);
    drain();
    // causes 0, 1, 3 and 4 over guests 0 to 3, and cause 2 on guest 0 alone
    checks++;
    if (delivered != 4 + 4 + 1 + 4 + 4)
      fail($sformatf("%0d first occurrences delivered", delivered));

    // re-arm under traffic
    rearm_percent = 5;
    event_percent = 40;
    core_cycles(4000);
    drain();

    // bursts against a stalled link fill the queue and the FIFO
    guest_span = 128;
    rearm_percent = 50;
    event_percent = 90;
    ready_percent = 0;
    core_cycles(200);
    ready_percent = 30;
    core_cycles(3000);
    drain();
    checks++;
    if (dropped == 0)
      fail("no event was dropped in the burst");

    // reg reset alone under traffic, then an event right after
    for (int pass = 0; pass < 3; pass++) begin
      rearm_percent = 50;
      event_percent = 60;
      ready_percent = 50;
      core_cycles(300);
      pulse_reset(pass != 1, pass != 0);
      core_cycles(500);
      drain();
    end

    // events while the register side is held in reset are dropped and counted
    rearm_percent = 100;
    event_percent = 100;
    reg_rst_n = 1'b0;
    core_cycles(20);
    checks++;
    if (!reg_rst_in_core || u_dut.u_core.take != 3'd0)
      fail("event taken in register reset");
    core_cycles(20);
    reg_rst_n = 1'b1;
    core_cycles(300);
    drain();

    $display("tb_event: delivered %0d, coalesced %0d, dropped %0d, lost to reset %0d",
             delivered, coalesced, dropped, lost_to_reset);
    if (errors == 0)
      $display("tb_event: %0d passed, 0 failed", checks);
    else
      $error("tb_event: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #200000;
    $error("tb_event: timeout");
    $finish;
  end

endmodule
