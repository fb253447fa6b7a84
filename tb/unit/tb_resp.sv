// Response side: the tracker, the response pipeline and a forward map, with ingest,
// the reverse map, the ring stage and the writer played by the bench. Covers guest
// responses, held responses, unexpected and unmapped responses, automatic responses
// for unmapped, refused and ring-full last requests, a duplicate response, responses
// under full-rate requests to their bank, and bursts against rp_ready stalls, at any
// served bank count.
`timescale 1ns / 1ps
module tb_resp #(
  parameter int TRACK_BANKS = prq_pkg::TRACK_BANKS,
  localparam int SLOT_W = prq_pkg::track_slot_width(TRACK_BANKS),
  localparam int BANK_W = prq_pkg::track_bank_bits(TRACK_BANKS)
);
  import prq_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // Design under test
  logic              rst;
  logic              sweep_active;
  logic [7:0]        sweep_index;
  logic              core_ready;
  logic              stage2_active;
  logic              trk_req_valid;
  logic [SLOT_W-1:0] trk_req_slot;
  logic [15:0]       trk_req_stream;
  logic [8:0]        trk_req_group;
  logic [19:0]       trk_req_pasid;
  logic              trk_req_last;
  logic              trk_req_mapped;
  logic [6:0]        trk_req_guest;
  logic              trk_res_valid;
  logic              trk_res_accepted;
  logic [9:0]        trk_res_seq;
  logic [7:0]        trk_res_count;
  logic              wr_oldest_valid;
  logic [9:0]        wr_oldest_seq;
  logic              close_head_valid;
  logic [9:0]        close_head_seq;
  logic [9:0]        oldest_seq;
  logic [9:0]        next_seq;
  logic              resp_wake;
  logic              drop_valid;
  logic              drop_last;
  logic [SLOT_W-1:0] drop_slot;
  logic [15:0]       drop_stream;
  logic [8:0]        drop_group;
  logic [19:0]       drop_pasid;
  logic [9:0]        drop_seq;
  logic              auto_valid;
  logic [1:0]        auto_reason;
  logic [15:0]       auto_stream;
  logic [19:0]       auto_pasid;
  logic [8:0]        auto_group;
  logic              place_release;
  logic              side_wake;
  logic              side_valid;
  logic              side_close;
  logic              side_held;
  logic [SLOT_W-1:0] side_slot;
  logic [15:0]       side_stream;
  logic [8:0]        side_group;
  logic [6:0]        side_guest;
  logic [9:0]        side_seq;
  logic              side_res_valid;
  logic [1:0]        side_res_outcome;
  logic [9:0]        side_res_seq;
  logic [1:0]        cnt_unmapped_inc;
  logic [1:0]        cnt_refused_inc;
  logic              trk_ev_valid;
  logic [3:0]        trk_ev_cause;
  logic [6:0]        trk_ev_guest;
  logic [15:0]       trk_ev_stream;
  logic [8:0]        trk_ev_group;

  logic              cq_valid;
  logic [95:0]       cq_data;
  logic              cq_ready;
  logic              rp_valid;
  logic [63:0]       rp_data;
  logic              rp_ready;
  logic              rp_credit_ok;
  logic              admit;
  logic              bubble_req;
  logic              tbl_valid;
  logic [3:0]        tbl_op;
  logic [7:0]        tbl_index;
  logic [1:0]        tbl_way;
  logic [127:0]      tbl_wdata;
  logic              tbl_done;
  logic [127:0]      tbl_rdata;
  logic              fmap_wake;
  logic              fmap_valid;
  logic [42:0]       fmap_key;
  logic [3:0][7:0]   fmap_index;
  logic              fmap_hit;
  logic [35:0]       fmap_result;
  logic              fmap_cmd_valid;
  logic              fmap_cmd_write;
  logic [1:0]        fmap_cmd_way;
  logic [7:0]        fmap_cmd_index;
  logic [79:0]       fmap_cmd_wdata;
  logic              fmap_cmd_done;
  logic [79:0]       fmap_cmd_rdata;
  logic              ring_done_valid;
  logic              ring_drop_last;
  logic [1:0]        cnt_responses_inc;
  logic [1:0]        cnt_unexpected_inc;
  logic [1:0]        cnt_auto_inc;
  logic [1:0]        cnt_unmapped_resp_inc;
  logic              resp_ev_valid;
  logic [3:0]        resp_ev_cause;
  logic [6:0]        resp_ev_guest;
  logic [15:0]       resp_ev_stream;
  logic [8:0]        resp_ev_group;

  assign core_ready = !rst && !sweep_active;

  prq_tracker #(
    .TRACK_BANKS (TRACK_BANKS)
  ) u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .stage2_active    (stage2_active),
    .trk_req_valid    (trk_req_valid),
    .trk_req_slot     (trk_req_slot),
    .trk_req_stream   (trk_req_stream),
    .trk_req_group    (trk_req_group),
    .trk_req_pasid    (trk_req_pasid),
    .trk_req_last     (trk_req_last),
    .trk_req_mapped   (trk_req_mapped),
    .trk_req_guest    (trk_req_guest),
    .trk_res_valid    (trk_res_valid),
    .trk_res_accepted (trk_res_accepted),
    .trk_res_seq      (trk_res_seq),
    .trk_res_count    (trk_res_count),
    .wr_oldest_valid  (wr_oldest_valid),
    .wr_oldest_seq    (wr_oldest_seq),
    .close_head_valid (close_head_valid),
    .close_head_seq   (close_head_seq),
    .oldest_seq       (oldest_seq),
    .next_seq         (next_seq),
    .resp_wake        (resp_wake),
    .drop_valid       (drop_valid),
    .drop_last        (drop_last),
    .drop_slot        (drop_slot),
    .drop_stream      (drop_stream),
    .drop_group       (drop_group),
    .drop_pasid       (drop_pasid),
    .drop_seq         (drop_seq),
    .auto_valid       (auto_valid),
    .auto_reason      (auto_reason),
    .auto_stream      (auto_stream),
    .auto_pasid       (auto_pasid),
    .auto_group       (auto_group),
    .place_release    (place_release),
    .side_wake        (side_wake),
    .side_valid       (side_valid),
    .side_close       (side_close),
    .side_held        (side_held),
    .side_slot        (side_slot),
    .side_stream      (side_stream),
    .side_group       (side_group),
    .side_guest       (side_guest),
    .side_seq         (side_seq),
    .side_res_valid   (side_res_valid),
    .side_res_outcome (side_res_outcome),
    .side_res_seq     (side_res_seq),
    .cnt_unmapped_inc (cnt_unmapped_inc),
    .cnt_refused_inc  (cnt_refused_inc),
    .ev_valid         (trk_ev_valid),
    .ev_cause         (trk_ev_cause),
    .ev_guest         (trk_ev_guest),
    .ev_stream        (trk_ev_stream),
    .ev_group         (trk_ev_group)
  );

  prq_resp #(
    .TRACK_BANKS (TRACK_BANKS)
  ) u_resp (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .sweep_active          (sweep_active),
    .core_ready            (core_ready),
    .cq_valid              (cq_valid),
    .cq_data               (cq_data),
    .cq_ready              (cq_ready),
    .rp_valid              (rp_valid),
    .rp_data               (rp_data),
    .rp_ready              (rp_ready),
    .rp_credit_ok          (rp_credit_ok),
    .admit                 (admit),
    .bubble_req            (bubble_req),
    .tbl_valid             (tbl_valid),
    .tbl_op                (tbl_op),
    .tbl_index             (tbl_index),
    .tbl_way               (tbl_way),
    .tbl_wdata             (tbl_wdata),
    .tbl_done              (tbl_done),
    .tbl_rdata             (tbl_rdata),
    .fmap_wake             (fmap_wake),
    .fmap_valid            (fmap_valid),
    .fmap_key              (fmap_key),
    .fmap_index            (fmap_index),
    .fmap_hit              (fmap_hit),
    .fmap_result           (fmap_result),
    .fmap_cmd_valid        (fmap_cmd_valid),
    .fmap_cmd_write        (fmap_cmd_write),
    .fmap_cmd_way          (fmap_cmd_way),
    .fmap_cmd_index        (fmap_cmd_index),
    .fmap_cmd_wdata        (fmap_cmd_wdata),
    .fmap_cmd_done         (fmap_cmd_done),
    .fmap_cmd_rdata        (fmap_cmd_rdata),
    .trk_req_valid         (trk_req_valid),
    .trk_req_slot          (trk_req_slot),
    .resp_wake             (resp_wake),
    .ring_done_valid       (ring_done_valid),
    .ring_drop_last        (ring_drop_last),
    .drop_valid            (drop_valid),
    .drop_last             (drop_last),
    .drop_slot             (drop_slot),
    .drop_stream           (drop_stream),
    .drop_group            (drop_group),
    .drop_pasid            (drop_pasid),
    .drop_seq              (drop_seq),
    .auto_valid            (auto_valid),
    .auto_reason           (auto_reason),
    .auto_stream           (auto_stream),
    .auto_pasid            (auto_pasid),
    .auto_group            (auto_group),
    .place_release         (place_release),
    .oldest_seq            (oldest_seq),
    .next_seq              (next_seq),
    .close_head_valid      (close_head_valid),
    .close_head_seq        (close_head_seq),
    .side_wake             (side_wake),
    .side_valid            (side_valid),
    .side_close            (side_close),
    .side_held             (side_held),
    .side_slot             (side_slot),
    .side_stream           (side_stream),
    .side_group            (side_group),
    .side_guest            (side_guest),
    .side_seq              (side_seq),
    .side_res_valid        (side_res_valid),
    .side_res_outcome      (side_res_outcome),
    .side_res_seq          (side_res_seq),
    .cnt_responses_inc     (cnt_responses_inc),
    .cnt_unexpected_inc    (cnt_unexpected_inc),
    .cnt_auto_inc          (cnt_auto_inc),
    .cnt_unmapped_resp_inc (cnt_unmapped_resp_inc),
    .ev_valid              (resp_ev_valid),
    .ev_cause              (resp_ev_cause),
    .ev_guest              (resp_ev_guest),
    .ev_stream             (resp_ev_stream),
    .ev_group              (resp_ev_group)
  );

  prq_map #(
    .KEY_W    (FMAP_KEY_W),
    .RESULT_W (FMAP_RESULT_W)
  ) u_fmap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .wake         (fmap_wake),
    .lookup_valid (fmap_valid),
    .lookup_key   (fmap_key),
    .lookup_index (fmap_index),
    .hit          (fmap_hit),
    .result       (fmap_result),
    .cmd_valid    (fmap_cmd_valid),
    .cmd_write    (fmap_cmd_write),
    .cmd_way      (fmap_cmd_way),
    .cmd_index    (fmap_cmd_index),
    .cmd_wdata    (fmap_cmd_wdata),
    .cmd_done     (fmap_cmd_done),
    .cmd_rdata    (fmap_cmd_rdata)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Bench model of the request pipeline
  typedef struct {
    logic [15:0] stream;
    logic [19:0] pasid;
    logic [8:0]  group;
    logic        last;
    logic        mapped;
    logic [6:0]  guest;
    logic        ring_full;
    logic        accept;
    logic [7:0]  count;
  } request_t;

  typedef struct {
    request_t   request;
    logic       accepted;
    logic [9:0] seq;
    int         ready_at;
  } flight_t;

  int        cycle;
  request_t  pending_requests [$];
  logic [63:0] pending_responses [$];
  logic [95:0] cq_queue [$];
  logic [63:0] expected_rp [$];

  request_t  at_stage2 [int];
  request_t  at_stage4 [int];
  request_t  at_stage5 [int];
  request_t  at_result [int];
  flight_t   at_ring [int];
  flight_t   writer [$];
  int        posted_at [logic [24:0]];
  int        bubble_block [int];
  logic      fw_stall;
  int        rp_stall_percent;
  int        bubbles;
  int        longest_response;
  int        last_cq_at;
  logic      measure;

  int exp_unmapped;
  int exp_refused;
  int exp_responses;
  int exp_unexpected;
  int exp_auto;
  int exp_unmapped_resp;
  int got_unmapped;
  int got_refused;
  int got_responses;
  int got_unexpected;
  int got_auto;
  int got_unmapped_resp;
  int trk_events;
  int resp_events;
  int exp_trk_events;
  int exp_resp_events;

  function automatic logic [SLOT_W-1:0] slot_of(input logic [15:0] stream, input logic [8:0] group);
    logic [SLOT_MAX_W-1:0] slot;
    slot = track_slot(group, stream, SLOT_W);
    return slot[SLOT_W-1:0];
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [15:0] stream, input logic [8:0] group);
    logic [SLOT_W-1:0] slot;
    slot = slot_of(stream, group);
    return slot[BANK_W-1:0];
  endfunction

  function automatic logic [63:0] rp_word(input logic [15:0] stream, input logic [19:0] pasid,
                                          input logic [8:0] group, input logic [3:0] code,
                                          input logic automatic_response, input logic [1:0] reason);
    return {12'b0, reason, automatic_response, code, group, pasid, stream};
  endfunction

  // One core cycle: drive the inputs of this cycle after the edge, sample at the
  // falling edge.
  task automatic step();
    request_t request;
    flight_t  flight;
    logic [9:0] oldest;
    @(posedge clk);
    #0.01;
    cycle++;

    // ingest and the reverse map
    admit          = 1'b0;
    stage2_active  = at_stage2.exists(cycle);
    trk_req_valid  = at_stage4.exists(cycle);
    trk_req_mapped = 1'b0;
    trk_req_guest  = 7'($urandom);
    if (pending_requests.size() != 0 && rp_credit_ok && !bubble_block.exists(cycle) && core_ready) begin
      request = pending_requests.pop_front();
      admit   = 1'b1;
      at_stage2[cycle + 1] = request;
      at_stage4[cycle + 2] = request;
      at_stage5[cycle + 3] = request;
      at_result[cycle + 5] = request;
    end
    if (at_stage4.exists(cycle)) begin
      request        = at_stage4[cycle];
      trk_req_slot   = slot_of(request.stream, request.group);
      trk_req_stream = request.stream;
      trk_req_group  = request.group;
      trk_req_pasid  = request.pasid;
      trk_req_last   = request.last;
    end
    if (at_stage5.exists(cycle)) begin
      request        = at_stage5[cycle];
      trk_req_mapped = request.mapped;
      trk_req_guest  = request.guest;
    end

    // ring stage
    ring_done_valid = 1'b0;
    ring_drop_last  = 1'b0;
    if (at_ring.exists(cycle)) begin
      flight = at_ring[cycle];
      ring_done_valid = flight.accepted;
      ring_drop_last  = flight.accepted && flight.request.last && flight.request.ring_full;
    end

    // guest responses
    cq_valid = cq_queue.size() != 0;
    cq_data  = cq_valid ? cq_queue[0] : 96'($urandom);
    rp_ready = $urandom_range(0, 99) >= rp_stall_percent;

    @(negedge clk);
    if (cq_valid && cq_ready) begin
      void'(cq_queue.pop_front());
      last_cq_at = cycle;
    end
    if (bubble_req) begin
      bubbles++;
      bubble_block[cycle + 2] = 1;
    end
    if (at_result.exists(cycle)) begin
      request = at_result[cycle];
      check(trk_res_valid, "tracker result in stage 6");
      check(trk_res_accepted == request.accept,
            $sformatf("accepted for stream %h group %0d", request.stream, request.group));
      if (request.accept)
        check(trk_res_count == request.count, $sformatf("count %0d for group %0d", trk_res_count, request.group));
      flight.request  = request;
      flight.accepted = trk_res_accepted;
      flight.seq      = trk_res_seq;
      flight.ready_at = cycle + 4;
      at_ring[cycle + 1] = flight;
      if (trk_res_accepted && !request.ring_full)
        writer.push_back(flight);
    end else begin
      check(!trk_res_valid, "no tracker result");
    end

    // writer: the oldest broadcast is a cycle old, and one descriptor posts a cycle
    oldest          = writer.size() != 0 ? writer[0].seq : 10'd0;
    wr_oldest_valid <= writer.size() != 0;
    wr_oldest_seq   <= oldest;
    if (writer.size() != 0 && !fw_stall && writer[0].ready_at <= cycle) begin
      flight = writer.pop_front();
      if (flight.request.last)
        posted_at[{flight.request.stream, flight.request.group}] = cycle;
    end

    // root port
    if (rp_valid && rp_ready) begin
      int found;
      found = -1;
      foreach (expected_rp[k])
        if (expected_rp[k] == rp_data && found < 0)
          found = k;
      check(found >= 0, $sformatf("unexpected root-port response %h", rp_data));
      if (found >= 0)
        expected_rp.delete(found);
      if (measure && !rp_data[RP_AUTO] && cycle - last_cq_at > longest_response)
        longest_response = cycle - last_cq_at;
      if (!rp_data[RP_AUTO])
        check(posted_at.exists({rp_data[15:0], rp_data[44:36]}),
              $sformatf("guest response for group %0d before its last descriptor", rp_data[44:36]));
    end

    // pipeline invariants
    check(side_res_valid == u_resp.flight_valid_q[3], "side result three cycles after the take");
    check(!(side_valid && trk_req_valid && side_slot[BANK_W-1:0] == trk_req_slot[BANK_W-1:0]),
          "side slot offers a free bank");
    check(!side_valid || side_slot == slot_of(side_stream, side_group), "side slot of its stream and group");
    if (side_valid)
      side_top_seen[side_slot[SLOT_W-1]] = 1'b1;
    check((|u_tracker.loop_request) == u_tracker.req6_valid_q, "one bank loop holds the stage 6 request");
    check(!(|(u_tracker.bank_req_here & u_tracker.bank_side_here)), "one operation per bank");
    check(!(u_resp.result_hold && !u_resp.flight_q[3].held && &u_resp.hold_valid_q), "hold queue room");
    check(5'(u_resp.close_tail_q - u_resp.close_head_q) <= 5'd16, "close queue room");

    got_unmapped      += int'(cnt_unmapped_inc);
    got_refused       += int'(cnt_refused_inc);
    got_responses     += int'(cnt_responses_inc);
    got_unexpected    += int'(cnt_unexpected_inc);
    got_auto          += int'(cnt_auto_inc);
    got_unmapped_resp += int'(cnt_unmapped_resp_inc);
    if (trk_ev_valid) begin
      trk_events++;
      check(trk_ev_cause == CAUSE_UNMAPPED || trk_ev_cause == CAUSE_REFUSED, "tracker event cause");
    end
    if (resp_ev_valid) begin
      resp_events++;
      check(resp_ev_cause == CAUSE_UNEXPECTED, "response event cause");
    end
    at_stage2.delete(cycle);
    at_stage4.delete(cycle);
    at_stage5.delete(cycle);
    at_result.delete(cycle);
    at_ring.delete(cycle);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while ((pending_requests.size() != 0 || cq_queue.size() != 0 || writer.size() != 0 ||
            expected_rp.size() != 0) && guard < 3000) begin
      step();
      guard++;
    end
    run(40);
    check(expected_rp.size() == 0, $sformatf("%0d root-port responses missing", expected_rp.size()));
    expected_rp.delete();
  endtask

  // Requests
  task automatic request(input logic [15:0] stream, input logic [8:0] group, input logic last,
                         input logic mapped, input logic [6:0] guest, input logic ring_full,
                         input logic accept, input logic [7:0] count);
    request_t r;
    r.stream    = stream;
    r.pasid     = {stream[11:0], 8'h5a};
    r.group     = group;
    r.last      = last;
    r.mapped    = mapped;
    r.guest     = guest;
    r.ring_full = ring_full;
    r.accept    = accept;
    r.count     = count;
    pending_requests.push_back(r);
    if (!mapped) begin
      exp_unmapped++;
      exp_trk_events++;
    end else if (!accept) begin
      exp_refused++;
      exp_trk_events++;
    end
    if (last && (!mapped || !accept)) begin
      exp_auto++;
      expected_rp.push_back(rp_word(stream, r.pasid, group, mapped ? 4'd0 : 4'd1, 1'b1,
                                    mapped ? REASON_REFUSED : REASON_UNMAPPED));
    end
    if (last && accept && ring_full) begin
      exp_auto++;
      expected_rp.push_back(rp_word(stream, r.pasid, group, 4'd0, 1'b1, REASON_RING_FULL));
    end
  endtask

  // Guest responses, with the forward map of guest g, device 0x40 + g, PASID 0x70 + g
  // giving host stream 0x100 * g.
  function automatic logic [95:0] cq_word(input logic [6:0] guest, input logic [15:0] devid,
                                          input logic [8:0] group, input logic [3:0] code);
    return {40'b0, code, group, 20'h00070 + 20'(guest), devid, guest};
  endfunction

  task automatic respond(input logic [6:0] guest, input logic [8:0] group, input logic [3:0] code,
                         input int outcome);
    logic [15:0] stream;
    stream = 16'h0100 * 16'(guest);
    cq_queue.push_back(cq_word(guest, 16'h0040 + 16'(guest), group, code));
    if (outcome == 1) begin
      exp_responses++;
      expected_rp.push_back(rp_word(stream, {stream[11:0], 8'h5a}, group, code, 1'b0, REASON_GUEST));
    end else begin
      exp_unexpected++;
      exp_resp_events++;
    end
  endtask

  task automatic fmap_command(input logic [3:0] op, input logic [7:0] index, input logic [1:0] way,
                              input logic [79:0] entry, output logic [79:0] result);
    int guard;
    @(posedge clk);
    #0.01;
    tbl_valid = 1'b1;
    tbl_op    = op;
    tbl_index = index;
    tbl_way   = way;
    tbl_wdata = {48'b0, entry};
    guard     = 0;
    do begin
      step();
      guard++;
    end while (!tbl_done && guard < 200);
    check(tbl_done, "forward map command done");
    result = tbl_rdata[79:0];
    check(tbl_rdata[127:80] == '0, "upper read data zero");
    tbl_valid = 1'b0;
  endtask

  task automatic map_guest(input logic [6:0] guest, input logic [1:0] way);
    logic [79:0] entry;
    logic [79:0] result;
    logic [15:0] stream;
    logic [42:0] key;
    stream = 16'h0100 * 16'(guest);
    key    = {20'h00070 + 20'(guest), 16'h0040 + 16'(guest), guest};
    entry  = {{stream[11:0], 8'h5a}, stream, key, 1'b1};
    fmap_command(OP_FMAP_WRITE, map_index({5'b0, key}, int'(way)), way, entry, result);
    fmap_command(OP_FMAP_READ, map_index({5'b0, key}, int'(way)), way, '0, result);
    check(result == entry, "forward map entry read back");
  endtask

  task automatic wait_posted(input logic [15:0] stream, input logic [8:0] group);
    int guard;
    guard = 0;
    while (!posted_at.exists({stream, group}) && guard < 2000) begin
      step();
      guard++;
    end
    check(posted_at.exists({stream, group}), $sformatf("group %0d posted", group));
  endtask

  logic [SLOT_W-1:0] slot;
  logic [1:0]  side_top_seen = '0;
  int          flood_groups [$];
  logic [15:0] s3;
  logic [15:0] s4;
  logic [15:0] s5;

  initial begin
    rst              = 1'b1;
    sweep_active     = 1'b0;
    sweep_index      = '0;
    stage2_active    = 1'b0;
    trk_req_valid    = 1'b0;
    trk_req_slot     = '0;
    trk_req_stream   = '0;
    trk_req_group    = '0;
    trk_req_pasid    = '0;
    trk_req_last     = 1'b0;
    trk_req_mapped   = 1'b0;
    trk_req_guest    = '0;
    wr_oldest_valid  = 1'b0;
    wr_oldest_seq    = '0;
    cq_valid         = 1'b0;
    cq_data          = '0;
    rp_ready         = 1'b1;
    admit            = 1'b0;
    tbl_valid        = 1'b0;
    tbl_op           = '0;
    tbl_index        = '0;
    tbl_way          = '0;
    tbl_wdata        = '0;
    ring_done_valid  = 1'b0;
    ring_drop_last   = 1'b0;
    fw_stall         = 1'b0;
    rp_stall_percent = 0;
    cycle            = 0;
    measure          = 1'b0;
    last_cq_at       = 0;
    s3 = 16'h0300;
    s4 = 16'h0400;
    s5 = 16'h0500;

    repeat (4) @(posedge clk);
    #0.01;
    rst = 1'b0;
    sweep_active = 1'b1;
    for (int k = 0; k < 256; k++) begin
      sweep_index = 8'(k);
      step();
      check(!cq_ready, "cq_ready low in the sweep");
    end
    sweep_active = 1'b0;
    run(4);
    check(cq_ready && rp_credit_ok, "ready after the sweep");

    map_guest(7'd3, 2'd0);
    map_guest(7'd4, 2'd3);
    map_guest(7'd5, 2'd1);

    // A group of three, then its response
    request(s3, 9'd1, 1'b0, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    request(s3, 9'd1, 1'b0, 1'b1, 7'd3, 1'b0, 1'b1, 8'd2);
    request(s3, 9'd1, 1'b1, 1'b1, 7'd3, 1'b0, 1'b1, 8'd3);
    wait_posted(s3, 9'd1);
    respond(7'd3, 9'd1, 4'd5, 1);
    settle();

    // Unmapped requests: the last one is answered and frees its group's entry
    request(s3, 9'd2, 1'b0, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    request(s3, 9'd2, 1'b0, 1'b0, 7'd0, 1'b0, 1'b0, 8'd0);
    request(s3, 9'd2, 1'b1, 1'b0, 7'd0, 1'b0, 1'b0, 8'd0);
    request(s3, 9'd2, 1'b1, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    wait_posted(s3, 9'd2);
    respond(7'd3, 9'd2, 4'd2, 1);
    settle();

    // Collision: the live group keeps the entry, the other is refused and answered,
    // and opens the entry once it is free.
    check(slot_of(s4, 9'd3) == slot_of(s4 ^ 16'h0001, 9'd2), "colliding slots");
    request(s4, 9'd3, 1'b0, 1'b1, 7'd4, 1'b0, 1'b1, 8'd1);
    request(s4 ^ 16'h0001, 9'd2, 1'b0, 1'b1, 7'd4, 1'b0, 1'b0, 8'd0);
    request(s4 ^ 16'h0001, 9'd2, 1'b1, 1'b1, 7'd4, 1'b0, 1'b0, 8'd0);
    request(s4, 9'd3, 1'b1, 1'b1, 7'd4, 1'b0, 1'b1, 8'd2);
    request(s4, 9'd3, 1'b1, 1'b1, 7'd4, 1'b0, 1'b0, 8'd0);
    wait_posted(s4, 9'd3);
    respond(7'd4, 9'd3, 4'd0, 1);
    settle();
    request(s4 ^ 16'h0001, 9'd2, 1'b1, 1'b1, 7'd4, 1'b0, 1'b1, 8'd1);
    settle();

    // Responses to a free entry, an open group, the wrong guest and an unmapped device
    respond(7'd3, 9'd9, 4'd1, 0);
    request(s3, 9'd10, 1'b0, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    run(20);
    respond(7'd3, 9'd10, 4'd1, 0);
    request(s5, 9'd11, 1'b1, 1'b1, 7'd4, 1'b0, 1'b1, 8'd1);
    wait_posted(s5, 9'd11);
    respond(7'd5, 9'd11, 4'd1, 0);
    cq_queue.push_back(cq_word(7'd3, 16'h0777, 9'd1, 4'd0));
    exp_unexpected++;
    exp_unmapped_resp++;
    exp_resp_events++;
    settle();

    // Duplicate response
    request(s3, 9'd12, 1'b1, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    wait_posted(s3, 9'd12);
    respond(7'd3, 9'd12, 4'd3, 1);
    respond(7'd3, 9'd12, 4'd3, 0);
    settle();

    // Early responses held while the fabric stalls, sent once the last is posted
    fw_stall = 1'b1;
    request(s3, 9'd13, 1'b1, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    request(s4, 9'd14, 1'b1, 1'b1, 7'd4, 1'b0, 1'b1, 8'd1);
    request(s5, 9'd15, 1'b1, 1'b1, 7'd5, 1'b0, 1'b1, 8'd1);
    run(12);
    respond(7'd3, 9'd13, 4'd7, 1);
    respond(7'd4, 9'd14, 4'd7, 1);
    respond(7'd5, 9'd15, 4'd7, 1);
    run(100);
    check(expected_rp.size() == 3, "held responses wait for their descriptors");
    fw_stall = 1'b0;
    settle();

    // Ring-full last request with an early guest response: one automatic response
    request(s3, 9'd16, 1'b0, 1'b1, 7'd3, 1'b1, 1'b1, 8'd1);
    request(s3, 9'd16, 1'b1, 1'b1, 7'd3, 1'b1, 1'b1, 8'd2);
    respond(7'd3, 9'd16, 4'd0, 0);
    settle();
    request(s3, 9'd16, 1'b1, 1'b1, 7'd3, 1'b0, 1'b1, 8'd1);
    settle();

    // Full-rate requests to one bank while responses for that bank arrive
    slot = slot_of(s5, 9'd20);
    for (int g = 0; g < 512 && flood_groups.size() < 6; g++)
      if (bank_of(s4, 9'(g)) == slot[BANK_W-1:0] && slot_of(s4, 9'(g)) != slot)
        flood_groups.push_back(g);
    for (int k = 0; k < 4; k++) begin
      request(s5, 9'd20 + 9'(TRACK_BANKS * k), 1'b1, 1'b1, 7'd5, 1'b0, 1'b1, 8'd1);
      check(bank_of(s5, 9'd20 + 9'(TRACK_BANKS * k)) == slot[BANK_W-1:0], "response groups in the flooded bank");
    end
    wait_posted(s5, 9'd20 + 9'(3 * TRACK_BANKS));
    bubbles = 0;
    longest_response = 0;
    measure = 1'b1;
    for (int n = 0; n < 40; n++)
      foreach (flood_groups[k])
        request(s4, 9'(flood_groups[k]), 1'b0, 1'b1, 7'd4, 1'b0, 1'b1, 8'(n + 1));
    run(30);
    for (int k = 0; k < 4; k++) begin
      respond(7'd5, 9'd20 + 9'(TRACK_BANKS * k), 4'd9, 1);
      run(30);
    end
    settle();
    measure = 1'b0;
    check(bubbles >= 4, $sformatf("bubbles requested under one-bank traffic (%0d)", bubbles));
    check(longest_response <= 28 && longest_response > 11,
          $sformatf("response under one-bank traffic within 28 cycles (%0d)", longest_response));

    // Bursts of responses against rp_ready stalls
    for (int k = 0; k < 12; k++)
      request(k % 2 ? s3 : s4, 9'd100 + 9'(k), 1'b1, 1'b1, k % 2 ? 7'd3 : 7'd4, 1'b0, 1'b1, 8'd1);
    wait_posted(s3, 9'd111);
    wait_posted(s4, 9'd110);
    rp_stall_percent = 60;
    for (int k = 0; k < 12; k++)
      respond(k % 2 ? 7'd3 : 7'd4, 9'd100 + 9'(k), 4'(k), 1);
    settle();
    rp_stall_percent = 0;

    // Counters and events
    check(got_unmapped == exp_unmapped, $sformatf("UNMAPPED %0d, expected %0d", got_unmapped, exp_unmapped));
    check(got_refused == exp_refused, $sformatf("REFUSED %0d, expected %0d", got_refused, exp_refused));
    check(got_responses == exp_responses, $sformatf("RESPONSES %0d, expected %0d", got_responses, exp_responses));
    check(got_unexpected == exp_unexpected,
          $sformatf("UNEXPECTED %0d, expected %0d", got_unexpected, exp_unexpected));
    check(got_auto == exp_auto, $sformatf("AUTO %0d, expected %0d", got_auto, exp_auto));
    check(got_unmapped_resp == exp_unmapped_resp,
          $sformatf("UNMAPPED_RESP %0d, expected %0d", got_unmapped_resp, exp_unmapped_resp));
    check(trk_events == exp_trk_events, $sformatf("tracker events %0d, expected %0d", trk_events, exp_trk_events));
    check(resp_events == exp_resp_events, $sformatf("response events %0d, expected %0d", resp_events, exp_resp_events));
    check(oldest_seq == next_seq, "window empty at the end");
    check(rp_credit_ok, "root-port places returned");
    check(side_top_seen == 2'b11, $sformatf("slot bit %0d at 0 and 1 on the side slot", SLOT_W - 1));
    $display("tb_resp: slot of %0d bits at %0d banks", SLOT_W, TRACK_BANKS);

    if (errors == 0)
      $display("tb_resp: %0d passed, 0 failed (%0d responses, %0d automatic, %0d unexpected, %0d bubbles, longest wait %0d)",
               checks, got_responses, got_auto, got_unexpected, bubbles, longest_response);
    else
      $error("tb_resp: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #400000;
    $error("tb_resp: watchdog");
    $finish;
  end

endmodule
