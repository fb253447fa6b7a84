// Self-checking top-level testbench of the page-request queue router
`timescale 1ns/1ps

module prq_tb;
  import prq_tb_pkg::*;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic pr_valid = 1'b0;
  logic [127:0] pr_data = '0;
  wire pr_ready;
  wire rp_valid;
  wire [63:0] rp_data;
  logic rp_ready = 1'b0;
  wire fw_valid;
  wire [63:0] fw_addr;
  wire [255:0] fw_data;
  logic fw_ready = 1'b0;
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
  logic evt_ready = 1'b0;

  prq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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

  // Run options
  real period_ns = 1.111;
  real timeout_us = 2000.0;
  string test_name = "workload";
  string case_dir = "tests/cases/";
  bit loaded = 1'b0;

  // Case files
  logic [PR_W-1:0] pr_mem [PR_LINES];
  logic [CQ_W-1:0] cq_mem [CQ_LINES];
  logic [FW_W-1:0] fw_mem [FW_LINES];
  logic [RP_W-1:0] rp_mem [RP_LINES];
  logic [EVT_W-1:0] evt_mem [EVT_LINES];
  logic [CTL_W-1:0] ctl_mem [CTL_LINES];
  int pr_lines, cq_lines, fw_lines, rp_lines, evt_lines, ctl_lines;
  int pr_total, fw_total;

  // Progress counters
  int unsigned cycle = 0;
  int unsigned reg_cycle = 0;
  int unsigned last_progress = 0;
  int pr_done = 0;
  int pr_handshakes = 0;
  int cq_done = 0;
  int fw_done = 0;
  int rp_handshakes = 0;
  int rp_prefix = 0;
  int evt_prefix = 0;
  int evt_handshakes = 0;
  int ctl_done = 0;
  bit rp_seen [RP_LINES];
  bit evt_seen [EVT_LINES];
  int pr_edge [];
  int fw_edge [];
  int cq_edge [CQ_LINES];
  int guest_posts [128];
  int guest_posts_prev [128];
  int tail_snapshot [128];

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    if (errors == 40)
      finish_bench("too many errors");
  endtask

  task automatic finish_bench(string why);
    if (finished)
      return;
    finished = 1'b1;
    $display("compared %0d descriptors, %0d responses, %0d events and %0d register reads", fw_done, rp_handshakes,
             evt_handshakes, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (%s)", errors, why);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #2.5 reg_clk = ~reg_clk;

  // Case loading
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    for (int i = 0; i < PR_LINES; i++) pr_mem[i] = '1;
    for (int i = 0; i < CQ_LINES; i++) cq_mem[i] = '1;
    for (int i = 0; i < FW_LINES; i++) fw_mem[i] = '1;
    for (int i = 0; i < RP_LINES; i++) rp_mem[i] = '1;
    for (int i = 0; i < EVT_LINES; i++) evt_mem[i] = '1;
    for (int i = 0; i < CTL_LINES; i++) ctl_mem[i] = '1;
    $readmemh({case_dir, test_name, "_pr.hex"}, pr_mem);
    $readmemh({case_dir, test_name, "_cq.hex"}, cq_mem);
    $readmemh({case_dir, test_name, "_fw.hex"}, fw_mem);
    $readmemh({case_dir, test_name, "_rp.hex"}, rp_mem);
    $readmemh({case_dir, test_name, "_evt.hex"}, evt_mem);
    $readmemh({case_dir, test_name, "_ctl.hex"}, ctl_mem);
    pr_lines = PR_LINES;
    for (int i = PR_LINES - 1; i >= 0; i--) if (pr_mem[i][PR_W-8+F_END]) pr_lines = i;
    cq_lines = CQ_LINES;
    for (int i = CQ_LINES - 1; i >= 0; i--) if (cq_mem[i][CQ_W-8+F_END]) cq_lines = i;
    fw_lines = FW_LINES;
    for (int i = FW_LINES - 1; i >= 0; i--) if (fw_mem[i][383-7+F_END]) fw_lines = i;
    rp_lines = RP_LINES;
    for (int i = RP_LINES - 1; i >= 0; i--) if (rp_mem[i][RP_W-8+F_END]) rp_lines = i;
    evt_lines = EVT_LINES;
    for (int i = EVT_LINES - 1; i >= 0; i--) if (evt_mem[i][EVT_W-8+F_END]) evt_lines = i;
    ctl_lines = CTL_LINES;
    for (int i = CTL_LINES - 1; i >= 0; i--) if (ctl_mem[i][CTL_W-8+F_END] && ctl_mem[i][CTL_W-1:CTL_W-8] == 8'hFF) ctl_lines = i;
    pr_total = 0;
    for (int i = 0; i < pr_lines; i++) pr_total += 1 + int'(pr_mem[i][159:128]);
    fw_total = 0;
    for (int i = 0; i < fw_lines; i++) fw_total += fw_entries(i);
    pr_edge = new[pr_total + 1];
    fw_edge = new[fw_total + 1];
    foreach (pr_edge[i]) pr_edge[i] = -1;
    foreach (fw_edge[i]) fw_edge[i] = -1;
    foreach (cq_edge[i]) cq_edge[i] = -1;
    foreach (guest_posts[i]) guest_posts[i] = 0;
    $display("case %s: %0d requests, %0d guest responses, %0d descriptors, %0d responses, %0d events, %0d control steps, core period %0.3f ns",
             test_name, pr_total, cq_lines, fw_total, rp_lines, evt_lines, ctl_lines, period_ns);
    loaded = 1'b1;
    if (ctl_lines == 0) begin
      fail($sformatf("no control steps for test %s under %s", test_name, case_dir));
      finish_bench("missing case");
    end
  end

  function automatic int fw_entries(int line);
    if (fw_mem[line][376 + F_RUN])
      return int'(fw_mem[line][339:320]);
    return 1;
  endfunction

  // Expected descriptor of one entry of a line, runs expanded
  task automatic fw_expected(input int line, input int sub, output logic [63:0] address,
                             output logic [255:0] data, output int guest, output int request);
    logic [FW_W-1:0] record;
    logic [63:0] base, offset, slot;
    int log2;
    int unsigned count;
    record = fw_mem[line];
    base = record[447:384];
    guest = int'(record[375:368]);
    log2 = int'(record[367:360]);
    request = int'(record[359:340]);
    address = record[319:256];
    data = record[255:0];
    if (!record[376 + F_RUN] || sub == 0)
      return;
    offset = address - base;
    slot = (offset >> 5) + 64'(sub);
    address = base + ((slot & ((64'd1 << log2) - 1)) << 5);
    data[59] = record[59] ^ slot[log2];
    count = int'(record[58:51]) + sub;
    data[58:51] = count > 255 ? 8'd255 : 8'(count);
    data[115:64] = record[115:64] + 52'(sub);
    request += sub;
  endtask

  // Triggers
  function automatic bit triggered(int kind, int value);
    case (kind)
      T_NONE: return 1'b1;
      T_PR:   return pr_done >= value;
      T_FW:   return fw_done >= value;
      T_RP:   return value < rp_lines && rp_seen[value];
      T_CQ:   return cq_done >= value;
      T_CTL:  return ctl_done >= value;
      T_EVT:  return value < evt_lines && evt_seen[value];
      T_RPN:  return rp_handshakes >= value;
      default: return 1'b0;
    endcase
  endfunction

  // Ready patterns
  int ready_mode [3] = '{RDY_LOW, RDY_LOW, RDY_LOW};
  logic [63:0] ready_param [3] = '{64'd0, 64'd0, 64'd0};
  logic [31:0] ready_state [3] = '{32'd1, 32'd1, 32'd1};
  int ready_low_left [3] = '{0, 0, 0};
  int ready_high_left [3] = '{0, 0, 0};

  function automatic bit next_ready(int link);
    int lo, hi, hmax;
    case (ready_mode[link])
      RDY_LOW: return 1'b0;
      RDY_HIGH: return 1'b1;
      RDY_RANDOM: begin
        ready_state[link] = xorshift(ready_state[link]);
        return ready_state[link][7:0] < ready_param[link][7:0];
      end
      default: begin
        if (ready_low_left[link] == 0 && ready_high_left[link] == 0) begin
          lo = int'(ready_param[link][15:0]);
          hi = int'(ready_param[link][31:16]);
          hmax = int'(ready_param[link][39:32]);
          ready_state[link] = xorshift(ready_state[link]);
          ready_low_left[link] = lo + int'(ready_state[link] % (hi - lo + 1));
          ready_state[link] = xorshift(ready_state[link]);
          ready_high_left[link] = 1 + int'(ready_state[link] % hmax);
        end
        if (ready_low_left[link] > 0) begin
          ready_low_left[link]--;
          return 1'b0;
        end
        ready_high_left[link]--;
        return 1'b1;
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    fw_ready <= next_ready(0);
    rp_ready <= next_ready(1);
  end

  always @(negedge reg_clk)
    evt_ready <= next_ready(2);

  // Reset bookkeeping
  int unsigned core_assert_cycle = 0;
  int unsigned reg_assert_cycle = 0;
  int unsigned reg_release_cycle = 0;
  int sweep_left = 0;
  bit ready_watch = 1'b0;
  int ready_edges = 0;
  int ready_limit = 0;
  bit core_checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  realtime core_assert_time = 0;
  realtime core_ready_time = 0;
  realtime reset_assert_time = 0;

  // The bookkeeping is kept by the task that drives the resets, so that a monitor running at the same
  // instant already sees it.
  task automatic assert_resets(bit core, bit register);
    if (core) begin
      core_assert_cycle = cycle;
      core_assert_time = $realtime;
      core_ready_time = 1.0e12;
      core_rst_n = 1'b0;
    end
    if (register) begin
      reg_assert_cycle = reg_cycle;
      reg_rst_n = 1'b0;
    end
  endtask

  // The sweep's 256 cycles start once the synchronized reset is released, two edges after core_rst_n
  // rises, or at once when test_mode rises during a reset. The ready flops follow one edge later, and the
  // monitor sees them at the edge after that.
  task automatic core_released(int sync_edges);
    sweep_left = 256;
    core_ready_time = $realtime + 256.0 * period_ns;
    ready_watch = 1'b1;
    ready_edges = 0;
    ready_limit = sync_edges + 256 + 2;
  endtask

  task automatic release_resets(bit core, bit register);
    if (core) begin
      core_released(2);
      core_rst_n = 1'b1;
    end
    if (register) begin
      reg_release_cycle = reg_cycle;
      reg_rst_n = 1'b1;
    end
  endtask

  // Request driver
  bit abort_pr = 1'b0;
  int pr_resume = 0;
  int cq_resume = 0;
  bit pr_taken = 1'b0;
  int pr_line = 0;
  int pr_repeat = 0;
  int pr_item = 0;
  int pr_gap_left = 0;
  int pr_state = 0;  // 0 wait trigger, 1 gap, 2 offer

  task automatic pr_offer();
    logic [127:0] data;
    data = pr_mem[pr_line][127:0];
    data[87:36] = data[87:36] + 52'(pr_repeat);
    pr_data <= data;
    pr_valid <= 1'b1;
    pr_state = 2;
  endtask

  task automatic pr_enter_gap();
    int gap;
    gap = int'(pr_mem[pr_line][183:160]);
    if (gap == 0) begin
      pr_offer();
    end else begin
      pr_valid <= 1'b0;
      pr_gap_left = gap;
      pr_state = 1;
    end
  endtask

  task automatic pr_advance();
    pr_done++;
    pr_item++;
    if (pr_repeat < int'(pr_mem[pr_line][159:128])) begin
      pr_repeat++;
      pr_enter_gap();
    end else begin
      pr_repeat = 0;
      pr_line++;
      pr_state = 0;
      pr_valid <= 1'b0;
    end
  endtask

  always @(negedge core_clk) begin
    int line_start;
    if (loaded && !finished) begin
      if (pr_taken) begin
        pr_taken = 1'b0;
        pr_advance();
      end
      if (abort_pr) begin
        abort_pr = 1'b0;
        line_start = pr_item - pr_repeat;
        if (line_start < pr_resume) begin
          while (pr_line < pr_lines && line_start < pr_resume) begin
            line_start += int'(pr_mem[pr_line][159:128]) + 1;
            pr_line++;
          end
          pr_done += line_start - pr_item;
          pr_item = line_start;
          pr_repeat = 0;
          pr_state = 0;
          pr_valid <= 1'b0;
        end
      end
      if (pr_line < pr_lines) begin
        case (pr_state)
          0: if (triggered(int'(pr_mem[pr_line][215:208]), int'(pr_mem[pr_line][207:184])))
               pr_enter_gap();
          1: begin
            pr_gap_left--;
            if (pr_gap_left == 0)
              pr_offer();
          end
          default: ;
        endcase
      end
    end
  end

  // Guest response driver
  bit abort_cq = 1'b0;
  bit cq_taken = 1'b0;
  int cq_line = 0;
  int cq_gap_left = 0;
  int cq_state = 0;

  task automatic cq_offer();
    cq_data <= cq_mem[cq_line][95:0];
    cq_valid <= 1'b1;
    cq_state = 2;
  endtask

  task automatic cq_enter_gap();
    int gap;
    gap = int'(cq_mem[cq_line][151:128]);
    if (gap == 0) begin
      cq_offer();
    end else begin
      cq_valid <= 1'b0;
      cq_gap_left = gap;
      cq_state = 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (loaded && !finished) begin
      if (cq_taken) begin
        cq_taken = 1'b0;
        cq_done++;
        cq_line++;
        cq_state = 0;
        cq_valid <= 1'b0;
      end
      if (abort_cq) begin
        abort_cq = 1'b0;
        if (cq_line < cq_resume) begin
          cq_done += cq_resume - cq_line;
          cq_line = cq_resume;
          cq_state = 0;
          cq_valid <= 1'b0;
        end
      end
      if (cq_line < cq_lines) begin
        case (cq_state)
          0: if (triggered(int'(cq_mem[cq_line][183:176]), int'(cq_mem[cq_line][175:152])))
               cq_enter_gap();
          1: begin
            cq_gap_left--;
            if (cq_gap_left == 0)
              cq_offer();
          end
          default: ;
        endcase
      end
    end
  end

  // Output monitors on core_clk
  int fw_line = 0;
  int fw_sub = 0;
  bit fw_prev_valid = 1'b0;
  bit fw_prev_taken = 1'b0;
  logic [63:0] fw_prev_addr;
  logic [255:0] fw_prev_data;
  int fw_load_edge = 0;
  int max_latency = -1;
  bit rp_prev_valid = 1'b0;
  bit rp_prev_taken = 1'b0;
  logic [63:0] rp_prev_data;
  int rp_load_edge = 0;
  int max_bank_wait = -1;
  int bound_mark_edge = -1;
  int window_start_cycle, window_end_cycle;
  int window_start_requests, window_end_requests;
  int window_start_responses, window_end_responses;

  task automatic skip_optional_block();
    while (fw_line < fw_lines && fw_mem[fw_line][376 + F_OPT]) begin
      fw_done += fw_entries(fw_line) - fw_sub;
      fw_sub = 0;
      fw_line++;
    end
  endtask

  task automatic fw_taken();
    logic [63:0] address;
    logic [255:0] data;
    int guest, request;
    bit matched;
    matched = 1'b0;
    while (!matched) begin
      if (fw_line >= fw_lines) begin
        fail($sformatf("descriptor beyond the expected ones: fw_addr %h fw_data %h", fw_addr, fw_data));
        return;
      end
      fw_expected(fw_line, fw_sub, address, data, guest, request);
      if (fw_addr === address && fw_data === data) begin
        matched = 1'b1;
      end else if (fw_mem[fw_line][376 + F_OPT]) begin
        skip_optional_block();
      end else begin
        fail($sformatf("descriptor %0d: expected fw_addr %h fw_data %h, seen fw_addr %h fw_data %h",
                       fw_done, address, data, fw_addr, fw_data));
        matched = 1'b1;
      end
    end
    fw_edge[fw_done] = int'(cycle);
    if (request < pr_total && pr_edge[request] >= 0 && fw_load_edge - pr_edge[request] > max_latency)
      max_latency = fw_load_edge - pr_edge[request];
    guest_posts[guest]++;
    fw_done++;
    fw_sub++;
    if (fw_sub >= fw_entries(fw_line)) begin
      fw_sub = 0;
      fw_line++;
    end
  endtask

  task automatic rp_taken();
    int found, after, cq_index, bound, wait_cycles, from_edge;
    found = -1;
    for (int i = rp_prefix; i < rp_lines && found < 0; i++)
      if (!rp_seen[i] && rp_mem[i][63:0] === rp_data)
        found = i;
    if (found < 0) begin
      fail($sformatf("response not expected, or seen twice: rp_data %h", rp_data));
      return;
    end
    rp_seen[found] = 1'b1;
    while (rp_prefix < rp_lines && rp_seen[rp_prefix])
      rp_prefix++;
    after = int'(rp_mem[found][119:96]);
    cq_index = int'(rp_mem[found][95:72]);
    bound = int'(rp_mem[found][71:64]);
    if (after != 'hFFFFFF) begin
      if (after >= fw_done || fw_edge[after] < 0)
        fail($sformatf("response %h left before its group's last descriptor %0d was taken", rp_data, after));
      else if (fw_edge[after] >= rp_load_edge)
        fail($sformatf("response %h valid at edge %0d, last descriptor taken at edge %0d",
                       rp_data, rp_load_edge, fw_edge[after]));
    end
    // the bound counts from a guest response, a request, or the last bound mark
    from_edge = -1;
    if (cq_index != 'hFFFFFF)
      case (cq_index >> 22)
        0: from_edge = cq_edge[cq_index];
        2: from_edge = pr_edge[cq_index & 'h3FFFFF];
        3: from_edge = bound_mark_edge;
        default: ;
      endcase
    if (bound != 0 && from_edge >= 0) begin
      wait_cycles = rp_load_edge - from_edge;
      if (wait_cycles > max_bank_wait)
        max_bank_wait = wait_cycles;
      if (wait_cycles > bound)
        fail($sformatf("response %h took %0d cycles from cq_ to rp_, bound %0d", rp_data, wait_cycles, bound));
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (loaded && !finished) begin
      // requests and guest responses taken
      if (pr_valid && pr_ready === 1'b1) begin
        pr_taken = 1'b1;
        pr_handshakes++;
        if (pr_item < pr_total)
          pr_edge[pr_item] = int'(cycle);
        last_progress = cycle;
      end
      if (cq_valid && cq_ready === 1'b1) begin
        cq_taken = 1'b1;
        cq_edge[cq_line] = int'(cycle);
        last_progress = cycle;
      end

      // descriptors
      // a reset may withdraw a beat
      if (core_rst_n && fw_prev_valid && !fw_prev_taken
          && (fw_valid !== 1'b1 || fw_addr !== fw_prev_addr || fw_data !== fw_prev_data))
        fail("fw_ beat changed or withdrawn before it was taken");
      if (fw_valid === 1'b1 && (!fw_prev_valid || fw_prev_taken))
        fw_load_edge = int'(cycle) - 1;
      if (fw_valid === 1'b1 && fw_ready) begin
        fw_taken();
        last_progress = cycle;
      end
      fw_prev_valid = fw_valid === 1'b1;
      fw_prev_taken = fw_valid === 1'b1 && fw_ready;
      fw_prev_addr = fw_addr;
      fw_prev_data = fw_data;

      // root-port responses
      if (core_rst_n && rp_prev_valid && !rp_prev_taken && (rp_valid !== 1'b1 || rp_data !== rp_prev_data))
        fail("rp_ beat changed or withdrawn before it was taken");
      if (rp_valid === 1'b1 && (!rp_prev_valid || rp_prev_taken))
        rp_load_edge = int'(cycle) - 1;
      if (rp_valid === 1'b1 && rp_ready) begin
        rp_handshakes++;
        rp_taken();
        last_progress = cycle;
      end
      rp_prev_valid = rp_valid === 1'b1;
      rp_prev_taken = rp_valid === 1'b1 && rp_ready;
      rp_prev_data = rp_data;

      // reset and sweep
      if (!core_rst_n && !test_mode && cycle - core_assert_cycle >= 4) begin
        core_checks_on = 1'b1;
        if (fw_valid !== 1'b0 || rp_valid !== 1'b0)
          fail($sformatf("fw_valid %b rp_valid %b during core reset", fw_valid, rp_valid));
        if (pr_ready !== 1'b0 || cq_ready !== 1'b0)
          fail($sformatf("pr_ready %b cq_ready %b during core reset, %0d edges after it was asserted", pr_ready,
                         cq_ready, cycle - core_assert_cycle));
      end
      if ((core_rst_n || test_mode) && sweep_left > 0) begin
        sweep_left--;
        if (pr_ready !== 1'b0 || cq_ready !== 1'b0)
          fail($sformatf("pr_ready %b cq_ready %b within 256 cycles of the core reset release", pr_ready, cq_ready));
      end
      if (ready_watch) begin
        ready_edges++;
        if (pr_ready === 1'b1 && cq_ready === 1'b1) begin
          ready_watch = 1'b0;
        end else if (ready_edges >= ready_limit) begin
          ready_watch = 1'b0;
          fail($sformatf("pr_ready %b cq_ready %b %0d edges after the core reset release", pr_ready, cq_ready,
                         ready_edges));
        end
      end
      if (core_checks_on && $isunknown({pr_ready, cq_ready, fw_valid, rp_valid}))
        fail($sformatf("unknown control output: pr_ready %b cq_ready %b fw_valid %b rp_valid %b",
                       pr_ready, cq_ready, fw_valid, rp_valid));

      // watchdogs
      if (cycle - last_progress > 40000)
        fail("no progress for 40000 cycles");
      if ($realtime > timeout_us * 1000.0)
        fail("run time limit reached");
      if (cycle - last_progress > 40000 || $realtime > timeout_us * 1000.0)
        finish_bench("watchdog");
    end
  end

  // Event monitor on reg_clk
  bit evt_prev_valid = 1'b0;
  bit evt_prev_taken = 1'b0;
  logic [63:0] evt_prev_data;
  int evt_mark = 0;

  task automatic evt_taken();
    int found;
    found = -1;
    for (int i = evt_prefix; i < evt_lines && found < 0; i++)
      if (!evt_seen[i] && ((evt_data ^ evt_mem[i][63:0]) & evt_mem[i][127:64]) === 64'd0)
        found = i;
    if (found < 0) begin
      fail($sformatf("event not expected, or seen twice: evt_data %h", evt_data));
      return;
    end
    evt_seen[found] = 1'b1;
    while (evt_prefix < evt_lines && evt_seen[evt_prefix])
      evt_prefix++;
  endtask

  // Register master
  bit access_go = 1'b0;
  bit access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  int access_state = 0;  // 0 idle, 1 request, 2 acknowledged, 3 cooling
  bit access_done = 1'b1;
  bit access_acked = 1'b0;
  bit access_abandoned = 1'b0;
  bit access_started = 1'b0;
  logic [31:0] access_rdata;
  int access_start_edge = -1;
  realtime access_drive_time = 0;
  realtime access_ack_time = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n && !test_mode && access_state == 1) begin
      reg_req <= 1'b0;
      access_state = 0;
      access_abandoned = 1'b1;
      access_done = 1'b1;
    end
    case (access_state)
      2: begin
        reg_req <= 1'b0;
        access_state = 3;
      end
      3: access_state = 0;
      default: ;
    endcase
    if (access_state == 0 && access_go && reg_rst_n) begin
      access_go = 1'b0;
      reg_req <= 1'b1;
      reg_write <= access_write;
      reg_addr <= access_addr;
      reg_wdata <= access_wdata;
      access_state = 1;
      access_start_edge = -1;
      access_drive_time = $realtime;
      access_started = 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    guest_posts_prev = guest_posts;
    if (loaded && !finished) begin
      // events
      if (reg_rst_n && core_rst_n && evt_prev_valid && !evt_prev_taken && (evt_valid !== 1'b1 || evt_data !== evt_prev_data))
        fail("evt_ beat changed or withdrawn before it was taken");
      if (evt_valid === 1'b1 && evt_ready) begin
        evt_handshakes++;
        evt_taken();
        last_progress = cycle;
      end
      evt_prev_valid = evt_valid === 1'b1;
      evt_prev_taken = evt_valid === 1'b1 && evt_ready;
      evt_prev_data = evt_data;

      // register port
      if (access_state == 1 && access_start_edge < 0)
        access_start_edge = int'(reg_cycle);
      if (reg_ack === 1'b1 && reg_checks_on && reg_rst_n) begin
        if (access_state != 1) begin
          fail("reg_ack without an access in progress, or longer than one cycle");
        end else begin
          access_rdata = reg_rdata;
          // the acknowledge was loaded at the previous edge
          access_ack_time = $realtime - 5.0;
          access_acked = 1'b1;
          access_state = 2;
          access_done = 1'b1;
          last_progress = cycle;
          if (reg_domain(access_addr)) begin
            if (access_start_edge - int'(reg_release_cycle) >= 4 && int'(reg_cycle) - access_start_edge != 2)
              fail($sformatf("register %h acknowledged %0d cycles after the request, not 2",
                             access_addr, int'(reg_cycle) - access_start_edge));
          end else if (core_register(access_addr)) begin
            if (access_ack_time > core_assert_time + 0.001 && access_ack_time < core_ready_time)
              fail($sformatf("core register %h acknowledged while the core is in reset or sweeping (reset at %0.3f ns, sweep ends at %0.3f ns)",
                             access_addr, core_assert_time, core_ready_time));
            if (access_write && (access_addr & 16'hFFFC) == A_TABLE_CMD)
              tail_snapshot = guest_posts_prev;
          end
        end
      end

      // reset
      if (!reg_rst_n && !test_mode && reg_cycle - reg_assert_cycle >= 4) begin
        reg_checks_on = 1'b1;
        if (evt_valid !== 1'b0 || reg_ack !== 1'b0)
          fail($sformatf("evt_valid %b reg_ack %b during register reset", evt_valid, reg_ack));
      end
      if (reg_checks_on && $isunknown({reg_ack, evt_valid}))
        fail($sformatf("unknown control output: reg_ack %b evt_valid %b", reg_ack, evt_valid));
    end
  end

  task automatic start_access(bit write, logic [15:0] address, logic [31:0] data);
    while (!access_done || access_go || access_state != 0)
      @(negedge reg_clk);
    access_write = write;
    access_addr = address;
    access_wdata = data;
    access_done = 1'b0;
    access_acked = 1'b0;
    access_abandoned = 1'b0;
    access_started = 1'b0;
    access_go = 1'b1;
  endtask

  task automatic wait_access();
    while (!access_done)
      @(negedge reg_clk);
  endtask

  // Control sequence
  bit nb_acked_before_reset = 1'b0;
  bit nb_acked = 1'b0;
  realtime nb_ack_time = 0;
  logic [7:0] op;
  int kind, value, gap;
  logic [63:0] a, b, c;

  int reads_checked = 0;

  task automatic check_read(logic [31:0] data);
    int check, guest, p1, p2, expected_value;
    logic [31:0] expected, other;
    nb_acked_before_reset = nb_acked && nb_ack_time <= reset_assert_time + 0.001;
    reads_checked++;
    check = int'(c[63:56]);
    guest = int'(c[55:48]);
    p1 = int'(c[47:24]);
    p2 = int'(c[23:0]);
    expected = b[31:0];
    other = b[63:32];
    case (check)
      CHK_EXACT:
        if ((data & other) !== (expected & other))
          fail($sformatf("read %h: expected %h (mask %h), seen %h", a[15:0], expected, other, data));
      CHK_EITHER:
        if (data !== expected && data !== other)
          fail($sformatf("read %h: expected %h or %h, seen %h", a[15:0], expected, other, data));
      CHK_EVT_DIFF: begin
        expected_value = p1 - (evt_handshakes - evt_mark);
        $display("events kept %0d, dropped %0d of %0d", evt_handshakes - evt_mark, data, p1);
        if (data !== 32'(expected_value) || int'(data) < p2)
          fail($sformatf("read %h: expected %0d dropped events (at least %0d), seen %0d", a[15:0], expected_value, p2, data));
      end
      CHK_TAIL: begin
        $display("ring read of guest %0d: tail %0d, descriptors taken before the acknowledge %0d", guest, data[16:0],
                 tail_snapshot[guest]);
        if (int'(data[16:0]) < p2 || int'(data[16:0]) > p1)
          fail($sformatf("tail %0d outside %0d to %0d", data[16:0], p2, p1));
        if (int'(data[16:0]) > tail_snapshot[guest])
          fail($sformatf("tail %0d acknowledged when only %0d descriptors had been taken", data[16:0], tail_snapshot[guest]));
      end
      CHK_ACK_DEP:
        if (data !== (nb_acked_before_reset ? expected : other))
          fail($sformatf("read %h: expected %h (access acknowledged before the reset: %b), seen %h", a[15:0],
                         nb_acked_before_reset ? expected : other, nb_acked_before_reset, data));
      CHK_ACK_DEP_EITHER:
        if (data !== expected && (nb_acked_before_reset || data !== other))
          fail($sformatf("read %h: expected %h%s, seen %h", a[15:0], expected,
                         nb_acked_before_reset ? "" : $sformatf(" or %h", other), data));
      default: fail("unknown read check");
    endcase
  endtask

  task automatic do_reset();
    realtime target;
    if (c[63:32] != 0) begin
      while (!access_started)
        @(negedge reg_clk);
      target = access_drive_time + real'(c[63:32]) / 1000.0;
      if (target > $realtime)
        #(target - $realtime);
    end
    if (c[0]) begin
      pr_resume = int'(a[31:8]);
      cq_resume = int'(a[55:32]);
      abort_pr = 1'b1;
      abort_cq = 1'b1;
    end
    reset_assert_time = $realtime;
    assert_resets(a[0], a[1]);
    #(real'(b) / 1000.0);
    release_resets(a[0], a[1]);
  endtask

  // With test_mode at 1 the synchronized resets stay inactive: raising it during a core reset releases the
  // core at once, and reset pulses while it is 1 reset nothing.
  task automatic do_test_mode();
    @(negedge core_clk);
    if (a[0]) begin
      reset_assert_time = $realtime;
      assert_resets(1'b1, 1'b0);
      #(real'(b) / 1000.0);
      test_mode = 1'b1;
      core_released(0);
      #(real'(c) / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      test_mode = 1'b1;
      #10;
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(real'(b) / 1000.0);
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      #10;
    end
    test_mode = 1'b0;
  endtask

  // Optional results below the given limits that have not appeared are given up
  task automatic drop_optional(int fw_limit, int rp_limit, int evt_limit);
    if (fw_line < fw_lines && fw_done < fw_limit && fw_mem[fw_line][376 + F_OPT])
      skip_optional_block();
    for (int i = rp_prefix; i < rp_lines && i < rp_limit; i++)
      if (rp_mem[i][RP_W-8+F_OPT]) rp_seen[i] = 1'b1;
    while (rp_prefix < rp_lines && rp_seen[rp_prefix])
      rp_prefix++;
    for (int i = evt_prefix; i < evt_lines && i < evt_limit; i++)
      if (evt_mem[i][EVT_W-8+F_OPT]) evt_seen[i] = 1'b1;
    while (evt_prefix < evt_lines && evt_seen[evt_prefix])
      evt_prefix++;
  endtask

  task automatic final_checks();
    if (pr_line < pr_lines)
      fail($sformatf("requests left unsent: %0d of %0d taken", pr_done, pr_total));
    if (cq_line < cq_lines)
      fail($sformatf("guest responses left unsent: %0d of %0d taken", cq_done, cq_lines));
    drop_optional(fw_total, rp_lines, evt_lines);
    if (fw_line < fw_lines) begin
      fail($sformatf("descriptors missing: %0d of %0d taken", fw_done, fw_total));
    end
    for (int i = 0; i < rp_lines; i++)
      if (!rp_seen[i]) fail($sformatf("response %0d never seen: %h", i, rp_mem[i][63:0]));
    for (int i = 0; i < evt_lines; i++)
      if (!evt_seen[i]) fail($sformatf("event %0d never seen: %h", i, evt_mem[i][63:0]));
  endtask

  initial begin : control
    wait (loaded);
    for (int line = 0; line < ctl_lines; line++) begin
      op = ctl_mem[line][255:248];
      kind = int'(ctl_mem[line][247:240]);
      value = int'(ctl_mem[line][239:216]);
      gap = int'(ctl_mem[line][215:192]);
      a = ctl_mem[line][191:128];
      b = ctl_mem[line][127:64];
      c = ctl_mem[line][63:0];
      while (!triggered(kind, value))
        @(negedge core_clk);
      repeat (gap) @(negedge core_clk);
      case (int'(op))
        OP_WRITE: begin
          start_access(1'b1, a[15:0], b[31:0]);
          if (!c[0]) begin
            wait_access();
            if (!access_acked)
              fail($sformatf("write %h abandoned", a[15:0]));
          end
        end
        OP_READ: begin
          start_access(1'b0, a[15:0], 32'd0);
          wait_access();
          if (!access_acked)
            fail($sformatf("read %h abandoned", a[15:0]));
          else
            check_read(access_rdata);
        end
        OP_WAIT_ACCESS: begin
          wait_access();
          nb_acked = access_acked;
          nb_ack_time = access_ack_time;
          if (a[0] == 1'b0 && !access_acked)
            fail("access abandoned, but it must be acknowledged");
          $display("access %h: %s", access_addr, access_acked ? "acknowledged" : "abandoned");
        end
        OP_NOP: ;
        OP_QUIET: begin
          while (pr_done < int'(a[31:0]) || cq_done < int'(a[63:32]) || fw_done < int'(b[31:0])
                 || rp_prefix < int'(b[63:32]) || evt_prefix < int'(c[31:0]))
            @(negedge core_clk);
          repeat (int'(c[47:32])) @(negedge core_clk);
        end
        OP_READY: begin
          ready_mode[a[1:0]] = int'(b);
          ready_param[a[1:0]] = c;
          ready_state[a[1:0]] = c[63:40] == 0 ? 32'h1234_5679 : {8'h5A, c[63:40]};
          ready_low_left[a[1:0]] = 0;
          ready_high_left[a[1:0]] = 0;
        end
        OP_RESET: do_reset();
        OP_TEST_MODE: do_test_mode();
        OP_DROP_OPTIONAL: drop_optional(int'(c), int'(a), int'(b));
        OP_MARK: begin
          case (int'(a))
            MARK_WINDOW_START: begin
              window_start_cycle = int'(cycle);
              window_start_requests = pr_handshakes;
              window_start_responses = rp_handshakes;
            end
            MARK_WINDOW_END: begin
              window_end_cycle = int'(cycle);
              window_end_requests = pr_handshakes;
              window_end_responses = rp_handshakes;
            end
            MARK_EVENTS: evt_mark = evt_handshakes;
            MARK_GUEST_POSTS: foreach (guest_posts[i]) guest_posts[i] = 0;
            MARK_IDLE_START: $display("FIGURE idle_start_ns %0d", longint'($realtime));
            MARK_IDLE_END: $display("FIGURE idle_end_ns %0d", longint'($realtime));
            MARK_BOUND: bound_mark_edge = int'(cycle);
            default: ;
          endcase
        end
        OP_FIGURES: begin
          $display("window of %0d cycles: %0d requests, %0d responses", window_end_cycle - window_start_cycle,
                   window_end_requests - window_start_requests, window_end_responses - window_start_responses);
          $display("FIGURE requests_per_cycle %0.4f",
                   real'(window_end_requests - window_start_requests) / real'(window_end_cycle - window_start_cycle));
          $display("FIGURE responses_per_cycle %0.4f",
                   real'(window_end_responses - window_start_responses) / real'(window_end_cycle - window_start_cycle));
        end
        OP_LATENCY: $display("FIGURE issue_latency_cycles %0d", max_latency);
        OP_BANK_REPORT: $display("largest bounded wait for rp_: %0d cycles", max_bank_wait);
        OP_FULL_RATE: begin
          $display("requests %0d to %0d taken in %0d cycles", a, b, pr_edge[b] - pr_edge[a] + 1);
          if (pr_edge[a] < 0 || pr_edge[b] - pr_edge[a] != int'(b - a))
            fail($sformatf("requests %0d to %0d were not taken one a cycle: edges %0d and %0d", a, b, pr_edge[a],
                           pr_edge[b]));
        end
        OP_END: begin
          repeat (200) @(negedge core_clk);
          final_checks();
          finish_bench("end of case");
        end
        default: fail($sformatf("unknown control step %h", op));
      endcase
      ctl_done++;
      last_progress = cycle;
      if (finished)
        break;
    end
    if (!finished) begin
      fail("control sequence ended without an end step");
      finish_bench("no end step");
    end
  end

endmodule
