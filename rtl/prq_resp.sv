// Response pipeline. Guest responses pass a two-entry skid buffer and the forward map
// into a short queue, and then wait in the response slot for their tracker bank, where
// they close their group, wait in the hold queue for the group's last descriptor, or
// are dropped as unexpected. Automatic closes of ring-full last requests compete with
// the response slot for the bank, and whichever has waited longer goes first. Sent
// responses and automatic responses meet in the root-port queue, whose places are
// reserved at ingest for requests and before the bank read for guest responses.
module prq_resp
#(
  parameter int TRACK_BANKS = prq_pkg::TRACK_BANKS,
  localparam int SLOT_W = prq_pkg::track_slot_width(TRACK_BANKS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        sweep_active,
  input  logic                        core_ready,

  // guest responses
  input  logic                        cq_valid,
  input  logic [95:0]                 cq_data,
  output logic                        cq_ready,

  // root-port responses
  output logic                        rp_valid,
  output logic [63:0]                 rp_data,
  input  logic                        rp_ready,

  // admission and bubbles
  output logic                        rp_credit_ok,
  input  logic                        admit,
  output logic                        bubble_req,

  // forward map commands
  input  logic                        tbl_valid,
  input  logic [3:0]                  tbl_op,
  input  logic [7:0]                  tbl_index,
  input  logic [1:0]                  tbl_way,
  input  logic [127:0]                tbl_wdata,
  output logic                        tbl_done,
  output logic [127:0]                tbl_rdata,

  // forward map
  output logic                        fmap_wake,
  output logic                        fmap_valid,
  output logic [prq_pkg::FMAP_KEY_W-1:0]    fmap_key,
  output logic [prq_pkg::MAP_WAYS-1:0][7:0] fmap_index,
  input  logic                        fmap_hit,
  input  logic [prq_pkg::FMAP_RESULT_W-1:0] fmap_result,
  output logic                        fmap_cmd_valid,
  output logic                        fmap_cmd_write,
  output logic [1:0]                  fmap_cmd_way,
  output logic [7:0]                  fmap_cmd_index,
  output logic [prq_pkg::MAP_ENTRY_W-1:0]   fmap_cmd_wdata,
  input  logic                        fmap_cmd_done,
  input  logic [prq_pkg::MAP_ENTRY_W-1:0]   fmap_cmd_rdata,

  // request at the tracker read, stage 4
  input  logic                        trk_req_valid,
  input  logic [SLOT_W-1:0]           trk_req_slot,

  // request outcomes, stages 6 and 7
  input  logic                        resp_wake,
  input  logic                        place_release,
  input  logic                        auto_valid,
  input  logic [1:0]                  auto_reason,
  input  logic [15:0]                 auto_stream,
  input  logic [19:0]                 auto_pasid,
  input  logic [8:0]                  auto_group,
  input  logic                        drop_valid,
  input  logic                        drop_last,
  input  logic [SLOT_W-1:0]           drop_slot,
  input  logic [15:0]                 drop_stream,
  input  logic [8:0]                  drop_group,
  input  logic [19:0]                 drop_pasid,
  input  logic [9:0]                  drop_seq,
  input  logic                        ring_done_valid,
  input  logic                        ring_drop_last,

  // in-flight window
  input  logic [9:0]                  oldest_seq,
  input  logic [9:0]                  next_seq,
  output logic                        close_head_valid,
  output logic [9:0]                  close_head_seq,

  // side slot
  output logic                        side_wake,
  output logic                        side_valid,
  output logic                        side_close,
  output logic                        side_held,
  output logic [SLOT_W-1:0]           side_slot,
  output logic [15:0]                 side_stream,
  output logic [8:0]                  side_group,
  output logic [6:0]                  side_guest,
  output logic [9:0]                  side_seq,
  input  logic                        side_res_valid,
  input  logic [1:0]                  side_res_outcome,
  input  logic [9:0]                  side_res_seq,

  // counts and events
  output logic [1:0]                  cnt_responses_inc,
  output logic [1:0]                  cnt_unexpected_inc,
  output logic [1:0]                  cnt_auto_inc,
  output logic [1:0]                  cnt_unmapped_resp_inc,
  output logic                        ev_valid,
  output logic [3:0]                  ev_cause,
  output logic [6:0]                  ev_guest,
  output logic [15:0]                 ev_stream,
  output logic [8:0]                  ev_group
);

  import prq_pkg::*;

  localparam int BANK_W = track_bank_bits(TRACK_BANKS);
  localparam int CQ_USED_W = CQ_CODE_LSB + CODE_W;
  localparam int NEW_DEPTH = 4;
  localparam int HOLD_DEPTH = 4;
  localparam int HOLD_WAITING_MAX = 2;
  localparam int CLOSE_DEPTH = 16;
  localparam int RP_DEPTH = 16;
  localparam int RP_W = RP_REASON_LSB + 2;
  localparam int WAIT_LIMIT = 8;

  localparam logic [1:0] OUTCOME_UNEXPECTED = 2'd0;
  localparam logic [1:0] OUTCOME_FORWARD = 2'd1;
  localparam logic [1:0] OUTCOME_HOLD = 2'd2;

  // Bank count
  if (!track_banks_served(TRACK_BANKS)) begin : g_bank_count
    $fatal(1, "prq_resp: TRACK_BANKS is %0d, and only powers of two from %0d to %0d are served",
           TRACK_BANKS, TRACK_BANKS_MIN, TRACK_BANKS_MAX);
  end

  typedef struct packed {
    logic [GUEST_W-1:0]  guest;
    logic [GROUP_W-1:0]  group;
    logic [CODE_W-1:0]   code;
    logic                hit;
    logic [STREAM_W-1:0] stream;
    logic [PASID_W-1:0]  pasid;
  } response_t;

  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [STREAM_W-1:0] stream;
    logic [GROUP_W-1:0]  group;
    logic [PASID_W-1:0]  pasid;
    logic [SEQ_W-1:0]    seq;
  } close_t;

  typedef struct packed {
    logic                    close;
    logic                    held;
    logic [1:0]              hold_index;
    logic [GUEST_W-1:0]      guest;
    logic [GROUP_W-1:0]      group;
    logic [CODE_W-1:0]       code;
    logic [STREAM_W-1:0]     stream;
    logic [PASID_W-1:0]      pasid;
    logic [SLOT_W-1:0]       slot;
  } flight_t;

  logic gated_clk;
  logic root_en_q;

  // skid buffer and ready, on clk
  logic                 cq_ready_q;
  logic [CQ_USED_W-1:0] skid_q [2];
  logic [1:0]           skid_count_q;
  logic [1:0]           skid_count_d;
  logic                 incoming;
  logic                 take;
  logic                 take_room;

  // root-port places, on clk
  logic [4:0]           places_q;
  logic [4:0]           places_d;
  logic                 rp_credit_ok_q;
  logic [2:0]           returns_q;
  logic                 place_ok;
  logic                 ring_release;
  logic                 side_release;

  // forward map commands
  logic                 cmd_request_q;
  logic                 cmd_busy_q;
  logic                 cmd_offer;
  logic                 cmd_valid_q;
  logic                 cmd_write_q;
  logic [1:0]           cmd_way_q;
  logic [7:0]           cmd_index_q;
  logic [MAP_ENTRY_W-1:0] cmd_wdata_q;

  // stages 1 to 4
  logic                 s1_valid_q;
  logic [CQ_USED_W-1:0] s1_resp_q;
  logic [7:0]           s1_index_q [MAP_WAYS];
  logic [47:0]          skid_key;
  logic [4:2]           stage_valid_q;
  logic [GUEST_W-1:0]   stage_guest_q [2:4];
  logic [GROUP_W-1:0]   stage_group_q [2:4];
  logic [CODE_W-1:0]    stage_code_q [2:4];
  response_t            arrival;

  // new responses
  response_t            new_q [NEW_DEPTH];
  logic [2:0]           new_head_q;
  logic [2:0]           new_tail_q;
  logic [2:0]           new_count;
  logic                 new_empty;
  response_t            candidate;
  logic                 candidate_valid;
  logic                 candidate_load;
  logic                 candidate_drop;
  logic                 candidate_used;
  logic                 new_push;
  logic                 new_pop;
  logic [2:0]           pipe_count;
  logic                 take_room_q;

  // response slot
  logic                 slot_valid_q;
  logic                 slot_held_q;
  logic [1:0]           slot_hold_index_q;
  response_t            slot_resp_q;
  logic [SLOT_W-1:0]    slot_slot_q;
  logic [9:0]           slot_seq_q;
  logic [3:0]           slot_wait_q;
  logic                 slot_free;
  logic                 slot_load;
  logic                 load_held;
  logic [1:0]           load_hold_index;
  logic                 hold_room;

  // hold queue
  logic [HOLD_DEPTH-1:0] hold_valid_q;
  logic [HOLD_DEPTH-1:0] hold_issued_q;
  response_t            hold_resp_q [HOLD_DEPTH];
  logic [SLOT_W-1:0]    hold_slot_q [HOLD_DEPTH];
  logic [9:0]           hold_seq_q [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0] hold_ready;
  logic [HOLD_DEPTH-1:0] hold_posted_q;
  logic                 window_wrap;
  logic [3:0]           hold_count;
  logic [1:0]           hold_free_index;
  logic [3:0]           new_in_flight;

  // close queue
  close_t               close_q [CLOSE_DEPTH];
  logic [4:0]           close_head_q;
  logic [4:0]           close_issue_q;
  logic [4:0]           close_tail_q;
  logic [3:0]           close_wait_q;
  logic [3:0]           close_wait_d;
  logic                 close_pending;
  logic                 close_push;
  close_t               close_next;

  // bank clients
  logic [BANK_W-1:0]    req_bank;
  logic                 close_go;
  logic                 slot_go;
  logic                 pick_close;
  logic                 close_taken;
  logic                 slot_taken;
  logic [3:0]           slot_wait_d;
  logic                 close_starved;
  logic                 slot_starved;
  logic [2:0]           bubble_age_q;
  logic [1:0]           starved;
  logic [1:0]           on_way;

  // operations in the bank, taken 1 to 3 cycles ago
  logic [3:1]           flight_valid_q;
  flight_t              flight_q [1:3];
  flight_t              flight_next;
  logic                 result_close;
  logic                 result_forward;
  logic                 result_hold;
  logic                 result_unexpected;

  // root-port queue
  logic [RP_W-1:0]      rp_q [RP_DEPTH];
  logic [4:0]           rp_write_q;
  logic [4:0]           rp_read_q;
  logic                 rp_empty;
  logic                 rp_load;
  logic                 rp_valid_q;
  logic [RP_W-1:0]      rp_data_q;
  logic [RP_W-1:0]      side_word;
  logic [RP_W-1:0]      auto_word;
  logic                 enter_side_q;
  logic                 enter_auto_q;
  logic                 enter_close_q;
  logic [RP_W-1:0]      enter_side_word_q;
  logic [RP_W-1:0]      enter_auto_word_q;

  // events
  logic                 ev_valid_q;
  logic [GUEST_W-1:0]   ev_guest_q;
  logic [STREAM_W-1:0]  ev_stream_q;
  logic [GROUP_W-1:0]   ev_group_q;

  // Root clock gate
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || cq_valid || skid_count_q != 2'd0 || tbl_valid || cmd_busy_q ||
                 cmd_valid_q || s1_valid_q || |stage_valid_q || !new_empty || slot_valid_q ||
                 |hold_valid_q || close_head_q != close_tail_q || |flight_valid_q ||
                 enter_side_q || enter_auto_q || !rp_empty || rp_valid_q || ev_valid_q || resp_wake ||
                 ring_done_valid;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Skid buffer
  // cq_ready promises room for one more beat at the next edge.
  assign incoming = cq_valid && cq_ready_q;
  assign take     = skid_count_q != 2'd0 && core_ready && root_en_q && !cmd_offer && take_room;

  always_comb begin
    skid_count_d = skid_count_q;
    if (incoming && !take)
      skid_count_d = skid_count_q + 1'b1;
    else if (take && !incoming)
      skid_count_d = skid_count_q - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
      cq_ready_q   <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      cq_ready_q   <= core_ready && skid_count_d <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && skid_count_q == 2'd2)
      skid_q[0] <= skid_q[1];
    else if (incoming && (skid_count_q == 2'd0 || take))
      skid_q[0] <= cq_data[CQ_USED_W-1:0];
    if (incoming && skid_count_q == 2'd1 && !take)
      skid_q[1] <= cq_data[CQ_USED_W-1:0];
  end

  assign cq_ready = cq_ready_q;

  // Forward map commands
  // A command holds back one response, so it has the map's stage 1 to itself. The
  // operation is decoded a cycle ahead, away from the skid buffer's take.
  assign cmd_offer = cmd_request_q && !cmd_busy_q && core_ready && root_en_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_request_q <= 1'b0;
      cmd_busy_q    <= 1'b0;
      cmd_valid_q   <= 1'b0;
    end else begin
      cmd_request_q <= tbl_valid && (tbl_op == OP_FMAP_WRITE || tbl_op == OP_FMAP_READ);
      if (cmd_offer)
        cmd_busy_q <= 1'b1;
      else if (!tbl_valid)
        cmd_busy_q <= 1'b0;
      cmd_valid_q <= cmd_offer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cmd_offer) begin
      cmd_write_q <= tbl_op == OP_FMAP_WRITE;
      cmd_way_q   <= tbl_way;
      cmd_index_q <= tbl_index;
      cmd_wdata_q <= tbl_wdata[MAP_ENTRY_W-1:0];
    end
  end

  assign fmap_cmd_valid = cmd_valid_q;
  assign fmap_cmd_write = cmd_write_q;
  assign fmap_cmd_way   = cmd_way_q;
  assign fmap_cmd_index = cmd_index_q;
  assign fmap_cmd_wdata = cmd_wdata_q;
  assign tbl_done       = fmap_cmd_done;
  assign tbl_rdata      = {{(128 - MAP_ENTRY_W){1'b0}}, fmap_cmd_rdata};

  // Stage 1: forward map indices from the skid buffer's head
  assign skid_key = {{(48 - FMAP_KEY_W){1'b0}}, skid_q[0][FMAP_KEY_W-1:0]};

  always_ff @(posedge gated_clk) begin
    if (rst)
      s1_valid_q <= 1'b0;
    else
      s1_valid_q <= take;
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      s1_resp_q <= skid_q[0];
      for (int way = 0; way < MAP_WAYS; way++)
        s1_index_q[way] <= map_index(skid_key, way);
    end
  end

  assign fmap_wake  = skid_count_q != 2'd0 || tbl_valid && !cmd_busy_q;
  assign fmap_valid = s1_valid_q;
  assign fmap_key   = s1_resp_q[FMAP_KEY_W-1:0];

  for (genvar way = 0; way < MAP_WAYS; way++) begin : g_index
    assign fmap_index[way] = s1_index_q[way];
  end

  // Stages 2 to 4 carry what the map does not.
  always_ff @(posedge gated_clk) begin
    if (rst)
      stage_valid_q <= '0;
    else
      stage_valid_q <= {stage_valid_q[3:2], s1_valid_q};
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid_q) begin
      stage_guest_q[2] <= s1_resp_q[CQ_GUEST_LSB +: GUEST_W];
      stage_group_q[2] <= s1_resp_q[CQ_GROUP_LSB +: GROUP_W];
      stage_code_q[2]  <= s1_resp_q[CQ_CODE_LSB +: CODE_W];
    end
    for (int stage = 3; stage <= 4; stage++) begin
      if (stage_valid_q[stage - 1]) begin
        stage_guest_q[stage] <= stage_guest_q[stage - 1];
        stage_group_q[stage] <= stage_group_q[stage - 1];
        stage_code_q[stage]  <= stage_code_q[stage - 1];
      end
    end
  end

  assign arrival = '{guest:  stage_guest_q[4],
                     group:  stage_group_q[4],
                     code:   stage_code_q[4],
                     hit:    fmap_hit,
                     stream: fmap_result[FRES_STREAM_LSB +: STREAM_W],
                     pasid:  fmap_result[FRES_PASID_LSB +: PASID_W]};

  // New responses
  // A stage 4 response goes straight on when the queue is empty. Stage 1 takes a beat
  // only when every response in stages 1 to 4 has a place in the queue, counted from
  // the state after the last edge so that the take leaves this cycle's bank choice out.
  assign new_count       = new_tail_q - new_head_q;
  assign new_empty       = new_count == 3'd0;
  assign candidate       = new_empty ? arrival : new_q[new_head_q[1:0]];
  assign candidate_valid = !new_empty || stage_valid_q[4];
  assign candidate_used  = candidate_load || candidate_drop;
  assign new_pop         = candidate_used && !new_empty;
  assign new_push        = stage_valid_q[4] && !(candidate_used && new_empty);
  assign pipe_count      = 3'(take) + 3'(s1_valid_q) + 3'(stage_valid_q[2]) + 3'(stage_valid_q[3]) +
                           new_count + 3'(new_push) - 3'(new_pop);
  assign take_room       = take_room_q;

  always_ff @(posedge gated_clk) begin
    if (rst)
      take_room_q <= 1'b0;
    else
      take_room_q <= pipe_count < 3'(NEW_DEPTH);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      new_head_q <= '0;
      new_tail_q <= '0;
    end else begin
      new_head_q <= new_head_q + 3'(new_pop);
      new_tail_q <= new_tail_q + 3'(new_push);
    end
  end

  always_ff @(posedge gated_clk)
    if (new_push)
      new_q[new_tail_q[1:0]] <= arrival;

  // Hold queue
  // Two responses may wait, and the places above them belong to responses still on
  // their way to the bank, so that a hold found there always has a place.
  always_comb begin
    hold_count      = '0;
    hold_free_index = '0;
    for (int entry = HOLD_DEPTH - 1; entry >= 0; entry--) begin
      hold_count = hold_count + 4'(hold_valid_q[entry]);
      if (!hold_valid_q[entry])
        hold_free_index = 2'(entry);
      hold_ready[entry] = hold_valid_q[entry] && !hold_issued_q[entry] && hold_posted_q[entry];
    end
  end

  assign new_in_flight = 4'(slot_valid_q && !slot_held_q) +
                         4'(flight_valid_q[1] && !flight_q[1].close && !flight_q[1].held) +
                         4'(flight_valid_q[2] && !flight_q[2].close && !flight_q[2].held) +
                         4'(flight_valid_q[3] && !flight_q[3].held && result_hold);
  assign hold_room     = hold_count < 4'(HOLD_WAITING_MAX) && hold_count + new_in_flight < 4'(HOLD_DEPTH);

  // Response slot
  // A held response whose number has left the window goes before a new one. A response
  // without a forward map entry is dropped here, in a cycle that has no other event.
  assign slot_free = !slot_valid_q || slot_taken;
  assign load_held = slot_free && |hold_ready;

  always_comb begin
    load_hold_index = '0;
    for (int entry = HOLD_DEPTH - 1; entry >= 0; entry--)
      if (hold_ready[entry])
        load_hold_index = 2'(entry);
  end

  assign candidate_load = slot_free && !load_held && candidate_valid && candidate.hit && hold_room;
  assign candidate_drop = candidate_valid && !candidate.hit && !result_unexpected;
  assign slot_load      = load_held || candidate_load;

  always_ff @(posedge gated_clk) begin
    if (rst)
      slot_valid_q <= 1'b0;
    else if (slot_load)
      slot_valid_q <= 1'b1;
    else if (slot_taken)
      slot_valid_q <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (load_held) begin
      slot_held_q       <= 1'b1;
      slot_hold_index_q <= load_hold_index;
      slot_resp_q       <= hold_resp_q[load_hold_index];
      slot_slot_q       <= hold_slot_q[load_hold_index];
      slot_seq_q        <= hold_seq_q[load_hold_index];
    end else if (candidate_load) begin
      slot_held_q <= 1'b0;
      slot_resp_q <= candidate;
      slot_slot_q <= SLOT_W'(track_slot(candidate.group, candidate.stream, SLOT_W));
    end
  end

  // Close queue
  // A close stays at the head until its bank has run it, which keeps its number in the
  // window. Closes leave for the bank in order and come back in order.
  assign close_push       = ring_drop_last && drop_valid;
  assign close_pending    = close_issue_q != close_tail_q;
  assign close_head_valid = close_head_q != close_tail_q;
  assign close_head_seq   = close_q[close_head_q[3:0]].seq;
  assign close_next       = close_q[close_issue_q[3:0]];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      close_head_q  <= '0;
      close_issue_q <= '0;
      close_tail_q  <= '0;
    end else begin
      close_head_q  <= close_head_q + 5'(result_close);
      close_issue_q <= close_issue_q + 5'(close_taken);
      close_tail_q  <= close_tail_q + 5'(close_push);
    end
  end

  always_ff @(posedge gated_clk)
    if (close_push)
      close_q[close_tail_q[3:0]] <= '{slot: drop_slot, stream: drop_stream, group: drop_group,
                                     pasid: drop_pasid, seq: drop_seq};

  // Bank clients
  // A client may go only to a bank that the request leaves free, and a guest response
  // only with a root-port place. Of two that may go, the one that has waited longer
  // goes first, and the close on a tie.
  assign req_bank   = trk_req_slot[BANK_W-1:0];
  assign close_go   = close_pending && !(trk_req_valid && req_bank == close_next.slot[BANK_W-1:0]);
  assign slot_go    = slot_valid_q && place_ok && !(trk_req_valid && req_bank == slot_slot_q[BANK_W-1:0]);
  assign pick_close = close_go && (!slot_go || close_wait_q >= slot_wait_q);

  assign side_valid  = close_go || slot_go;
  assign side_close  = pick_close;
  assign side_held   = !pick_close && slot_held_q;
  assign side_slot   = pick_close ? close_next.slot : slot_slot_q;
  assign side_stream = pick_close ? close_next.stream : slot_resp_q.stream;
  assign side_group  = pick_close ? close_next.group : slot_resp_q.group;
  assign side_guest  = slot_resp_q.guest;
  assign side_seq    = pick_close ? close_next.seq : slot_seq_q;
  assign side_wake   = close_push || close_pending || slot_load || slot_valid_q;

  // The tracker takes every operation offered here, since the bank is free.
  assign close_taken = close_go && pick_close;
  assign slot_taken  = slot_go && !pick_close;

  // Wait counters and bubbles
  // Each client counts the cycles it has waited since it was last served. Ingest holds
  // back one request for every client past the limit that has no bubble on its way.
  assign close_wait_d = close_taken || !close_pending ? '0 :
                        close_wait_q == '1 ? close_wait_q : close_wait_q + 1'b1;
  assign slot_wait_d  = slot_load || !slot_valid_q || slot_taken ? '0 :
                        slot_wait_q == '1 ? slot_wait_q : slot_wait_q + 1'b1;

  assign close_starved = close_pending && !close_taken && close_wait_d >= 4'(WAIT_LIMIT);
  assign slot_starved  = slot_valid_q && !slot_taken && slot_wait_d >= 4'(WAIT_LIMIT);
  assign starved       = 2'(close_starved) + 2'(slot_starved);
  assign on_way        = 2'(bubble_age_q[0]) + 2'(bubble_age_q[1]) + 2'(bubble_age_q[2]);
  assign bubble_req    = starved > on_way;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      close_wait_q <= '0;
      slot_wait_q  <= '0;
      bubble_age_q <= '0;
    end else begin
      close_wait_q <= close_wait_d;
      slot_wait_q  <= slot_wait_d;
      bubble_age_q <= {bubble_age_q[1:0], bubble_req};
    end
  end

  // Operations in the bank
  assign flight_next = pick_close ?
                       '{close: 1'b1, held: 1'b0, hold_index: '0, guest: '0, group: close_next.group,
                         code: '0, stream: close_next.stream, pasid: close_next.pasid,
                         slot: close_next.slot} :
                       '{close: 1'b0, held: slot_held_q, hold_index: slot_hold_index_q,
                         guest: slot_resp_q.guest, group: slot_resp_q.group, code: slot_resp_q.code,
                         stream: slot_resp_q.stream, pasid: slot_resp_q.pasid, slot: slot_slot_q};

  always_ff @(posedge gated_clk) begin
    if (rst)
      flight_valid_q <= '0;
    else
      flight_valid_q <= {flight_valid_q[2:1], side_valid};
  end

  always_ff @(posedge gated_clk) begin
    if (side_valid)
      flight_q[1] <= flight_next;
    if (flight_valid_q[1])
      flight_q[2] <= flight_q[1];
    if (flight_valid_q[2])
      flight_q[3] <= flight_q[2];
  end

  assign result_close      = side_res_valid && flight_q[3].close;
  assign result_forward    = side_res_valid && !flight_q[3].close && side_res_outcome == OUTCOME_FORWARD;
  assign result_hold       = side_res_valid && !flight_q[3].close && side_res_outcome == OUTCOME_HOLD;
  assign result_unexpected = side_res_valid && !flight_q[3].close && side_res_outcome == OUTCOME_UNEXPECTED;

  // Hold queue updates
  // A hold takes a free place, a held response found again in the window waits on, and
  // any other outcome of a held response frees its place.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hold_valid_q  <= '0;
      hold_issued_q <= '0;
    end else begin
      if (load_held)
        hold_issued_q[load_hold_index] <= 1'b1;
      if (side_res_valid && flight_q[3].held) begin
        hold_issued_q[flight_q[3].hold_index] <= 1'b0;
        if (!result_hold)
          hold_valid_q[flight_q[3].hold_index] <= 1'b0;
      end
      if (result_hold && !flight_q[3].held) begin
        hold_valid_q[hold_free_index]  <= 1'b1;
        hold_issued_q[hold_free_index] <= 1'b0;
      end
    end
  end

  // A held response retries once its number has left the window. The compare is a
  // cycle old, which at worst costs a retry that holds again.
  assign window_wrap = next_seq < oldest_seq;

  always_ff @(posedge gated_clk)
    for (int entry = 0; entry < HOLD_DEPTH; entry++)
      hold_posted_q[entry] <= window_wrap ? hold_seq_q[entry] < oldest_seq && hold_seq_q[entry] >= next_seq :
                                            hold_seq_q[entry] < oldest_seq || hold_seq_q[entry] >= next_seq;

  always_ff @(posedge gated_clk) begin
    if (result_hold && !flight_q[3].held) begin
      hold_resp_q[hold_free_index] <= '{guest: flight_q[3].guest, group: flight_q[3].group,
                                        code: flight_q[3].code, hit: 1'b1,
                                        stream: flight_q[3].stream, pasid: flight_q[3].pasid};
      hold_slot_q[hold_free_index] <= flight_q[3].slot;
      hold_seq_q[hold_free_index]  <= side_res_seq;
    end
  end

  // Root-port places
  // Requests reserve at ingest. A guest response reserves when its bank takes it and
  // keeps the place only if it is sent.
  assign place_ok     = places_q <= 5'(RP_DEPTH - 3);
  assign ring_release = ring_done_valid && !ring_drop_last && drop_last;
  assign side_release = side_res_valid && !flight_q[3].close && !result_forward;

  // Returns are summed a cycle late, which only keeps a place a cycle longer, and the
  // credit flop assumes that both reservations of this cycle happen.
  assign places_d = places_q + 5'(admit) + 5'(slot_taken) - 5'(returns_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      places_q       <= '0;
      returns_q      <= '0;
      rp_credit_ok_q <= 1'b0;
    end else begin
      places_q       <= places_d;
      returns_q      <= 3'(place_release) + 3'(ring_release) + 3'(side_release) + 3'(rp_valid_q && rp_ready);
      rp_credit_ok_q <= places_q - 5'(returns_q) <= 5'(RP_DEPTH - 4);
    end
  end

  assign rp_credit_ok = rp_credit_ok_q;

  // Root-port queue
  // A bank result and an automatic response from the tracker may arrive together. Both
  // are registered before the queue, away from the bank and the tracker.
  assign side_word = {result_close ? REASON_RING_FULL : REASON_GUEST, result_close,
                      result_close ? 4'd0 : flight_q[3].code, flight_q[3].group, flight_q[3].pasid,
                      flight_q[3].stream};
  assign auto_word = {auto_reason, 1'b1, auto_reason == REASON_UNMAPPED ? 4'd1 : 4'd0, auto_group,
                      auto_pasid, auto_stream};
  assign rp_empty  = rp_write_q == rp_read_q;
  assign rp_load   = !rp_valid_q || rp_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enter_side_q   <= 1'b0;
      enter_auto_q   <= 1'b0;
      enter_close_q  <= 1'b0;
    end else begin
      enter_side_q   <= result_close || result_forward;
      enter_auto_q   <= auto_valid;
      enter_close_q  <= result_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_close || result_forward)
      enter_side_word_q <= side_word;
    if (auto_valid)
      enter_auto_word_q <= auto_word;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rp_write_q <= '0;
      rp_read_q  <= '0;
      rp_valid_q <= 1'b0;
    end else begin
      rp_write_q <= rp_write_q + 5'(enter_side_q) + 5'(enter_auto_q);
      if (rp_load) begin
        rp_valid_q <= !rp_empty;
        rp_read_q  <= rp_read_q + 5'(!rp_empty);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (enter_side_q)
      rp_q[rp_write_q[3:0]] <= enter_side_word_q;
    if (enter_auto_q)
      rp_q[4'(rp_write_q[3:0] + 4'(enter_side_q))] <= enter_auto_word_q;
    if (rp_load)
      rp_data_q <= rp_q[rp_read_q[3:0]];
  end

  assign rp_valid = rp_valid_q;
  assign rp_data  = {{(64 - RP_W){1'b0}}, rp_data_q};

  // Counts and cause 4
  assign cnt_responses_inc     = {1'b0, enter_side_q && !enter_close_q};
  assign cnt_unexpected_inc    = {1'b0, result_unexpected || candidate_drop};
  assign cnt_auto_inc          = 2'(enter_close_q) + 2'(enter_auto_q);
  assign cnt_unmapped_resp_inc = {1'b0, candidate_drop};

  always_ff @(posedge gated_clk) begin
    if (rst)
      ev_valid_q <= 1'b0;
    else
      ev_valid_q <= result_unexpected || candidate_drop;
  end

  always_ff @(posedge gated_clk) begin
    if (result_unexpected) begin
      ev_guest_q  <= flight_q[3].guest;
      ev_stream_q <= flight_q[3].stream;
      ev_group_q  <= flight_q[3].group;
    end else if (candidate_drop) begin
      ev_guest_q  <= candidate.guest;
      ev_stream_q <= '0;
      ev_group_q  <= candidate.group;
    end
  end

  assign ev_valid  = ev_valid_q;
  assign ev_cause  = ev_valid_q ? CAUSE_UNEXPECTED : '0;
  assign ev_guest  = ev_valid_q ? ev_guest_q : '0;
  assign ev_stream = ev_valid_q ? ev_stream_q : '0;
  assign ev_group  = ev_valid_q ? ev_group_q : '0;

  logic unused_inputs;
  assign unused_inputs = ^{cq_data[95:CQ_USED_W], tbl_wdata[127:MAP_ENTRY_W], trk_req_slot[SLOT_W-1:BANK_W],
                           slot_resp_q.hit};

endmodule
