// Tracker: the crossbar from the request pipeline and the side slot into the banks,
// issue sequence numbers and the in-flight window. A request reads its bank in stage
// 4, takes its number in stage 5 and is answered by its bank's loop in stage 6. The
// side slot gets a bank only in a cycle in which the request does not use it. Refused
// and unmapped requests are counted and answered here, and their events leave in
// stage 7 beside the ring's.
module prq_tracker
#(
  parameter int TRACK_BANKS = prq_pkg::TRACK_BANKS,
  localparam int SLOT_W = prq_pkg::track_slot_width(TRACK_BANKS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_index,
  input  logic              stage2_active,

  // request, stage 4
  input  logic              trk_req_valid,
  input  logic [SLOT_W-1:0] trk_req_slot,
  input  logic [15:0]       trk_req_stream,
  input  logic [8:0]        trk_req_group,
  input  logic [19:0]       trk_req_pasid,
  input  logic              trk_req_last,

  // reverse map result, stage 5
  input  logic              trk_req_mapped,
  input  logic [6:0]        trk_req_guest,

  // result, stage 6
  output logic              trk_res_valid,
  output logic              trk_res_accepted,
  output logic [9:0]        trk_res_seq,
  output logic [7:0]        trk_res_count,

  // in-flight window
  input  logic              wr_oldest_valid,
  input  logic [9:0]        wr_oldest_seq,
  input  logic              close_head_valid,
  input  logic [9:0]        close_head_seq,
  output logic [9:0]        oldest_seq,
  output logic [9:0]        next_seq,

  // request outcomes for the response pipeline
  output logic              resp_wake,
  output logic              place_release,
  output logic              auto_valid,
  output logic [1:0]        auto_reason,
  output logic [15:0]       auto_stream,
  output logic [19:0]       auto_pasid,
  output logic [8:0]        auto_group,
  output logic              drop_valid,
  output logic              drop_last,
  output logic [SLOT_W-1:0] drop_slot,
  output logic [15:0]       drop_stream,
  output logic [8:0]        drop_group,
  output logic [19:0]       drop_pasid,
  output logic [9:0]        drop_seq,

  // side slot
  input  logic              side_wake,
  input  logic              side_valid,
  input  logic              side_close,
  input  logic              side_held,
  input  logic [SLOT_W-1:0] side_slot,
  input  logic [15:0]       side_stream,
  input  logic [8:0]        side_group,
  input  logic [6:0]        side_guest,
  input  logic [9:0]        side_seq,
  output logic              side_res_valid,
  output logic [1:0]        side_res_outcome,
  output logic [9:0]        side_res_seq,

  // counts and events
  output logic [1:0]        cnt_unmapped_inc,
  output logic [1:0]        cnt_refused_inc,
  output logic              ev_valid,
  output logic [3:0]        ev_cause,
  output logic [6:0]        ev_guest,
  output logic [15:0]       ev_stream,
  output logic [8:0]        ev_group
);

  import prq_pkg::*;

  localparam int BANK_W = track_bank_bits(TRACK_BANKS);

  // Bank count
  if (!track_banks_served(TRACK_BANKS)) begin : g_bank_count
    $fatal(1, "prq_tracker: TRACK_BANKS is %0d, and only powers of two from %0d to %0d are served",
           TRACK_BANKS, TRACK_BANKS_MIN, TRACK_BANKS_MAX);
  end

  logic gated_clk;
  logic root_en_q;

  // stage 5: request and side operation
  logic              req5_valid_q;
  logic [SLOT_W-1:0] req5_slot_q;
  logic [15:0]       req5_stream_q;
  logic [8:0]        req5_group_q;
  logic [19:0]       req5_pasid_q;
  logic              req5_last_q;
  logic              side5_valid_q;
  logic [SLOT_W-1:0] side5_slot_q;
  logic              side5_close_q;
  logic              side5_held_q;
  logic [15:0]       side5_stream_q;
  logic [8:0]        side5_group_q;
  logic [6:0]        side5_guest_q;
  logic [9:0]        side5_seq_q;
  logic [9:0]        next_seq_q;

  // stage 6: the loop cycle
  logic              req6_valid_q;
  logic [SLOT_W-1:0] req6_slot_q;
  logic [15:0]       req6_stream_q;
  logic [8:0]        req6_group_q;
  logic [19:0]       req6_pasid_q;
  logic              req6_last_q;
  logic              req6_mapped_q;
  logic [6:0]        req6_guest_q;
  logic [9:0]        req6_seq_q;

  // stage 6 result and its stage 7 copy
  logic              res_valid_q;
  logic              res_accepted_q;
  logic              res_refused_q;
  logic [7:0]        res_count_q;
  logic [SLOT_W-1:0] res_slot_q;
  logic [15:0]       res_stream_q;
  logic [8:0]        res_group_q;
  logic [19:0]       res_pasid_q;
  logic              res_last_q;
  logic              res_mapped_q;
  logic [6:0]        res_guest_q;
  logic [9:0]        res_seq_q;

  logic              copy_valid_q;
  logic              copy_accepted_q;
  logic              copy_mapped_q;
  logic              copy_last_q;
  logic [SLOT_W-1:0] copy_slot_q;
  logic [15:0]       copy_stream_q;
  logic [8:0]        copy_group_q;
  logic [19:0]       copy_pasid_q;
  logic [6:0]        copy_guest_q;
  logic [9:0]        copy_seq_q;

  logic [9:0]        oldest_q;
  logic [9:0]        oldest_d;
  logic [9:0]        queued_oldest;
  logic [9:0]        queued_gap;
  logic              close_after;

  // banks
  logic [BANK_W-1:0]      req_bank;
  logic [BANK_W-1:0]      side_bank;
  logic                   side_blocked;
  logic                   side_take;
  logic [TRACK_BANKS-1:0] bank_read;
  logic [6:0]             bank_read_entry [TRACK_BANKS];
  logic [TRACK_BANKS-1:0] bank_req_here;
  logic [TRACK_BANKS-1:0] bank_side_here;
  logic [TRACK_BANKS-1:0] loop_request;
  logic [TRACK_BANKS-1:0] loop_accepted;
  logic [TRACK_BANKS-1:0] loop_refused;
  logic [7:0]             loop_count [TRACK_BANKS];
  logic [TRACK_BANKS-1:0] bank_res_valid;
  logic [1:0]             bank_res_outcome [TRACK_BANKS];
  logic [9:0]             bank_res_seq [TRACK_BANKS];
  logic                   bank_wake;
  logic                   accepted;
  logic                   refused;
  logic [7:0]             count;

  // Root clock gate
  // The window keeps the clock while anything is in flight, so that the oldest number
  // follows the writer and the close queue.
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || stage2_active || trk_req_valid || side_wake || side_valid ||
                 req5_valid_q || side5_valid_q || req6_valid_q || res_valid_q || copy_valid_q ||
                 wr_oldest_valid || close_head_valid || oldest_q != next_seq_q;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 4: crossbar
  // A request owns its bank. The side slot takes its bank in any other cycle.
  assign req_bank     = trk_req_slot[BANK_W-1:0];
  assign side_bank    = side_slot[BANK_W-1:0];
  assign side_blocked = trk_req_valid && req_bank == side_bank;
  assign side_take    = side_valid && !side_blocked;
  assign bank_wake    = stage2_active || side_wake || side_valid;

  for (genvar bank = 0; bank < TRACK_BANKS; bank++) begin : g_read
    assign bank_read[bank]       = trk_req_valid && req_bank == BANK_W'(bank) ||
                                   side_take && side_bank == BANK_W'(bank);
    assign bank_read_entry[bank] = trk_req_valid && req_bank == BANK_W'(bank) ?
                                   trk_req_slot[BANK_W +: 7] : side_slot[BANK_W +: 7];
    assign bank_req_here[bank]   = req5_valid_q && req5_slot_q[BANK_W-1:0] == BANK_W'(bank);
    assign bank_side_here[bank]  = side5_valid_q && side5_slot_q[BANK_W-1:0] == BANK_W'(bank);
  end

  // Stage 5
  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active) begin
      req5_valid_q  <= 1'b0;
      side5_valid_q <= 1'b0;
      next_seq_q    <= '0;
    end else begin
      req5_valid_q  <= trk_req_valid;
      side5_valid_q <= side_take;
      if (req5_valid_q)
        next_seq_q <= next_seq_q + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trk_req_valid) begin
      req5_slot_q   <= trk_req_slot;
      req5_stream_q <= trk_req_stream;
      req5_group_q  <= trk_req_group;
      req5_pasid_q  <= trk_req_pasid;
      req5_last_q   <= trk_req_last;
    end
    if (side_take) begin
      side5_slot_q   <= side_slot;
      side5_close_q  <= side_close;
      side5_held_q   <= side_held;
      side5_stream_q <= side_stream;
      side5_group_q  <= side_group;
      side5_guest_q  <= side_guest;
      side5_seq_q    <= side_seq;
    end
  end

  // Banks
  for (genvar bank = 0; bank < TRACK_BANKS; bank++) begin : g_bank
    prq_track_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .sweep_active     (sweep_active),
      .sweep_index      (sweep_index[6:0]),
      .wake             (bank_wake),
      .oldest_seq       (oldest_q),
      .next_seq         (next_seq_q),
      .read_valid       (bank_read[bank]),
      .read_entry       (bank_read_entry[bank]),
      .req_here         (bank_req_here[bank]),
      .req_entry        (req5_slot_q[BANK_W +: 7]),
      .req_mapped       (trk_req_mapped),
      .req_last         (req5_last_q),
      .req_stream       (req5_stream_q),
      .req_group        (req5_group_q),
      .req_guest        (trk_req_guest),
      .req_seq          (next_seq_q),
      .side_here        (bank_side_here[bank]),
      .side_entry       (side5_slot_q[BANK_W +: 7]),
      .side_close       (side5_close_q),
      .side_held        (side5_held_q),
      .side_stream      (side5_stream_q),
      .side_group       (side5_group_q),
      .side_guest       (side5_guest_q),
      .side_seq         (side5_seq_q),
      .loop_request     (loop_request[bank]),
      .loop_accepted    (loop_accepted[bank]),
      .loop_refused     (loop_refused[bank]),
      .loop_count       (loop_count[bank]),
      .side_res_valid   (bank_res_valid[bank]),
      .side_res_outcome (bank_res_outcome[bank]),
      .side_res_seq     (bank_res_seq[bank])
    );
  end

  // Stage 6: the request in the loop
  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active)
      req6_valid_q <= 1'b0;
    else
      req6_valid_q <= req5_valid_q;
  end

  always_ff @(posedge gated_clk) begin
    if (req5_valid_q) begin
      req6_slot_q   <= req5_slot_q;
      req6_stream_q <= req5_stream_q;
      req6_group_q  <= req5_group_q;
      req6_pasid_q  <= req5_pasid_q;
      req6_last_q   <= req5_last_q;
      req6_mapped_q <= trk_req_mapped;
      req6_guest_q  <= trk_req_guest;
      req6_seq_q    <= next_seq_q;
    end
  end

  // Every bank drives zeros unless its loop holds the request.
  always_comb begin
    accepted = 1'b0;
    refused  = 1'b0;
    count    = '0;
    for (int bank = 0; bank < TRACK_BANKS; bank++) begin
      accepted = accepted | loop_accepted[bank];
      refused  = refused | loop_refused[bank];
      count    = count | loop_count[bank];
    end
  end

  // Stage 6 result and the stage 7 copy
  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active) begin
      res_valid_q  <= 1'b0;
      copy_valid_q <= 1'b0;
    end else begin
      res_valid_q  <= req6_valid_q;
      copy_valid_q <= res_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req6_valid_q) begin
      res_accepted_q <= accepted;
      res_refused_q  <= refused;
      res_count_q    <= count;
      res_slot_q     <= req6_slot_q;
      res_stream_q   <= req6_stream_q;
      res_group_q    <= req6_group_q;
      res_pasid_q    <= req6_pasid_q;
      res_last_q     <= req6_last_q;
      res_mapped_q   <= req6_mapped_q;
      res_guest_q    <= req6_guest_q;
      res_seq_q      <= req6_seq_q;
    end
    if (res_valid_q) begin
      copy_accepted_q <= res_accepted_q;
      copy_mapped_q   <= res_mapped_q;
      copy_last_q     <= res_last_q;
      copy_slot_q     <= res_slot_q;
      copy_stream_q   <= res_stream_q;
      copy_group_q    <= res_group_q;
      copy_pasid_q    <= res_pasid_q;
      copy_guest_q    <= res_guest_q;
      copy_seq_q      <= res_seq_q;
    end
  end

  assign trk_res_valid    = res_valid_q;
  assign trk_res_accepted = res_valid_q && res_accepted_q;
  assign trk_res_seq      = res_seq_q;
  assign trk_res_count    = res_count_q;

  // Outcomes at the tracker
  // A non-last request returns its root-port place here. A refused or unmapped last
  // request turns its place into the automatic response.
  assign resp_wake     = req6_valid_q || res_valid_q;
  assign place_release = res_valid_q && !res_last_q;
  assign auto_valid    = res_valid_q && res_last_q && !res_accepted_q;
  assign auto_reason   = res_mapped_q ? REASON_REFUSED : REASON_UNMAPPED;
  assign auto_stream   = res_stream_q;
  assign auto_pasid    = res_pasid_q;
  assign auto_group    = res_group_q;

  assign cnt_unmapped_inc = {1'b0, res_valid_q && !res_mapped_q};
  assign cnt_refused_inc  = {1'b0, res_valid_q && res_refused_q};

  // Stage 7 copy for the automatic close
  assign drop_valid  = copy_valid_q && copy_accepted_q;
  assign drop_last   = copy_last_q;
  assign drop_slot   = copy_slot_q;
  assign drop_stream = copy_stream_q;
  assign drop_group  = copy_group_q;
  assign drop_pasid  = copy_pasid_q;
  assign drop_seq    = copy_seq_q;

  // Events, causes 2 and 3, in stage 7
  assign ev_valid  = copy_valid_q && !copy_accepted_q;
  assign ev_cause  = !ev_valid ? '0 : copy_mapped_q ? CAUSE_REFUSED : CAUSE_UNMAPPED;
  assign ev_guest  = ev_valid && copy_mapped_q ? copy_guest_q : '0;
  assign ev_stream = ev_valid ? copy_stream_q : '0;
  assign ev_group  = ev_valid ? copy_group_q : '0;

  // Side outcome, from the bank that ran it
  always_comb begin
    side_res_valid   = 1'b0;
    side_res_outcome = '0;
    side_res_seq     = '0;
    for (int bank = 0; bank < TRACK_BANKS; bank++) begin
      side_res_valid   = side_res_valid | bank_res_valid[bank];
      side_res_outcome = side_res_outcome | bank_res_outcome[bank];
      side_res_seq     = side_res_seq | bank_res_seq[bank];
    end
  end

  // In-flight window
  // Numbers are given out in order, so the writer and the close queue hold the oldest
  // numbers, then the stage 7 copy, the stage 6 result and the loop. The window is far
  // shorter than half the number space, so the sign of the difference between the
  // writer's number and the close queue's tells which is older.
  assign close_after   = !queued_gap[SEQ_W-1];
  assign queued_gap    = close_head_seq - wr_oldest_seq;
  assign queued_oldest = !close_head_valid ? wr_oldest_seq :
                         !wr_oldest_valid  ? close_head_seq :
                         close_after       ? wr_oldest_seq : close_head_seq;

  always_comb begin
    if (wr_oldest_valid || close_head_valid)
      oldest_d = queued_oldest;
    else if (copy_valid_q)
      oldest_d = copy_seq_q;
    else if (res_valid_q)
      oldest_d = res_seq_q;
    else if (req6_valid_q)
      oldest_d = req6_seq_q;
    else
      oldest_d = next_seq_q;
  end

  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active)
      oldest_q <= '0;
    else
      oldest_q <= oldest_d;
  end

  assign oldest_seq = oldest_q;
  assign next_seq   = next_seq_q;

  logic unused_bits;
  assign unused_bits = ^{sweep_index[7], loop_request};

endmodule
