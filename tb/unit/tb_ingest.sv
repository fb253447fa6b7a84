// Ingest: the sweep after reset, every beat through the skid buffer in order with its map
// indices and tracker slot, staging and root-port admission, bubbles, and table command
// dispatch with the acknowledgement of unknown codes, at any served bank count.
`timescale 1ns / 1ps
module tb_ingest #(
  parameter int TRACK_BANKS = prq_pkg::TRACK_BANKS,
  localparam int SLOT_W = prq_pkg::track_slot_width(TRACK_BANKS)
);
  import prq_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  logic             rst;
  logic             pr_valid;
  logic [127:0]     pr_data;
  logic             pr_ready;
  logic             rp_credit_ok;
  logic             admit;
  logic             bubble_req;
  logic             ring_release;
  logic             wr_release;
  logic [1:0]       cnt_requests_inc;
  logic             tbl_valid;
  logic [3:0]       tbl_op;
  logic [7:0]       tbl_index;
  logic [1:0]       tbl_way;
  logic [6:0]       tbl_guest;
  logic [127:0]     tbl_wdata;
  logic             tbl_done;
  logic             sweep_active;
  logic [7:0]       sweep_index;
  logic             core_ready;
  logic             map_wake;
  logic             map_valid;
  logic [35:0]      map_key;
  logic [3:0][7:0]  map_lookup_index;
  logic             map_cmd_valid;
  logic             map_cmd_write;
  logic [1:0]       map_cmd_way;
  logic [7:0]       map_cmd_index;
  logic [79:0]      map_cmd_wdata;
  logic [6:0]       cmd_guest;
  logic [57:0]      cmd_wdata;
  logic             stage2_active;
  logic             trk_req_valid;
  logic [SLOT_W-1:0] trk_req_slot;
  logic [15:0]      trk_req_stream;
  logic [8:0]       trk_req_group;
  logic [19:0]      trk_req_pasid;
  logic             trk_req_last;
  logic [51:0]      req_page;
  logic [3:0]       req_flags;
  logic             req_pasid_present;
  logic             ring_cmd_base;
  logic             ring_cmd_head;
  logic             ring_cmd_read;

  prq_ingest #(
    .TRACK_BANKS (TRACK_BANKS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .pr_valid          (pr_valid),
    .pr_data           (pr_data),
    .pr_ready          (pr_ready),
    .rp_credit_ok      (rp_credit_ok),
    .admit             (admit),
    .bubble_req        (bubble_req),
    .ring_release      (ring_release),
    .wr_release        (wr_release),
    .cnt_requests_inc  (cnt_requests_inc),
    .tbl_valid         (tbl_valid),
    .tbl_op            (tbl_op),
    .tbl_index         (tbl_index),
    .tbl_way           (tbl_way),
    .tbl_guest         (tbl_guest),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .core_ready        (core_ready),
    .map_wake          (map_wake),
    .map_valid         (map_valid),
    .map_key           (map_key),
    .map_lookup_index  (map_lookup_index),
    .map_cmd_valid     (map_cmd_valid),
    .map_cmd_write     (map_cmd_write),
    .map_cmd_way       (map_cmd_way),
    .map_cmd_index     (map_cmd_index),
    .map_cmd_wdata     (map_cmd_wdata),
    .cmd_guest         (cmd_guest),
    .cmd_wdata         (cmd_wdata),
    .stage2_active     (stage2_active),
    .trk_req_valid     (trk_req_valid),
    .trk_req_slot      (trk_req_slot),
    .trk_req_stream    (trk_req_stream),
    .trk_req_group     (trk_req_group),
    .trk_req_pasid     (trk_req_pasid),
    .trk_req_last      (trk_req_last),
    .req_page          (req_page),
    .req_flags         (req_flags),
    .req_pasid_present (req_pasid_present),
    .ring_cmd_base     (ring_cmd_base),
    .ring_cmd_head     (ring_cmd_head),
    .ring_cmd_read     (ring_cmd_read)
  );

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  // scoreboard
  logic [127:0] accepted_beats [$];
  logic [127:0] stage1_beats [$];
  int           release_at [$];
  int           cycle = 0;
  int           outstanding = 0;
  int           admitted = 0;
  logic [SLOT_W-1:0] slot_ones = '0;
  logic [SLOT_W-1:0] slot_zeros = '0;
  int           max_outstanding = 0;
  int           bubbles_seen = 0;
  int           starved_cycles = 0;
  int           commands_done = 0;
  int           unknown_done = 0;
  int           routed_issued = 0;
  logic         rst_q = 1'b1;
  logic         done_seen = 1'b0;

  // stimulus controls
  int   beat_rate = 90;
  int   credit_off = 0;
  int   release_hold = 0;
  int   bubble_rate = 3;
  int   command_rate = 2;

  // history for the one- and two-cycle checks
  logic rp_credit_q = 1'b0;
  logic bubble_q1 = 1'b0;
  logic bubble_q2 = 1'b0;
  logic map_wake_q = 1'b0;

  // table command in progress, as the register agent runs it
  logic       command_active = 1'b0;
  logic [3:0] command_op;
  logic       command_tagged = 1'b0;
  int         command_tags = 0;
  int         command_age = 0;
  int         commands_cut = 0;
  int         issued_at = 0;
  int         answer_at = -1;
  int         stage3_tag_at = -1;
  int         valid_low_edges = 0;
  logic       valid_q1 = 1'b0;
  logic       valid_q2 = 1'b0;

  function automatic logic routed(input logic [3:0] op);
    return op == OP_RMAP_WRITE || op == OP_RMAP_READ || op == OP_RING_BASE || op == OP_RING_HEAD ||
           op == OP_RING_READ;
  endfunction

  function automatic logic unknown(input logic [3:0] op);
    return op == 4'd0 || op > 4'd7;
  endfunction

  always @(negedge clk) begin
    // pr_ready falls at the first edge of the reset
    if (rst) begin
      if ((pr_ready && rst_q) || core_ready)
        fail("ready during reset");
      valid_q1 = 1'b0;
      valid_q2 = 1'b0;
    end else begin
      cycle++;

      // stage 1
      checks++;
      if (admit !== map_valid || cnt_requests_inc !== {1'b0, map_valid})
        fail("admit and the request count follow stage 1");
      if (map_valid || map_cmd_valid) begin
        if (!map_wake_q)
          fail("stage 1 loaded without a wake a cycle ahead");
      end
      if (map_valid) begin
        logic [127:0] beat;
        logic [15:0]  slot;
        logic [47:0]  key;
        beat = accepted_beats.pop_front();
        key  = {12'b0, beat[35:0]};
        if (map_key !== beat[35:0])
          fail("map key");
        for (int way = 0; way < 4; way++)
          if (map_lookup_index[way] !== map_index(key, way))
            fail($sformatf("map index of way %0d", way));
        if (!rp_credit_q)
          fail("admitted without a root-port place");
        if (bubble_q2)
          fail("request in the bubble cycle");
        if (map_cmd_valid)
          fail("request and map command together");
        stage1_beats.push_back(beat);
        outstanding++;
        admitted++;
        release_at.push_back(cycle + $urandom_range(8, 60) + release_hold);
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > STAGING_DEPTH)
          fail("more than 64 staging reservations");
      end
      if (bubble_q2 && !map_valid)
        bubbles_seen++;

      // stage 3, two cycles after stage 1
      if (trk_req_valid) begin
        logic [127:0] beat;
        logic [15:0]  slot;
        beat = stage1_beats.pop_front();
        slot = track_slot(beat[96:88], beat[15:0], SLOT_W);
        checks++;
        if (trk_req_stream !== beat[15:0] || trk_req_pasid !== beat[35:16] || req_page !== beat[87:36] ||
            trk_req_group !== beat[96:88] || trk_req_last !== beat[97] || req_flags !== beat[101:98] ||
            req_pasid_present !== beat[102] || trk_req_slot !== slot[SLOT_W-1:0] || slot >> SLOT_W != '0)
          fail("request fields at stage 3");
        slot_ones  = slot_ones | trk_req_slot;
        slot_zeros = slot_zeros | ~trk_req_slot;
        if (ring_cmd_base || ring_cmd_head || ring_cmd_read)
          fail("request and ring command together");
      end

      // table commands
      if (map_cmd_valid) begin
        command_tags++;
        checks++;
        if (command_tagged)
          fail("second tag for one command");
        command_tagged = 1'b1;
        if (!command_active || !(command_op == OP_RMAP_WRITE || command_op == OP_RMAP_READ))
          fail("map command without a map operation");
        else if (map_cmd_write !== (command_op == OP_RMAP_WRITE) || map_cmd_way !== tbl_way ||
                 map_cmd_index !== tbl_index || map_cmd_wdata !== tbl_wdata[79:0])
          fail("map command operands");
        answer_at = cycle + 3;
      end
      if (ring_cmd_base || ring_cmd_head || ring_cmd_read) begin
        logic [3:0] op;
        op = ring_cmd_base ? OP_RING_BASE : ring_cmd_head ? OP_RING_HEAD : OP_RING_READ;
        command_tags++;
        checks++;
        if (32'(ring_cmd_base) + 32'(ring_cmd_head) + 32'(ring_cmd_read) != 1)
          fail("two ring tags");
        if (command_tagged)
          fail("second tag for one command");
        command_tagged = 1'b1;
        if (!command_active || command_op != op)
          fail("ring tag without its operation");
        else if (cmd_guest !== tbl_guest || cmd_wdata !== tbl_wdata[57:0])
          fail("ring command operands");
        answer_at = cycle + 4 + $urandom_range(0, 20);
      end
      if (tbl_done) begin
        checks++;
        if (!command_active || !unknown(command_op))
          fail("ingest acknowledged a command that is not its own");
        else if (command_age > 3)
          fail("unknown code acknowledged late");
        unknown_done++;
      end
      done_seen = tbl_done;

      // Ingest clears its busy flag only at a gated edge that sees tbl_valid low, and its
      // root gate asks for that edge a cycle late, so the agent keeps a gap of two cycles.
      if (valid_q2 && !valid_q1) begin
        checks++;
        if (tbl_valid)
          fail("tbl_valid rose the cycle after it fell");
      end
      valid_q2 = valid_q1;
      valid_q1 = tbl_valid;

      // A routed command is taken at the latest at the second edge after it rises, once the
      // root gate has opened, and its tag follows at stage 1 (map) or stage 3 (ring).
      if (command_active && routed(command_op) && !command_tagged &&
          cycle >= issued_at + (command_op == OP_RMAP_WRITE || command_op == OP_RMAP_READ ? 3 : 5)) begin
        fail($sformatf("no tag for operation %0d, issued in cycle %0d", command_op, issued_at));
        finish_run();
      end

      map_wake_q  = map_wake;
      rp_credit_q = rp_credit_ok;
      if (!pr_ready && pr_valid && core_ready)
        starved_cycles++;

      // beats taken at the coming edge
      if (pr_valid && pr_ready)
        accepted_beats.push_back(pr_data);
    end
    rst_q = rst;
  end

  // Inputs just after each edge, and the register agent.
  always @(posedge clk) begin
    #0.1;
    bubble_q2 = bubble_q1;
    bubble_q1 = bubble_req;
    if (rst) begin
      pr_valid     = 1'b0;
      bubble_req   = 1'b0;
      ring_release = 1'b0;
      wr_release   = 1'b0;
      rp_credit_ok = 1'b0;
    end else begin
      if (!pr_valid || pr_ready) begin
        pr_valid = $urandom_range(1, 100) <= beat_rate;
        pr_data  = {$urandom, $urandom, $urandom, $urandom};
      end
      rp_credit_ok = credit_off > 0 ? $urandom_range(0, 3) == 0 : credit_off < 0 || $urandom_range(0, 19) != 0;
      bubble_req   = $urandom_range(1, 100) <= bubble_rate;

      // staging returns, one per port per cycle
      ring_release = 1'b0;
      wr_release   = 1'b0;
      for (int port = 0; port < 2; port++)
        if (release_at.size() != 0 && release_at[0] <= cycle) begin
          void'(release_at.pop_front());
          outstanding--;
          if (port == 0)
            ring_release = 1'b1;
          else
            wr_release = 1'b1;
        end

      // register agent: one command at a time, valid held until done and then low for
      // at least two edges, as the register unit's core side keeps it
      if (tbl_valid)
        valid_low_edges = 0;
      else if (valid_low_edges < 2)
        valid_low_edges++;
      if (command_active) begin
        command_age++;
        if (done_seen || answer_at == cycle) begin
          tbl_valid = 1'b0;
          command_active = 1'b0;
          if (!unknown(command_op))
            commands_done++;
          answer_at = -1;
        end else if (!routed(command_op) && !unknown(command_op) && command_age > 6) begin
          // a forward map command, answered by the response side
          tbl_valid = 1'b0;
          command_active = 1'b0;
          commands_done++;
        end
      end else if (!tbl_valid && core_ready && $urandom_range(1, 100) <= command_rate &&
                   valid_low_edges == 2) begin
        logic [3:0] ops [10] = '{4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd0, 4'd9, 4'd15};
        command_active = 1'b1;
        command_tagged = 1'b0;
        command_age    = 0;
        issued_at      = cycle;
        command_op     = ops[$urandom_range(0, 9)];
        if (routed(command_op))
          routed_issued++;
        tbl_valid      = 1'b1;
        tbl_op         = command_op;
        tbl_index      = 8'($urandom);
        tbl_way        = 2'($urandom);
        tbl_guest      = 7'($urandom);
        tbl_wdata      = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  task automatic finish_run();
    if (errors == 0)
      $display("tb_ingest: %0d passed, 0 failed (%0d requests, %0d commands, %0d unknown, %0d bubbles)",
               checks, admitted, commands_done, unknown_done, bubbles_seen);
    else
      $error("tb_ingest: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  endtask

  task automatic phase(input int cycles, input int rate, input int hold, input int off);
    beat_rate    = rate;
    release_hold = hold;
    credit_off   = off;
    repeat (cycles) @(posedge clk);
  endtask

  // sweep after reset
  int sweep_cycles = 0;
  int sweep_expect = 0;
  always @(negedge clk) begin
    if (!rst && sweep_active) begin
      checks++;
      if (sweep_index != 8'(sweep_expect) || core_ready || pr_ready)
        fail($sformatf("sweep index %0d, expected %0d", sweep_index, sweep_expect));
      sweep_expect++;
      sweep_cycles++;
    end
  end

  initial begin
    rst          = 1'b1;
    pr_valid     = 1'b0;
    pr_data      = '0;
    bubble_req   = 1'b0;
    ring_release = 1'b0;
    wr_release   = 1'b0;
    rp_credit_ok = 1'b0;
    tbl_valid    = 1'b0;
    tbl_op       = '0;
    tbl_index    = '0;
    tbl_way      = '0;
    tbl_guest    = '0;
    tbl_wdata    = '0;
    repeat (20) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (270) @(posedge clk);
    if (sweep_cycles != 256)
      fail($sformatf("sweep ran %0d cycles", sweep_cycles));

    // steady traffic
    phase(4000, 90, 0, 0);

    // staging returns held back: reservations run out and the skid fills
    phase(600, 100, 400, 0);
    phase(600, 60, 0, 0);

    // root-port places scarce
    phase(1000, 90, 0, 1);

    // bursts with idle stretches, for the clock gate
    for (int i = 0; i < 20; i++) begin
      phase(50, 100, 0, 0);
      phase(60, 0, 0, 0);
    end

    // a second reset in the middle of traffic
    phase(200, 90, 0, 0);
    rst = 1'b1;
    accepted_beats.delete();
    stage1_beats.delete();
    release_at.delete();
    outstanding = 0;
    if (command_active && routed(command_op) && !command_tagged)
      commands_cut++;
    tbl_valid = 1'b0;
    command_active = 1'b0;
    sweep_cycles = 0;
    sweep_expect = 0;
    repeat (20) @(posedge clk);
    #0.2 rst = 1'b0;
    repeat (270) @(posedge clk);
    if (sweep_cycles != 256)
      fail($sformatf("second sweep ran %0d cycles", sweep_cycles));
    phase(2000, 90, 0, 0);

    // full rate with nothing in the way: one request a cycle
    command_rate = 0;
    bubble_rate = 0;
    phase(100, 100, 0, -1);
    begin
      int earlier;
      earlier = admitted;
      phase(1000, 100, 0, -1);
      if (admitted - earlier < 995)
        fail($sformatf("%0d requests in 1000 cycles at full rate", admitted - earlier));
    end

    // drain
    phase(300, 0, 0, 0);

    if (accepted_beats.size() != 0 || stage1_beats.size() != 0)
      fail($sformatf("%0d beats never reached stage 3", accepted_beats.size() + stage1_beats.size()));
    if (command_tags != routed_issued - commands_cut)
      fail($sformatf("%0d routed commands, %0d cut by the reset, %0d tags", routed_issued, commands_cut,
                     command_tags));
    if (max_outstanding != STAGING_DEPTH)
      fail($sformatf("reservations peaked at %0d", max_outstanding));
    if (bubbles_seen < 100 || commands_done < 50 || unknown_done < 10 || starved_cycles < 100)
      fail($sformatf("coverage: %0d bubbles, %0d commands, %0d unknown, %0d cycles not ready",
                     bubbles_seen, commands_done, unknown_done, starved_cycles));
    if (slot_ones != '1 || slot_zeros != '1)
      fail($sformatf("slot bits that never toggled: %b", ~(slot_ones & slot_zeros)));
    else
      $display("tb_ingest: slot of %0d bits at %0d banks, every bit seen at 0 and 1", SLOT_W, TRACK_BANKS);
    finish_run();
  end

endmodule
