// Front of the request pipeline. Beats land in a two-entry skid buffer, and a request
// moves on into the ingest register (stage 1) only when it can reserve a staging slot and
// a root-port place, so nothing behind stage 1 ever waits. Stage 1 stays empty for a
// bubble, for a table command that then rides down the pipeline, and during the sweep
// that ingest runs after reset. Stages 2 and 3 carry the request to the tracker.
module prq_ingest #(
  parameter int TRACK_BANKS = prq_pkg::TRACK_BANKS,
  localparam int SLOT_W = prq_pkg::track_slot_width(TRACK_BANKS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // page requests
  input  logic              pr_valid,
  input  logic [127:0]      pr_data,
  output logic              pr_ready,

  // admission and bubbles
  input  logic              rp_credit_ok,
  output logic              admit,
  input  logic              bubble_req,
  input  logic              ring_release,
  input  logic              wr_release,
  output logic [1:0]        cnt_requests_inc,

  // in-flight window
  input  logic [9:0]        oldest_seq,
  input  logic [9:0]        next_seq,

  // table commands
  input  logic              tbl_valid,
  input  logic [3:0]        tbl_op,
  input  logic [7:0]        tbl_index,
  input  logic [1:0]        tbl_way,
  input  logic [6:0]        tbl_guest,
  input  logic [127:0]      tbl_wdata,
  output logic              tbl_done,

  // sweep
  output logic              sweep_active,
  output logic [7:0]        sweep_index,
  output logic              core_ready,

  // reverse map, stage 1
  output logic              map_wake,
  output logic              map_valid,
  output logic [35:0]       map_key,
  output logic [3:0][7:0]   map_lookup_index,
  output logic              map_cmd_valid,
  output logic              map_cmd_write,
  output logic [1:0]        map_cmd_way,
  output logic [7:0]        map_cmd_index,
  output logic [79:0]       map_cmd_wdata,

  // ring command operands, held until the next command
  output logic [6:0]        cmd_guest,
  output logic [57:0]       cmd_wdata,

  // request, stage 3
  output logic              stage2_active,
  output logic              trk_req_valid,
  output logic [SLOT_W-1:0] trk_req_slot,
  output logic [15:0]       trk_req_stream,
  output logic [8:0]        trk_req_group,
  output logic [19:0]       trk_req_pasid,
  output logic              trk_req_last,
  output logic [51:0]       req_page,
  output logic [3:0]        req_flags,
  output logic              req_pasid_present,
  output logic              ring_cmd_base,
  output logic              ring_cmd_head,
  output logic              ring_cmd_read
);

  import prq_pkg::*;

  localparam int STAGING_COUNT_W = $clog2(STAGING_DEPTH + 1);

  // Bank count
  if (!track_banks_served(TRACK_BANKS)) begin : g_bank_count
    $fatal(1, "prq_ingest: TRACK_BANKS is %0d, and only powers of two from %0d to %0d are served",
           TRACK_BANKS, TRACK_BANKS_MIN, TRACK_BANKS_MAX);
  end

  logic gated_clk;
  logic root_en_q;

  logic                       pr_ready_q;
  logic [PR_USED_W-1:0]       skid_q [2];
  logic                       skid_write_q;
  logic                       skid_read_q;
  logic [PR_USED_W-1:0]       skid_head;
  logic [1:0]                 skid_count_q;
  logic [1:0]                 skid_count_d;
  logic                       incoming;
  logic                       take;

  logic                       bubble_q;
  logic [STAGING_COUNT_W-1:0] staging_free_q;
  logic                       window_room_q;

  logic                       sweep_active_q;
  logic [MAP_INDEX_W-1:0]     sweep_index_q;

  logic                       cmd_busy_q;
  logic                       cmd_offer;
  logic                       cmd_routed;
  logic                       cmd_unknown;
  logic                       cmd_launch;
  logic                       done_q;
  logic                       cmd_write_q;
  logic [1:0]                 cmd_way_q;
  logic [MAP_INDEX_W-1:0]     cmd_index_q;
  logic [GUEST_W-1:0]         cmd_guest_q;
  logic [MAP_ENTRY_W-1:0]     cmd_wdata_q;

  logic                       stage1_valid_q;
  logic                       stage1_map_cmd_q;
  logic                       stage1_base_q;
  logic                       stage1_head_q;
  logic                       stage1_read_q;
  logic [PR_USED_W-1:0]       stage1_request_q;
  logic [MAP_INDEX_W-1:0]     stage1_index_q [MAP_WAYS];
  logic [SLOT_W-1:0]          stage1_slot_q;

  logic                       stage2_valid_q;
  logic                       stage2_base_q;
  logic                       stage2_head_q;
  logic                       stage2_read_q;
  logic [PR_USED_W-1:0]       stage2_request_q;
  logic [SLOT_W-1:0]          stage2_slot_q;

  logic                       stage3_valid_q;
  logic                       stage3_base_q;
  logic                       stage3_head_q;
  logic                       stage3_read_q;
  logic [PR_USED_W-1:0]       stage3_request_q;
  logic [SLOT_W-1:0]          stage3_slot_q;

  logic [47:0]                skid_key;
  logic [SLOT_MAX_W-1:0]      skid_slot;

  // Root clock gate
  // The skid buffer, pr_ready, the bubble flag and the staging count stay on clk.
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active_q || incoming || skid_count_q != 2'd0 ||
                 tbl_valid && !cmd_busy_q || cmd_busy_q && !tbl_valid ||
                 stage1_valid_q || stage1_map_cmd_q || stage1_base_q || stage1_head_q || stage1_read_q ||
                 stage2_active;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sweep after reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sweep_active_q <= 1'b1;
      sweep_index_q  <= '0;
    end else if (sweep_active_q) begin
      sweep_index_q <= sweep_index_q + 1'b1;
      if (sweep_index_q == '1)
        sweep_active_q <= 1'b0;
    end
  end

  assign core_ready   = !rst && !sweep_active_q;
  assign sweep_active = sweep_active_q;
  assign sweep_index  = sweep_index_q;

  // Table command launch
  // A routed command leaves stage 1 without a request and carries its tag down. An
  // unknown code is answered at once. The next command waits until tbl_valid falls.
  assign cmd_offer   = tbl_valid && !cmd_busy_q && core_ready && root_en_q;
  assign cmd_routed  = tbl_op == OP_RMAP_WRITE || tbl_op == OP_RMAP_READ ||
                       tbl_op == OP_RING_BASE || tbl_op == OP_RING_HEAD || tbl_op == OP_RING_READ;
  assign cmd_unknown = !cmd_routed && tbl_op != OP_FMAP_WRITE && tbl_op != OP_FMAP_READ;
  assign cmd_launch  = cmd_offer && cmd_routed;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_busy_q <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      if (cmd_offer && (cmd_routed || cmd_unknown))
        cmd_busy_q <= 1'b1;
      else if (!tbl_valid)
        cmd_busy_q <= 1'b0;
      done_q <= cmd_offer && cmd_unknown;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cmd_launch) begin
      cmd_write_q <= tbl_op == OP_RMAP_WRITE;
      cmd_way_q   <= tbl_way;
      cmd_index_q <= tbl_index;
      cmd_guest_q <= tbl_guest;
      cmd_wdata_q <= tbl_wdata[MAP_ENTRY_W-1:0];
    end
  end

  assign tbl_done = done_q;

  // Skid buffer
  // Two entries used in turn, so the late admission decision moves only the read
  // pointer. pr_ready promises room for one more beat at the next edge.
  assign incoming  = pr_valid && pr_ready_q;
  assign take      = skid_count_q != 2'd0 && core_ready && root_en_q && !cmd_launch && !bubble_q &&
                     staging_free_q != '0 && rp_credit_ok && window_room_q;
  assign skid_head = skid_q[skid_read_q];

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
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
      pr_ready_q   <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      skid_write_q <= skid_write_q ^ incoming;
      skid_read_q  <= skid_read_q ^ take;
      pr_ready_q   <= !sweep_active_q && skid_count_d <= 2'd1;
    end
  end

  always_ff @(posedge clk)
    if (incoming)
      skid_q[skid_write_q] <= pr_data[PR_USED_W-1:0];

  assign pr_ready = pr_ready_q;

  // Bubbles
  // A pulse holds stage 1 empty in the next cycle.
  always_ff @(posedge clk) begin
    if (rst)
      bubble_q <= 1'b0;
    else
      bubble_q <= bubble_req;
  end

  // Staging reservations
  always_ff @(posedge clk) begin
    if (rst)
      staging_free_q <= STAGING_COUNT_W'(STAGING_DEPTH);
    else
      staging_free_q <= staging_free_q - STAGING_COUNT_W'(take) + STAGING_COUNT_W'(ring_release) +
                        STAGING_COUNT_W'(wr_release);
  end

  // In-flight window
  // A request dropped behind a stalled fw_ gives back its staging slot but keeps its
  // issue number, so the staging count alone does not bound the numbers.
  always_ff @(posedge clk) begin
    if (rst)
      window_room_q <= 1'b1;
    else
      window_room_q <= SEQ_W'(next_seq - oldest_seq) < SEQ_W'(WINDOW_HOLD);
  end

  assign admit            = stage1_valid_q;
  assign cnt_requests_inc = {1'b0, stage1_valid_q};

  // Stage 1: ingest register, map indices and tracker slot
  assign skid_key  = {{(48 - RMAP_KEY_W){1'b0}}, skid_head[PR_PASID_LSB +: PASID_W], skid_head[PR_STREAM_LSB +: STREAM_W]};
  assign skid_slot = track_slot(skid_head[PR_GROUP_LSB +: GROUP_W], skid_head[PR_STREAM_LSB +: STREAM_W], SLOT_W);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid_q   <= 1'b0;
      stage1_map_cmd_q <= 1'b0;
      stage1_base_q    <= 1'b0;
      stage1_head_q    <= 1'b0;
      stage1_read_q    <= 1'b0;
    end else begin
      stage1_valid_q   <= take;
      stage1_map_cmd_q <= cmd_launch && (tbl_op == OP_RMAP_WRITE || tbl_op == OP_RMAP_READ);
      stage1_base_q    <= cmd_launch && tbl_op == OP_RING_BASE;
      stage1_head_q    <= cmd_launch && tbl_op == OP_RING_HEAD;
      stage1_read_q    <= cmd_launch && tbl_op == OP_RING_READ;
    end
  end

  // The payload follows the skid head whenever there is one, and stage1_valid_q tells
  // whether it was taken. This keeps the admission decision off 150 load enables.
  always_ff @(posedge gated_clk) begin
    if (skid_count_q != 2'd0) begin
      stage1_request_q <= skid_head;
      stage1_slot_q    <= skid_slot[SLOT_W-1:0];
      for (int way = 0; way < MAP_WAYS; way++)
        stage1_index_q[way] <= map_index(skid_key, way);
    end
  end

  assign map_wake      = skid_count_q != 2'd0 || tbl_valid && !cmd_busy_q;
  assign map_valid     = stage1_valid_q;
  assign map_key       = {stage1_request_q[PR_PASID_LSB +: PASID_W], stage1_request_q[PR_STREAM_LSB +: STREAM_W]};
  assign map_cmd_valid = stage1_map_cmd_q;
  assign map_cmd_write = cmd_write_q;
  assign map_cmd_way   = cmd_way_q;
  assign map_cmd_index = cmd_index_q;
  assign map_cmd_wdata = cmd_wdata_q;
  assign cmd_guest     = cmd_guest_q;
  assign cmd_wdata     = cmd_wdata_q[RING_BASE_W-1:0];

  for (genvar way = 0; way < MAP_WAYS; way++) begin : g_index
    assign map_lookup_index[way] = stage1_index_q[way];
  end

  // Stages 2 and 3
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_valid_q <= 1'b0;
      stage2_base_q  <= 1'b0;
      stage2_head_q  <= 1'b0;
      stage2_read_q  <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage3_base_q  <= 1'b0;
      stage3_head_q  <= 1'b0;
      stage3_read_q  <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage2_base_q  <= stage1_base_q;
      stage2_head_q  <= stage1_head_q;
      stage2_read_q  <= stage1_read_q;
      stage3_valid_q <= stage2_valid_q;
      stage3_base_q  <= stage2_base_q;
      stage3_head_q  <= stage2_head_q;
      stage3_read_q  <= stage2_read_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_valid_q) begin
      stage2_request_q <= stage1_request_q;
      stage2_slot_q    <= stage1_slot_q;
    end
    if (stage2_valid_q) begin
      stage3_request_q <= stage2_request_q;
      stage3_slot_q    <= stage2_slot_q;
    end
  end

  assign stage2_active     = stage2_valid_q || stage2_base_q || stage2_head_q || stage2_read_q;
  assign trk_req_valid     = stage3_valid_q;
  assign trk_req_slot      = stage3_slot_q;
  assign trk_req_stream    = stage3_request_q[PR_STREAM_LSB +: STREAM_W];
  assign trk_req_group     = stage3_request_q[PR_GROUP_LSB +: GROUP_W];
  assign trk_req_pasid     = stage3_request_q[PR_PASID_LSB +: PASID_W];
  assign trk_req_last      = stage3_request_q[PR_LAST];
  assign req_page          = stage3_request_q[PR_PAGE_LSB +: PAGE_W];
  assign req_flags         = stage3_request_q[PR_FLAGS_LSB +: FLAGS_W];
  assign req_pasid_present = stage3_request_q[PR_PASID_PRESENT];
  assign ring_cmd_base     = stage3_base_q;
  assign ring_cmd_head     = stage3_head_q;
  assign ring_cmd_read     = stage3_read_q;

  // The reserved request bits and the upper write data are ignored.
  logic unused_inputs;
  assign unused_inputs = ^{pr_data[127:PR_USED_W], tbl_wdata[127:MAP_ENTRY_W], skid_slot};

endmodule
