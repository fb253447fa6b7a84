// Issue-number window behind a descriptor that waits on fw_
`timescale 1ns/1ps
module prq_window_tb;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pr_valid = 1'b0;
  logic [127:0] pr_data = '0;
  wire pr_ready;
  wire rp_valid;
  wire [63:0] rp_data;
  wire fw_valid;
  wire [63:0] fw_addr;
  wire [255:0] fw_data;
  logic fw_ready = 1'b1;
  logic cq_valid = 1'b0;
  logic [95:0] cq_data = '0;
  wire cq_ready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire evt_valid;
  wire [63:0] evt_data;
  wire [31:0] scan_out;

  prq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data),
    .pr_ready   (pr_ready),
    .rp_valid   (rp_valid),
    .rp_data    (rp_data),
    .rp_ready   (1'b1),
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
    .evt_ready  (1'b1)
  );

  // Clocks
  initial forever #(1.111 / 2.0) core_clk = ~core_clk;
  initial forever #2.5 reg_clk = ~reg_clk;

  int unsigned cycle = 0;

  // Devices
  // Every stream is below 0x400, so the tracker slot is group ^ stream at sixteen and at
  // eight banks alike.
  typedef struct packed {
    logic [15:0] stream;
    logic [19:0] pasid;
    logic [6:0]  guest;
    logic [15:0] device;
    logic [19:0] guest_pasid;
    logic [1:0]  way;
  } device_t;

  localparam device_t DEVICE_A = '{stream: 16'h0123, pasid: 20'h1A2B3, guest: 7'd9, device: 16'h0A01,
                                   guest_pasid: 20'h0A0A1, way: 2'd0};
  localparam device_t DEVICE_D = '{stream: 16'h0234, pasid: 20'h2D4E5, guest: 7'd12, device: 16'h0D01,
                                   guest_pasid: 20'h0D0D1, way: 2'd1};
  localparam device_t DEVICE_Q = '{stream: 16'h0345, pasid: 20'h3F607, guest: 7'd14, device: 16'h0E01,
                                   guest_pasid: 20'h0E0E1, way: 2'd2};

  // Groups and their slots: G 0x166 (bank 6), Q's posted group 0x355 (bank 5), Q's dropped
  // group 0x36F (bank 15, or 7 at eight banks) and D's own group 0x335 (bank 5).
  localparam logic [8:0] GROUP_G = 9'h045;
  localparam logic [8:0] GROUP_Q_POSTED = 9'h010;
  localparam logic [8:0] GROUP_Q_DROPPED = 9'h02A;
  localparam logic [8:0] GROUP_D = 9'h101;
  localparam logic [3:0] RESPONSE_CODE = 4'd0;

  // Rings: guest 9 with 256 entries, guest 12 disabled, guest 14 with one entry
  localparam logic [57:0] RING_A = {1'b1, 5'd8, 52'h9_0000};
  localparam logic [57:0] RING_D = {1'b0, 5'd4, 52'hC_0000};
  localparam logic [57:0] RING_Q = {1'b1, 5'd0, 52'hE_0000};

  // Timing of a scenario, in core cycles from the pr_ handshake of G's last request
  // The ring read goes in ahead of the D requests. Its tail then counts G's descriptor, and
  // the read is taken while the issue numbers are still close to G's. A read taken after
  // they have wrapped, or after the close has run, waits for G on any RTL and proves nothing.
  // The stall lasts as many cycles as there are requests, and a margin, whether ingest takes
  // them or not.
  localparam int CQ_AT = 20;
  localparam int D_AT = 40;
  localparam int STALL_MARGIN = 150;
  localparam int RECOVERY_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 50;
  localparam int WRAP_PAUSE = 40;
  int read_at = 30;

  // Failures
  string scenario = "setup";
  string reasons = "";
  int errors = 0;
  int total_failed = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at core cycle %0d, scenario %s: %s", cycle, scenario, message);
    if (errors <= 6)
      reasons = reasons == "" ? message : {reasons, "; ", message};
  endtask

  // Register master
  logic [31:0] wdata_written [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  bit access_abort = 1'b0;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata,
                                 output bit acknowledged);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4000 && !access_abort);
    acknowledged = reg_ack === 1'b1;
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    register_access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged)
      give_up($sformatf("register write to %h not acknowledged", address));
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    register_access(1'b0, address, 32'd0, data, acknowledged);
    if (!acknowledged)
      give_up($sformatf("register read of %h not acknowledged", address));
  endtask

  // WDATA keeps its words between commands, so only changed words are written.
  task automatic table_command(logic [31:0] command, logic [127:0] operand);
    for (int word = 0; word < 4; word++)
      if (operand[32*word +: 32] != wdata_written[word]) begin
        register_write(16'h0010 + 16'(4 * word), operand[32*word +: 32]);
        wdata_written[word] = operand[32*word +: 32];
      end
    register_write(16'h0100, command);
  endtask

  // Tables
  function automatic logic [7:0] map_index(logic [47:0] key, int way);
    logic [7:0] index;
    logic [15:0] twice;
    index = '0;
    for (int j = 0; j < 6; j++) begin
      twice = {key[8*j +: 8], key[8*j +: 8]} << ((way * j) % 8);
      index ^= twice[15:8];
    end
    return index;
  endfunction

  task automatic reverse_entry(device_t device);
    logic [47:0] key;
    key = 48'({device.pasid, device.stream});
    table_command(32'h1 | 32'(map_index(key, int'(device.way))) << 8 | 32'(device.way) << 16,
                  128'({device.guest_pasid, device.device, device.guest, device.pasid, device.stream, 1'b1}));
  endtask

  task automatic forward_entry(device_t device);
    logic [47:0] key;
    key = 48'({device.guest_pasid, device.device, device.guest});
    table_command(32'h3 | 32'(map_index(key, int'(device.way))) << 8 | 32'(device.way) << 16,
                  128'({device.pasid, device.stream, device.guest_pasid, device.device, device.guest, 1'b1}));
  endtask

  // Quota limits of the final drop are 0 after reset, which means no quota.
  task automatic program_tables();
    table_command(32'h5 | 32'(DEVICE_A.guest) << 24, 128'(RING_A));
    table_command(32'h5 | 32'(DEVICE_D.guest) << 24, 128'(RING_D));
    table_command(32'h5 | 32'(DEVICE_Q.guest) << 24, 128'(RING_Q));
    reverse_entry(DEVICE_A);
    reverse_entry(DEVICE_D);
    reverse_entry(DEVICE_Q);
    forward_entry(DEVICE_A);
  endtask

  // Requests
  // A pause holds pr_valid at 0 for the cycles in its word.
  localparam logic [2:0] KIND_SETUP = 3'd0;
  localparam logic [2:0] KIND_A = 3'd1;
  localparam logic [2:0] KIND_D = 3'd2;
  localparam logic [2:0] KIND_Q = 3'd3;
  localparam logic [2:0] KIND_PAUSE = 3'd4;

  typedef struct packed {
    logic [2:0]   kind;
    logic [127:0] word;
  } offer_t;

  offer_t offers [$];
  int pages = 0;

  function automatic logic [127:0] request_word(device_t device, logic [8:0] group, bit last);
    logic [127:0] word;
    word = '0;
    word[15:0] = device.stream;
    word[35:16] = device.pasid;
    word[87:36] = 52'h4_0000 + 52'(pages);
    word[96:88] = group;
    word[97] = last;
    word[98] = 1'b1;
    word[102] = 1'b1;
    return word;
  endfunction

  task automatic offer(logic [2:0] kind, device_t device, logic [8:0] group, bit last);
    offers.push_back('{kind: kind, word: request_word(device, group, last)});
    pages++;
  endtask

  // Groups of D in the bank of Q's dropped group
  // Equal low four slot bits give the same bank at sixteen and at eight banks. The dropped
  // group's own slot is left out, or D would be refused there while the close waits.
  logic [8:0] close_bank_groups [$];

  task automatic pick_close_bank_groups();
    logic [15:0] close_slot, slot;
    close_slot = 16'(GROUP_Q_DROPPED) ^ DEVICE_Q.stream;
    close_bank_groups.delete();
    for (int group = 0; group < 512; group++) begin
      slot = 16'(group) ^ DEVICE_D.stream;
      if (slot[3:0] == close_slot[3:0] && slot != close_slot)
        close_bank_groups.push_back(9'(group));
    end
  endtask

  // Scenario state
  int a_cycle;
  bit a_taken, stalled, recovering;
  int taken_d, taken_q, taken_total;
  int stalled_taken_d, stalled_taken_q;
  int last_take;
  int ready_fell, ready_fell_d, ready_low_cycles;
  bit ready_low;
  bit q_posted, g_posted;
  int g_valid_cycle, g_taken_cycle;
  int g_responses, g_response_cycle, q_responses;
  int early_response_cycle, early_response_d;
  bit read_waiting, read_done;
  int read_ack_cycle;
  int early_ack_cycle, early_ack_d;
  logic [127:0] ring_read;
  logic [31:0] cnt_ring_full;
  bit counters_read;
  bit stall_ended_low;

  function automatic int relative();
    return a_taken ? int'(cycle) - a_cycle : -1;
  endfunction

  task automatic clear_scenario();
    errors = 0;
    window_peak = 0;
    reasons = "";
    a_taken = 1'b0;
    stalled = 1'b0;
    recovering = 1'b0;
    taken_d = 0;
    taken_q = 0;
    taken_total = 0;
    stalled_taken_d = 0;
    stalled_taken_q = 0;
    last_take = 0;
    ready_fell = -1;
    ready_fell_d = 0;
    ready_low_cycles = 0;
    ready_low = 1'b0;
    q_posted = 1'b0;
    g_posted = 1'b0;
    g_valid_cycle = -1;
    g_taken_cycle = -1;
    g_responses = 0;
    g_response_cycle = -1;
    q_responses = 0;
    early_response_cycle = -1;
    early_response_d = 0;
    read_waiting = 1'b0;
    read_done = 1'b0;
    read_ack_cycle = -1;
    early_ack_cycle = -1;
    early_ack_d = 0;
    ring_read = '0;
    cnt_ring_full = '0;
    counters_read = 1'b0;
    stall_ended_low = 1'b0;
  endtask

  // Drivers
  bit pr_taken = 1'b0;
  bit cq_taken = 1'b0;
  bit cq_pending = 1'b0;

  always @(negedge core_clk) begin
    if (pr_taken) begin
      pr_taken = 1'b0;
      void'(offers.pop_front());
    end
    if (offers.size() > 0 && offers[0].kind == KIND_PAUSE && offers[0].word == '0)
      void'(offers.pop_front());
    if (offers.size() > 0 && offers[0].kind == KIND_PAUSE) begin
      pr_valid <= 1'b0;
      offers[0].word = offers[0].word - 1'b1;
    end else begin
      pr_valid <= offers.size() > 0;
      if (offers.size() > 0)
        pr_data <= offers[0].word;
    end

    if (cq_taken) begin
      cq_taken = 1'b0;
      cq_pending = 1'b0;
    end
    cq_valid <= cq_pending;
    cq_data <= {40'd0, RESPONSE_CODE, GROUP_G, DEVICE_A.guest_pasid, DEVICE_A.device, DEVICE_A.guest};
  end

  // Monitors
  // A response sampled at an edge was valid before any handshake at that edge, so rp_ is
  // checked ahead of fw_.
  task automatic response_seen();
    if (rp_data[15:0] === DEVICE_A.stream && rp_data[44:36] === GROUP_G && rp_data[49] === 1'b0) begin
      g_responses++;
      g_response_cycle = relative();
      if (!g_posted && early_response_cycle < 0) begin
        early_response_cycle = relative();
        early_response_d = taken_d;
        fail($sformatf("G's response on rp_ at cycle %0d after %0d D taken, ahead of its descriptor",
                       early_response_cycle, early_response_d));
      end
      if (rp_data[35:16] !== DEVICE_A.pasid || rp_data[48:45] !== RESPONSE_CODE || rp_data[51:50] !== 2'd0)
        fail($sformatf("G's response reads %h", rp_data));
      if (g_responses > 1)
        fail("G answered twice");
    end else if (rp_data[15:0] === DEVICE_Q.stream && rp_data[44:36] === GROUP_Q_DROPPED) begin
      q_responses++;
      if (rp_data[35:16] !== DEVICE_Q.pasid || rp_data[49] !== 1'b1 || rp_data[51:50] !== 2'd1 ||
          rp_data[48:45] !== 4'd0)
        fail($sformatf("Q's automatic response reads %h, reason 1 expected", rp_data));
      if (q_responses > 1)
        fail("Q's dropped group answered twice");
    end else begin
      fail($sformatf("unexpected response %h", rp_data));
    end
  endtask

  task automatic descriptor_taken();
    logic [63:0] address;
    if (fw_data[15:0] === DEVICE_Q.device && fw_data[49:41] === GROUP_Q_POSTED && !q_posted) begin
      q_posted = 1'b1;
      address = {RING_Q[51:0], 12'd0};
    end else if (fw_data[15:0] === DEVICE_A.device && fw_data[49:41] === GROUP_G && !g_posted) begin
      g_posted = 1'b1;
      g_taken_cycle = relative();
      address = {RING_A[51:0], 12'd0};
      if (!recovering)
        fail($sformatf("G's descriptor taken at cycle %0d with fw_ready at 0", g_taken_cycle));
    end else begin
      fail($sformatf("unexpected descriptor %h at %h", fw_data[63:0], fw_addr));
      return;
    end
    if (fw_addr !== address || fw_data[50] !== 1'b1 || fw_data[58:51] !== 8'd1 || fw_data[59] !== 1'b1)
      fail($sformatf("descriptor %h at %h, address %h, last, count 1 and phase 1 expected", fw_data[63:0],
                     fw_addr, address));
  endtask

  // Outputs are known from the fourth edge of a core reset, so they are watched only
  // between the release of one reset and the next.
  logic [63:0] held_addr;
  logic [255:0] held_data;
  bit held = 1'b0;
  bit live = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (pr_valid && pr_ready === 1'b1 && offers.size() > 0) begin
      pr_taken = 1'b1;
      taken_total++;
      last_take = int'(cycle);
      case (offers[0].kind)
        KIND_A: begin
          a_taken = 1'b1;
          a_cycle = int'(cycle);
        end
        KIND_D: taken_d++;
        KIND_Q: taken_q++;
        default: ;
      endcase
      ready_low = 1'b0;
    end else if (stalled && pr_valid) begin
      ready_low_cycles++;
      if (!ready_low) begin
        ready_fell = relative();
        ready_fell_d = taken_d;
      end
      ready_low = 1'b1;
    end

    if (cq_valid && cq_ready === 1'b1)
      cq_taken = 1'b1;

    if (live && rp_valid === 1'b1)
      response_seen();

    if (live && held && (fw_valid !== 1'b1 || fw_addr !== held_addr || fw_data !== held_data))
      fail("fw_valid or its data changed before the handshake");
    // fw_valid is counted in the cycle whose edge loads it, as a pipeline stage is.
    if (a_taken && fw_valid === 1'b1 && g_valid_cycle < 0)
      g_valid_cycle = relative() - 1;
    if (live && fw_valid === 1'b1 && fw_ready)
      descriptor_taken();
    held = live && fw_valid === 1'b1 && !fw_ready;
    held_addr = fw_addr;
    held_data = fw_data;
  end

  // The ring read's acknowledge is taken as it rises, against the fw_ handshakes seen so far.
  always @(posedge reg_ack)
    if (read_waiting) begin
      read_waiting = 1'b0;
      read_ack_cycle = relative();
      if (!g_posted) begin
        early_ack_cycle = read_ack_cycle;
        early_ack_d = taken_d;
        fail($sformatf("ring read acknowledged at cycle %0d after %0d D taken, ahead of G's descriptor",
                       early_ack_cycle, early_ack_d));
      end
    end

  task automatic ring_read_start();
    fork
      begin
        logic [31:0] unused;
        bit acknowledged;
        register_access(1'b1, 16'h0100, 32'h7 | 32'(DEVICE_A.guest) << 24, unused, acknowledged);
        read_done = acknowledged;
      end
    join_none
  endtask

  // Window span, read inside the tracker
  // The ports show the window only by its effects, so its span is also read where it is kept.
  localparam int WINDOW_BOUND = 255;
  int window_peak;

  always @(posedge core_clk)
    if (live && !dut.core_rst) begin
      int span;
      span = int'(10'(dut.u_tracker.next_seq_q - dut.u_tracker.oldest_q));
      if (span > window_peak)
        window_peak = span;
    end

  // Summary and verdict
  string offered_text;
  int offered;

  task automatic summary();
    string figures;
    figures = $sformatf("scenario %s, %0d offered (%s), %0d taken while fw_ready was 0 (%0d D), %s",
                        scenario, offered, offered_text, stalled_taken_d + stalled_taken_q, stalled_taken_d,
                        !stall_ended_low ? $sformatf("pr_ready 1 at the end, %0d cycles low", ready_low_cycles) :
                        $sformatf("pr_ready 0 from cycle %0d after %0d D, %0d cycles low", ready_fell,
                                  ready_fell_d, ready_low_cycles));
    figures = {figures, $sformatf(", descriptor on fw_valid at cycle %0d and taken at %0d, response at %0d",
                                  g_valid_cycle, g_taken_cycle, g_response_cycle)};
    figures = {figures, read_done ? $sformatf(", read acknowledged at %0d with tail %0d", read_ack_cycle,
                                              ring_read[80:64]) : ", read not acknowledged"};
    if (counters_read)
      figures = {figures, $sformatf(", CNT_RING_FULL %0d for %0d D", cnt_ring_full, taken_d)};
    if (counters_read && taken_q > 0)
      figures = {figures, " and Q"};
    figures = {figures, $sformatf(", window at most %0d numbers", window_peak)};
    if (window_peak > WINDOW_BOUND)
      fail($sformatf("the window held %0d numbers, more than %0d", window_peak, WINDOW_BOUND));
    if (errors == 0) begin
      $display("WINDOW PASS: %s", figures);
    end else begin
      total_failed++;
      $display("WINDOW FAIL: %s (%s%s)", figures, reasons, errors > 6 ? $sformatf("; %0d errors", errors) : "");
    end
  endtask

  task automatic give_up(string why);
    fail(why);
    summary();
    $error("window run stopped: %s", why);
    $finish;
  endtask

  // Counters after the run
  task automatic check_counter(string name, logic [15:0] address, int expected, output logic [31:0] value);
    register_read(address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, %0d expected", name, value, expected));
  endtask

  task automatic check_counters(bit with_close);
    logic [31:0] value;
    check_counter("CNT_REQUESTS", 16'h0140, taken_total, value);
    check_counter("CNT_POSTED", 16'h0144, 2, value);
    check_counter("CNT_RING_FULL", 16'h0148, taken_d + taken_q, cnt_ring_full);
    check_counter("CNT_UNMAPPED", 16'h014C, 0, value);
    check_counter("CNT_REFUSED", 16'h0150, 0, value);
    check_counter("CNT_RESPONSES", 16'h0154, 1, value);
    check_counter("CNT_UNEXPECTED", 16'h0158, 0, value);
    check_counter("CNT_AUTO", 16'h015C, with_close ? 1 : 0, value);
    counters_read = 1'b1;
  endtask

  // Reset of both domains
  task automatic reset_block();
    @(negedge core_clk);
    offers.delete();
    pr_taken = 1'b0;
    cq_pending = 1'b0;
    fw_ready = 1'b1;
    live = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    live = 1'b1;
    access_abort = 1'b0;
    foreach (wdata_written[word]) wdata_written[word] = 32'd0;
  endtask

  task automatic wait_relative(int target);
    while (relative() < target)
      @(negedge core_clk);
  endtask

  task automatic run_scenario(string name, int leading, int trailing, int pause_after);
    int stall_cycles, limit, release_cycle;
    bit with_close;
    scenario = name;
    with_close = name == "close";
    clear_scenario();
    reset_block();
    program_tables();
    $display("scenario %s: tables written by core cycle %0d", name, cycle);

    // Guest 14's ring filled
    offer(KIND_SETUP, DEVICE_Q, GROUP_Q_POSTED, 1'b1);
    limit = int'(cycle) + 200;
    while (!q_posted && int'(cycle) < limit)
      @(negedge core_clk);
    if (!q_posted)
      give_up("Q's first descriptor not taken");
    repeat (20) @(negedge core_clk);

    // Stall on fw_ and G's last request
    fw_ready = 1'b0;
    stalled = 1'b1;
    offer(KIND_A, DEVICE_A, GROUP_G, 1'b1);
    limit = int'(cycle) + 200;
    while (!a_taken && int'(cycle) < limit)
      @(negedge core_clk);
    if (!a_taken)
      give_up("G's last request not taken");

    read_waiting = 1'b1;
    fork
      begin
        wait_relative(read_at);
        ring_read_start();
      end
    join_none
    wait_relative(CQ_AT);
    cq_pending = 1'b1;

    // D, dropped at its disabled ring
    // Without a close, the 1,023rd D after G brings the next number round to G's own. A pause
    // there holds the numbers still long enough for a held response to retry and meet its
    // bank, which a stream that runs on past the wrap would not.
    wait_relative(D_AT);
    for (int i = 0; i < leading; i++) begin
      offer(KIND_D, DEVICE_D, GROUP_D, 1'b0);
      if (i + 1 == pause_after && pause_after < leading)
        offers.push_back('{kind: KIND_PAUSE, word: 128'(WRAP_PAUSE)});
    end
    offered = leading;
    offered_text = $sformatf("%0d D", leading);
    if (pause_after > 0 && pause_after < leading)
      offered_text = $sformatf("%0d D, a pause of %0d cycles after %0d", leading, WRAP_PAUSE, pause_after);

    // Q's last request, dropped at its full ring, and D in the bank of its close
    if (with_close) begin
      offer(KIND_Q, DEVICE_Q, GROUP_Q_DROPPED, 1'b1);
      for (int i = 0; i < trailing; i++)
        offer(KIND_D, DEVICE_D, close_bank_groups[i % close_bank_groups.size()], 1'b0);
      offered += 1 + trailing;
      offered_text = $sformatf("%0d D, Q, %0d D in its bank", leading, trailing);
    end

    stall_cycles = offered + (pause_after > 0 && pause_after < leading ? WRAP_PAUSE : 0) + STALL_MARGIN;
    wait_relative(D_AT + stall_cycles);
    stalled_taken_d = taken_d;
    stalled_taken_q = taken_q;
    stall_ended_low = ready_low;
    $display("scenario %s: %0d of %0d taken in %0d cycles with fw_ready at 0", name, taken_d + taken_q, offered,
             stall_cycles);

    // Recovery
    // G's descriptor goes at the first edge, then its response and the read's acknowledge, and
    // ingest must take every request still offered.
    stalled = 1'b0;
    recovering = 1'b1;
    fw_ready = 1'b1;
    release_cycle = relative();
    limit = int'(cycle) + RECOVERY_LIMIT;
    while (!(g_posted && g_responses > 0 && !read_waiting && offers.size() == 0 &&
             (!with_close || q_responses > 0) && int'(cycle) - last_take > DRAIN_CYCLES) &&
           int'(cycle) < limit)
      @(negedge core_clk);
    if (!g_posted)
      fail("G's descriptor never taken");
    else if (g_taken_cycle != release_cycle + 1)
      fail($sformatf("G's descriptor taken at cycle %0d, %0d cycles after fw_ready rose", g_taken_cycle,
                     g_taken_cycle - release_cycle));
    if (g_responses == 0)
      fail("G's response never sent");
    if (read_waiting)
      fail("ring read never acknowledged");
    if (offers.size() > 0)
      fail($sformatf("%0d requests never taken", offers.size()));
    if (with_close && q_responses == 0)
      fail("Q's dropped group never answered");

    // Ring read result and counters, once the port is free
    limit = int'(cycle) + 200;
    while (!read_done && !read_waiting && int'(cycle) < limit)
      @(negedge core_clk);
    if (read_done) begin
      for (int word = 0; word < 4; word++)
        register_read(16'h0020 + 16'(4 * word), ring_read[32*word +: 32]);
      if (ring_read[57:0] !== RING_A || ring_read[80:64] !== 17'd1 || ring_read[112:96] !== 17'd0)
        fail($sformatf("ring read returns base %h, tail %0d, head %0d; tail 1 expected", ring_read[57:0],
                       ring_read[80:64], ring_read[112:96]));
      check_counters(with_close);
    end else begin
      access_abort = 1'b1;
      repeat (4) @(negedge reg_clk);
    end
    summary();
  endtask

  // Run
  string selected = "both";
  int close_leading = 520;
  int close_trailing = 40;
  int no_close = 1100;
  int wrap_at = 1023;

  initial begin : run
    void'($value$plusargs("scenario=%s", selected));
    void'($value$plusargs("leading=%d", close_leading));
    void'($value$plusargs("trailing=%d", close_trailing));
    void'($value$plusargs("no_close=%d", no_close));
    void'($value$plusargs("wrap_at=%d", wrap_at));
    void'($value$plusargs("read_at=%d", read_at));
    if (!(selected inside {"both", "close", "no-close"}) || read_at < 0) begin
      $display("WINDOW FAIL: scenario %s, read_at %0d: options refused", selected, read_at);
      $error("window run refused its options");
      $finish;
    end
    pick_close_bank_groups();
    if (selected != "no-close")
      run_scenario("close", close_leading, close_trailing, 0);
    if (selected != "close")
      run_scenario("no-close", no_close, 0, wrap_at);
    if (total_failed > 0)
      $error("window run failed in %0d scenarios", total_failed);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    give_up("watchdog: the run took 200 us");
  end

endmodule
