// Ring stage: requests of a few guests back to back and at gaps of one to four cycles,
// full and disabled rings of small sizes, base and head writes under traffic, ring reads
// held until the window has passed their mark, and the sweep.
`timescale 1ns / 1ps
module tb_ring;
  import prq_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  logic             rst;
  logic             sweep_active;
  logic [7:0]       sweep_index;
  logic             stage2_active;
  logic             req_valid;
  logic [15:0]      req_stream;
  logic [8:0]       req_group;
  logic             req_last;
  logic [51:0]      req_page;
  logic [3:0]       req_flags;
  logic             req_pasid_present;
  logic             cmd_base;
  logic             cmd_head;
  logic             cmd_read;
  logic [6:0]       cmd_guest;
  logic [57:0]      cmd_wdata;
  logic [42:0]      map_result;
  logic             trk_res_valid;
  logic             trk_res_accepted;
  logic [9:0]       trk_res_seq;
  logic [7:0]       trk_res_count;
  logic [9:0]       oldest_seq;
  logic [9:0]       next_seq;
  logic             ring_done_valid;
  logic             ring_drop_last;
  logic             ring_release;
  logic [1:0]       cnt_ring_full_inc;
  logic             evt_valid;
  logic [3:0]       evt_cause;
  logic [6:0]       evt_guest;
  logic [15:0]      evt_stream;
  logic [8:0]       evt_group;
  logic             writer_wake;
  logic             stage_valid;
  logic [STG_W-1:0] stage_word;
  logic             tbl_done;
  logic [127:0]     tbl_rdata;

  prq_ring dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .stage2_active     (stage2_active),
    .req_valid         (req_valid),
    .req_stream        (req_stream),
    .req_group         (req_group),
    .req_last          (req_last),
    .req_page          (req_page),
    .req_flags         (req_flags),
    .req_pasid_present (req_pasid_present),
    .cmd_base          (cmd_base),
    .cmd_head          (cmd_head),
    .cmd_read          (cmd_read),
    .cmd_guest         (cmd_guest),
    .cmd_wdata         (cmd_wdata),
    .map_result        (map_result),
    .trk_res_valid     (trk_res_valid),
    .trk_res_accepted  (trk_res_accepted),
    .trk_res_seq       (trk_res_seq),
    .trk_res_count     (trk_res_count),
    .oldest_seq        (oldest_seq),
    .next_seq          (next_seq),
    .ring_done_valid   (ring_done_valid),
    .ring_drop_last    (ring_drop_last),
    .ring_release      (ring_release),
    .cnt_ring_full_inc (cnt_ring_full_inc),
    .evt_valid         (evt_valid),
    .evt_cause         (evt_cause),
    .evt_guest         (evt_guest),
    .evt_stream        (evt_stream),
    .evt_group         (evt_group),
    .writer_wake       (writer_wake),
    .stage_valid       (stage_valid),
    .stage_word        (stage_word),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata)
  );

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int BASE = 2;
  localparam int HEAD = 3;
  localparam int READ = 4;

  typedef struct {
    int               kind;
    logic [6:0]       guest;
    logic [15:0]      stream;
    logic [8:0]       group;
    logic             last;
    logic [51:0]      page;
    logic [3:0]       flags;
    logic             pasid_present;
    logic [15:0]      devid;
    logic [19:0]      pasid;
    logic             accepted;
    logic [7:0]       count;
    logic [57:0]      wdata;
    // set by the model at the loop
    logic             posted;
    logic [STG_W-1:0] word;
    logic [127:0]     rdata;
  } item_t;

  // ring state
  logic [57:0] base_model [128];
  logic [16:0] tail_model [128];
  logic [16:0] head_model [128];

  // issue numbers: in flight until done_at
  int   seq_counter = 0;
  int   flight_seq [$];
  int   flight_done [$];
  int   cycle = 0;

  // pipeline of presented items: [0] stage 3 ... [4] outputs
  item_t pipe [5];
  item_t upcoming;
  logic  command_pending = 1'b0;

  // pending ring read
  logic        read_waiting = 1'b0;
  int          read_mark;
  int          read_loop_cycle;
  logic [127:0] read_rdata;

  // coverage
  int same_guest_gap [5];
  int last_loop_cycle [128];
  int posted_count = 0;
  int full_count = 0;
  int disabled_count = 0;
  int reads_done = 0;

  // traffic shape
  int guest_pool = 3;
  int request_rate = 70;
  int max_gap = 4;
  int gap_left = 0;

  function automatic item_t idle_item();
    item_t item;
    item = '{default: '0};
    item.kind = IDLE;
    return item;
  endfunction

  function automatic int oldest_now();
    int oldest;
    oldest = seq_counter;
    foreach (flight_seq[i])
      if (flight_done[i] > cycle && flight_seq[i] < oldest)
        oldest = flight_seq[i];
    return oldest;
  endfunction

  function automatic logic [57:0] random_base();
    logic [57:0] base;
    int sizes [8] = '{0, 1, 2, 3, 4, 5, 17, 20};
    base = {$urandom, $urandom};
    base[56:52] = 5'(sizes[$urandom_range(0, 7)]);
    base[57] = $urandom_range(0, 7) != 0;
    return base;
  endfunction

  function automatic item_t new_item();
    item_t item;
    int roll;
    item = idle_item();
    if (gap_left > 0) begin
      gap_left--;
      return item;
    end
    gap_left = $urandom_range(0, 2) == 0 ? $urandom_range(0, max_gap) : 0;
    roll = $urandom_range(0, 99);
    item.guest = 7'($urandom_range(0, guest_pool - 1));
    if (!command_pending && roll < 4) begin
      int which;
      which = $urandom_range(0, 9);
      item.kind  = which < 3 ? BASE : which < 7 ? HEAD : READ;
      item.wdata = item.kind == BASE ? random_base() : 58'($urandom);
      command_pending = 1'b1;
    end else if (roll < request_rate) begin
      item.kind          = REQUEST;
      item.stream        = 16'($urandom);
      item.group         = 9'($urandom);
      item.last          = $urandom_range(0, 3) == 0;
      item.page          = {$urandom, $urandom};
      item.flags         = 4'($urandom);
      item.pasid_present = 1'($urandom);
      item.devid         = 16'($urandom);
      item.pasid         = 20'($urandom);
      item.accepted      = $urandom_range(0, 7) != 0;
      item.count         = 8'($urandom);
    end
    return item;
  endfunction

  // The loop in the model: the item reaches the ring loop in this cycle.
  task automatic model_loop(inout item_t item);
    logic [57:0] base;
    logic [16:0] tail;
    logic [16:0] head;
    logic [16:0] wrap;
    logic [16:0] count_mask;
    logic [16:0] slot;
    logic [58:0] address;
    int          log2_size;
    logic        full;
    base = base_model[item.guest];
    tail = tail_model[item.guest];
    head = head_model[item.guest];
    log2_size = base[56:52] > 16 ? 16 : int'(base[56:52]);
    wrap = 17'(1) << log2_size;
    count_mask = (wrap << 1) - 1'b1;
    full = !base[57] || ((tail - head) & count_mask) >= wrap;
    item.posted = 1'b0;
    case (item.kind)
      REQUEST: begin
        if (item.accepted) begin
          int gap;
          gap = cycle - last_loop_cycle[item.guest];
          if (gap >= 1 && gap <= 5)
            same_guest_gap[gap - 1]++;
          last_loop_cycle[item.guest] = cycle;
          item.posted = !full;
          if (full && !base[57])
            disabled_count++;
          else if (full)
            full_count++;
          flight_seq.push_back(seq_counter);
          flight_done.push_back(full ? cycle : cycle + 1 + $urandom_range(0, 40));
          trk_res_seq = 10'(seq_counter);
          seq_counter++;
          if (!full) begin
            slot = tail & (wrap - 1'b1);
            address = {base[51:0], 7'b0} + 59'(slot);
            item.word = '0;
            item.word[DESC_DEVID_LSB +: DEVID_W]  = item.devid;
            item.word[DESC_PASID_LSB +: PASID_W]  = item.pasid;
            item.word[DESC_PASID_PRESENT]         = item.pasid_present;
            item.word[DESC_FLAGS_LSB +: FLAGS_W]  = item.flags;
            item.word[DESC_GROUP_LSB +: GROUP_W]  = item.group;
            item.word[DESC_LAST]                  = item.last;
            item.word[DESC_COUNT_LSB +: COUNT_W]  = item.count;
            item.word[DESC_PHASE]                 = (tail & wrap) == 0;
            item.word[STG_PAGE_LSB +: PAGE_W]     = item.page;
            item.word[STG_ADDR_LSB +: FW_ADDR_W]  = address;
            item.word[STG_GUEST_LSB +: GUEST_W]   = item.guest;
            item.word[STG_STREAM_LSB +: STREAM_W] = item.stream;
            item.word[STG_SEQ_LSB +: SEQ_W]       = trk_res_seq;
            tail_model[item.guest] = (tail + 1'b1) & count_mask;
            posted_count++;
          end
        end
      end
      BASE: begin
        base_model[item.guest] = item.wdata;
        tail_model[item.guest] = '0;
        head_model[item.guest] = '0;
        last_loop_cycle[item.guest] = cycle;
      end
      HEAD: begin
        // a head between the old head and the tail, or anywhere now and then
        logic [16:0] span;
        span = (tail - head) & count_mask;
        head = $urandom_range(0, 3) == 0 ? 17'(item.wdata) :
               (head + 17'($urandom_range(0, int'(span)))) & count_mask;
        item.wdata[16:0] = head;
        cmd_wdata = item.wdata;
        head_model[item.guest] = head & count_mask;
        last_loop_cycle[item.guest] = cycle;
      end
      READ: begin
        item.rdata = '0;
        item.rdata[57:0] = base;
        item.rdata[RREAD_TAIL_LSB +: 17] = tail;
        item.rdata[RREAD_HEAD_LSB +: 17] = head;
        read_waiting    = 1'b1;
        read_mark       = seq_counter;
        read_loop_cycle = cycle;
        read_rdata      = item.rdata;
      end
      default: ;
    endcase
  endtask

  // Outputs of stage 7 for the item whose loop ran in the last cycle.
  always @(negedge clk) begin
    if (!rst && !sweep_active) begin
      item_t item;
      logic accepted;
      logic dropped;
      item = pipe[4];
      accepted = item.kind == REQUEST && item.accepted;
      dropped  = accepted && !item.posted;
      checks++;
      if (ring_done_valid !== accepted || ring_drop_last !== (dropped && item.last) ||
          ring_release !== (item.kind == REQUEST && !item.posted) ||
          cnt_ring_full_inc !== {1'b0, dropped} || evt_valid !== dropped)
        fail($sformatf("outcome of a %0d (accepted %0b posted %0b)", item.kind, item.accepted, item.posted));
      if (dropped && (evt_cause != CAUSE_RING_FULL || evt_guest != item.guest || evt_stream != item.stream ||
                      evt_group != item.group))
        fail("ring full event fields");
      if (!dropped && (evt_cause != 0 || evt_guest != 0 || evt_stream != 0 || evt_group != 0))
        fail("event fields without an event");
      if (stage_valid !== item.posted)
        fail("stage_valid");
      else if (item.posted && stage_word !== item.word)
        fail($sformatf("staging word %h, expected %h", stage_word, item.word));

      // table command answers
      if (item.kind == BASE || item.kind == HEAD) begin
        if (!tbl_done || tbl_rdata != 0)
          fail("ring write not acknowledged at stage 7");
        command_pending = 1'b0;
      end else if (tbl_done) begin
        int last_done;
        int expect_cycle;
        last_done = read_loop_cycle + 1;
        foreach (flight_seq[i])
          if (flight_seq[i] < read_mark && flight_done[i] > last_done)
            last_done = flight_done[i];
        expect_cycle = last_done + 1;
        if (!read_waiting)
          fail("acknowledge without a command");
        else if (cycle != expect_cycle)
          fail($sformatf("ring read acknowledged in cycle %0d, expected %0d", cycle, expect_cycle));
        else if (tbl_rdata !== read_rdata)
          fail($sformatf("ring read %h, expected %h", tbl_rdata, read_rdata));
        read_waiting = 1'b0;
        command_pending = 1'b0;
        reads_done++;
      end else if (tbl_rdata != 0) begin
        fail("read data without an acknowledge");
      end
    end
  end

  // Inputs just after each edge.
  task automatic advance;
    item_t item;
    @(posedge clk);
    #0.1;
    cycle++;
    for (int i = 4; i > 0; i--)
      pipe[i] = pipe[i - 1];
    pipe[0]  = upcoming;
    if (cycle % 64 == 0)
      for (int i = flight_seq.size() - 1; i >= 0; i--)
        if (flight_done[i] < cycle - 64) begin
          flight_seq.delete(i);
          flight_done.delete(i);
        end
    upcoming = sweep_active ? idle_item() : new_item();
    item     = pipe[0];

    // stage 3
    stage2_active     = upcoming.kind != IDLE;
    req_valid         = item.kind == REQUEST;
    cmd_base          = item.kind == BASE;
    cmd_head          = item.kind == HEAD;
    cmd_read          = item.kind == READ;
    req_stream        = item.stream;
    req_group         = item.group;
    req_last          = item.last;
    req_page          = item.page;
    req_flags         = item.flags;
    req_pasid_present = item.pasid_present;
    if (item.kind == BASE || item.kind == HEAD || item.kind == READ) begin
      cmd_guest = item.guest;
      cmd_wdata = item.wdata;
    end

    // stage 4: map result, garbage for commands and idle cycles
    map_result = pipe[1].kind == REQUEST ? {pipe[1].pasid, pipe[1].devid, pipe[1].guest} : 43'({$urandom, $urandom});

    // stage 6: tracker result, and the model's loop
    trk_res_valid    = pipe[3].kind == REQUEST;
    trk_res_accepted = pipe[3].kind == REQUEST && pipe[3].accepted;
    trk_res_count    = pipe[3].count;
    trk_res_seq      = 10'($urandom);
    model_loop(pipe[3]);
    next_seq   = 10'(seq_counter);
    oldest_seq = 10'(oldest_now());
  endtask

  initial begin
    rst               = 1'b1;
    sweep_active      = 1'b1;
    sweep_index       = '0;
    stage2_active     = 1'b0;
    req_valid         = 1'b0;
    cmd_base          = 1'b0;
    cmd_head          = 1'b0;
    cmd_read          = 1'b0;
    cmd_guest         = '0;
    cmd_wdata         = '0;
    req_stream        = '0;
    req_group         = '0;
    req_last          = 1'b0;
    req_page          = '0;
    req_flags         = '0;
    req_pasid_present = 1'b0;
    map_result        = '0;
    trk_res_valid     = 1'b0;
    trk_res_accepted  = 1'b0;
    trk_res_seq       = '0;
    trk_res_count     = '0;
    oldest_seq        = '0;
    next_seq          = '0;
    upcoming          = idle_item();
    for (int i = 0; i < 5; i++)
      pipe[i] = idle_item();
    for (int g = 0; g < 128; g++) begin
      base_model[g] = '0;
      tail_model[g] = '0;
      head_model[g] = '0;
      last_loop_cycle[g] = -100;
    end

    // reset and sweep
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    for (int index = 0; index < 256; index++) begin
      sweep_index = 8'(index);
      advance();
    end
    sweep_active = 1'b0;

    // unswept guests are disabled: everything drops until a base write
    guest_pool = 3;
    repeat (300) advance();

    // a few guests, dense
    max_gap = 4;
    request_rate = 80;
    repeat (6000) advance();

    // one guest only, back to back and at every gap
    guest_pool = 1;
    repeat (4000) advance();

    // many guests, sparse, so the clock gate opens and closes
    guest_pool = 128;
    request_rate = 30;
    max_gap = 12;
    repeat (3000) advance();

    // drain
    request_rate = 0;
    guest_pool = 2;
    max_gap = 4;
    repeat (100) advance();
    while (command_pending)
      advance();
    repeat (10) advance();

    for (int gap = 0; gap < 5; gap++)
      if (same_guest_gap[gap] < 50)
        fail($sformatf("only %0d same-guest requests at gap %0d", same_guest_gap[gap], gap));
    if (full_count < 50 || disabled_count < 50 || posted_count < 1000 || reads_done < 10)
      fail($sformatf("coverage: %0d full, %0d disabled, %0d posted, %0d reads", full_count, disabled_count,
                     posted_count, reads_done));
    if (errors == 0)
      $display("tb_ring: %0d passed, 0 failed (%0d posted, %0d full, %0d disabled, %0d reads, gaps %0d %0d %0d %0d %0d)",
               checks, posted_count, full_count, disabled_count, reads_done,
               same_guest_gap[0], same_guest_gap[1], same_guest_gap[2], same_guest_gap[3], same_guest_gap[4]);
    else
      $error("tb_ring: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
