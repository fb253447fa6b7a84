// Jablonec-PRQ page-request queue router. Requests run from ingest through the reverse
// map, the tracker and the ring stage into the descriptor writer, and guest responses
// run through the forward map and the tracker's side slot to the root port. The
// register agent and the event link cross into reg_clk.
module prq #(
  parameter int TRACK_BANKS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // page requests (west)
  input  logic         pr_valid,
  input  logic [127:0] pr_data,
  output logic         pr_ready,

  // root-port responses (west)
  output logic         rp_valid,
  output logic [63:0]  rp_data,
  input  logic         rp_ready,

  // descriptor writes (east)
  output logic         fw_valid,
  output logic [63:0]  fw_addr,
  output logic [255:0] fw_data,
  input  logic         fw_ready,

  // guest responses (east)
  input  logic         cq_valid,
  input  logic [95:0]  cq_data,
  output logic         cq_ready,

  // register port (north)
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // event link (north)
  output logic         evt_valid,
  output logic [63:0]  evt_data,
  input  logic         evt_ready
);

  import prq_pkg::*;

  localparam int TRACK_SLOT_W = track_slot_width(TRACK_BANKS);

  // Bank count
  if (!track_banks_served(TRACK_BANKS)) begin : g_bank_count
    $fatal(1, "prq: TRACK_BANKS is %0d, and only powers of two from %0d to %0d are served",
           TRACK_BANKS, TRACK_BANKS_MIN, TRACK_BANKS_MAX);
  end

  // Resets
  logic core_rst_n_in;
  logic reg_rst_n_in;
  logic core_rst_sync;
  logic core_rst_in_reg_sync;
  logic reg_rst_sync;
  logic reg_rst_in_core_sync;
  logic core_rst;
  logic core_rst_in_reg;
  logic reg_rst;
  logic reg_rst_in_core;

  // Table commands
  logic         tbl_valid;
  logic [3:0]   tbl_op;
  logic [7:0]   tbl_index;
  logic [1:0]   tbl_way;
  logic [6:0]   tbl_guest;
  logic [127:0] tbl_wdata;
  logic         tbl_done;
  logic [127:0] tbl_rdata;
  logic         ingest_tbl_done;
  logic         rmap_cmd_done;
  logic [79:0]  rmap_cmd_rdata;
  logic         ring_tbl_done;
  logic [127:0] ring_tbl_rdata;
  logic         resp_tbl_done;
  logic [127:0] resp_tbl_rdata;

  // Sweep
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       core_ready;

  // Admission
  logic rp_credit_ok;
  logic admit;
  logic bubble_req;
  logic ring_release;
  logic wr_release;

  // Reverse map
  logic             rmap_wake;
  logic             rmap_valid;
  logic [35:0]      rmap_key;
  logic [3:0][7:0]  rmap_index;
  logic             rmap_cmd_valid;
  logic             rmap_cmd_write;
  logic [1:0]       rmap_cmd_way;
  logic [7:0]       rmap_cmd_index;
  logic [79:0]      rmap_cmd_wdata;
  logic             rmap_hit;
  logic [42:0]      rmap_result;

  // Forward map
  logic             fmap_wake;
  logic             fmap_valid;
  logic [42:0]      fmap_key;
  logic [3:0][7:0]  fmap_index;
  logic             fmap_cmd_valid;
  logic             fmap_cmd_write;
  logic [1:0]       fmap_cmd_way;
  logic [7:0]       fmap_cmd_index;
  logic [79:0]      fmap_cmd_wdata;
  logic             fmap_cmd_done;
  logic [79:0]      fmap_cmd_rdata;
  logic             fmap_hit;
  logic [35:0]      fmap_result;

  // Request, stages 3 to 7
  logic              stage2_active;
  logic              trk_req_valid;
  logic [TRACK_SLOT_W-1:0] trk_req_slot;
  logic [15:0]       trk_req_stream;
  logic [8:0]        trk_req_group;
  logic [19:0]       trk_req_pasid;
  logic              trk_req_last;
  logic [51:0]       req_page;
  logic [3:0]        req_flags;
  logic              req_pasid_present;
  logic              ring_cmd_base;
  logic              ring_cmd_head;
  logic              ring_cmd_read;
  logic [6:0]        cmd_guest;
  logic [57:0]       cmd_wdata;
  logic              trk_res_valid;
  logic              trk_res_accepted;
  logic [9:0]        trk_res_seq;
  logic [7:0]        trk_res_count;
  logic              ring_done_valid;
  logic              ring_drop_last;
  logic              writer_wake;
  logic              stage_valid;
  logic [STG_W-1:0]  stage_word;

  // In-flight window
  logic       wr_oldest_valid;
  logic [9:0] wr_oldest_seq;
  logic [9:0] oldest_seq;
  logic [9:0] next_seq;
  logic       close_head_valid;
  logic [9:0] close_head_seq;

  // Request outcomes at the tracker
  logic              resp_wake;
  logic              drop_valid;
  logic              drop_last;
  logic [TRACK_SLOT_W-1:0] drop_slot;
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

  // Side slot
  logic              side_wake;
  logic              side_valid;
  logic              side_close;
  logic              side_held;
  logic [TRACK_SLOT_W-1:0] side_slot;
  logic [15:0]       side_stream;
  logic [8:0]        side_group;
  logic [6:0]        side_guest;
  logic [9:0]        side_seq;
  logic              side_res_valid;
  logic [1:0]        side_res_outcome;
  logic [9:0]        side_res_seq;

  // Counters and events
  logic [19:0] cnt_inc;
  logic [1:0]  cnt_requests_inc;
  logic [1:0]  cnt_posted_inc;
  logic [1:0]  cnt_ring_full_inc;
  logic [1:0]  cnt_unmapped_inc;
  logic [1:0]  cnt_refused_inc;
  logic [1:0]  cnt_responses_inc;
  logic [1:0]  cnt_unexpected_inc;
  logic [1:0]  cnt_auto_inc;
  logic [1:0]  cnt_unmapped_resp_inc;
  logic [1:0]  evt_dropped_inc;

  logic        wr_ev_valid;
  logic [3:0]  wr_ev_cause;
  logic [6:0]  wr_ev_guest;
  logic [15:0] wr_ev_stream;
  logic [8:0]  wr_ev_group;
  logic        ring_ev_valid;
  logic [3:0]  ring_ev_cause;
  logic [6:0]  ring_ev_guest;
  logic [15:0] ring_ev_stream;
  logic [8:0]  ring_ev_group;
  logic        trk_ev_valid;
  logic [3:0]  trk_ev_cause;
  logic [6:0]  trk_ev_guest;
  logic [15:0] trk_ev_stream;
  logic [8:0]  trk_ev_group;
  logic        resp_ev_valid;
  logic [3:0]  resp_ev_cause;
  logic [6:0]  resp_ev_guest;
  logic [15:0] resp_ev_stream;
  logic [8:0]  resp_ev_group;
  logic [2:0]  ev_valid;
  logic [11:0] ev_cause;
  logic [20:0] ev_guest;
  logic [47:0] ev_stream;
  logic [26:0] ev_group;

  logic        rearm_valid;
  logic        rearm_all;
  logic [3:0]  rearm_cause;
  logic [6:0]  rearm_guest;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Reset synchronizers
  // In test mode the raw resets are kept off the synchronizers and their outputs are
  // held inactive, so that shift and capture never see a reset.
  assign core_rst_n_in = core_rst_n || test_mode;
  assign reg_rst_n_in  = reg_rst_n || test_mode;

  prq_reset_sync u_core_rst_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_in),
    .rst_out  (core_rst_sync)
  );

  prq_reset_sync u_core_rst_reg (
    .clk      (reg_clk),
    .rst_n_in (core_rst_n_in),
    .rst_out  (core_rst_in_reg_sync)
  );

  prq_reset_sync u_reg_rst_reg (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n_in),
    .rst_out  (reg_rst_sync)
  );

  prq_reset_sync #(
    .CROSSING (1'b1)
  ) u_reg_rst_core (
    .clk      (core_clk),
    .rst_n_in (reg_rst_n_in),
    .rst_out  (reg_rst_in_core_sync)
  );

  assign core_rst        = core_rst_sync && !test_mode;
  assign core_rst_in_reg = core_rst_in_reg_sync && !test_mode;
  assign reg_rst         = reg_rst_sync && !test_mode;
  assign reg_rst_in_core = reg_rst_in_core_sync && !test_mode;

  // Table command returns
  assign tbl_done  = ingest_tbl_done || rmap_cmd_done || ring_tbl_done || resp_tbl_done;
  assign tbl_rdata = {48'b0, rmap_cmd_rdata} | ring_tbl_rdata | resp_tbl_rdata;

  // Ingest, stages 0 to 3
  prq_ingest #(
    .TRACK_BANKS (TRACK_BANKS)
  ) u_ingest (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pr_valid          (pr_valid),
    .pr_data           (pr_data),
    .pr_ready          (pr_ready),
    .rp_credit_ok      (rp_credit_ok),
    .admit             (admit),
    .bubble_req        (bubble_req),
    .ring_release      (ring_release),
    .wr_release        (wr_release),
    .cnt_requests_inc  (cnt_requests_inc),
    .oldest_seq        (oldest_seq),
    .next_seq          (next_seq),
    .tbl_valid         (tbl_valid),
    .tbl_op            (tbl_op),
    .tbl_index         (tbl_index),
    .tbl_way           (tbl_way),
    .tbl_guest         (tbl_guest),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (ingest_tbl_done),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .core_ready        (core_ready),
    .map_wake          (rmap_wake),
    .map_valid         (rmap_valid),
    .map_key           (rmap_key),
    .map_lookup_index  (rmap_index),
    .map_cmd_valid     (rmap_cmd_valid),
    .map_cmd_write     (rmap_cmd_write),
    .map_cmd_way       (rmap_cmd_way),
    .map_cmd_index     (rmap_cmd_index),
    .map_cmd_wdata     (rmap_cmd_wdata),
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

  // Reverse map, stages 2 to 4
  prq_map #(
    .KEY_W    (RMAP_KEY_W),
    .RESULT_W (RMAP_RESULT_W)
  ) u_rmap (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .wake         (rmap_wake),
    .lookup_valid (rmap_valid),
    .lookup_key   (rmap_key),
    .lookup_index (rmap_index),
    .hit          (rmap_hit),
    .result       (rmap_result),
    .cmd_valid    (rmap_cmd_valid),
    .cmd_write    (rmap_cmd_write),
    .cmd_way      (rmap_cmd_way),
    .cmd_index    (rmap_cmd_index),
    .cmd_wdata    (rmap_cmd_wdata),
    .cmd_done     (rmap_cmd_done),
    .cmd_rdata    (rmap_cmd_rdata)
  );

  // Tracker, stages 4 to 7, and the side slot
  prq_tracker #(
    .TRACK_BANKS (TRACK_BANKS)
  ) u_tracker (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .stage2_active    (stage2_active),
    .trk_req_valid    (trk_req_valid),
    .trk_req_slot     (trk_req_slot),
    .trk_req_stream   (trk_req_stream),
    .trk_req_group    (trk_req_group),
    .trk_req_pasid    (trk_req_pasid),
    .trk_req_last     (trk_req_last),
    .trk_req_mapped   (rmap_hit),
    .trk_req_guest    (rmap_result[RRES_GUEST_LSB +: GUEST_W]),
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

  // Ring stage, stages 4 to 7
  prq_ring u_ring (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .stage2_active     (stage2_active),
    .req_valid         (trk_req_valid),
    .req_stream        (trk_req_stream),
    .req_group         (trk_req_group),
    .req_last          (trk_req_last),
    .req_page          (req_page),
    .req_flags         (req_flags),
    .req_pasid_present (req_pasid_present),
    .cmd_base          (ring_cmd_base),
    .cmd_head          (ring_cmd_head),
    .cmd_read          (ring_cmd_read),
    .cmd_guest         (cmd_guest),
    .cmd_wdata         (cmd_wdata),
    .map_result        (rmap_result),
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
    .evt_valid         (ring_ev_valid),
    .evt_cause         (ring_ev_cause),
    .evt_guest         (ring_ev_guest),
    .evt_stream        (ring_ev_stream),
    .evt_group         (ring_ev_group),
    .writer_wake       (writer_wake),
    .stage_valid       (stage_valid),
    .stage_word        (stage_word),
    .tbl_done          (ring_tbl_done),
    .tbl_rdata         (ring_tbl_rdata)
  );

  // Descriptor writer, stages 8 to 10
  prq_writer u_writer (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .wake             (writer_wake),
    .trk_res_valid    (trk_res_valid),
    .trk_res_accepted (trk_res_accepted),
    .trk_res_seq      (trk_res_seq),
    .stage_valid      (stage_valid),
    .stage_word       (stage_word),
    .fw_valid         (fw_valid),
    .fw_addr          (fw_addr),
    .fw_data          (fw_data),
    .fw_ready         (fw_ready),
    .cnt_posted_inc   (cnt_posted_inc),
    .wr_release       (wr_release),
    .evt_valid        (wr_ev_valid),
    .evt_cause        (wr_ev_cause),
    .evt_guest        (wr_ev_guest),
    .evt_stream       (wr_ev_stream),
    .evt_group        (wr_ev_group),
    .wr_oldest_valid  (wr_oldest_valid),
    .wr_oldest_seq    (wr_oldest_seq)
  );

  // Response pipeline
  prq_resp #(
    .TRACK_BANKS (TRACK_BANKS)
  ) u_resp (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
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
    .tbl_done              (resp_tbl_done),
    .tbl_rdata             (resp_tbl_rdata),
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

  // Forward map, response stages 2 to 4
  prq_map #(
    .KEY_W    (FMAP_KEY_W),
    .RESULT_W (FMAP_RESULT_W)
  ) u_fmap (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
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

  // Counters
  assign cnt_inc = {evt_dropped_inc, cnt_unmapped_resp_inc, cnt_auto_inc, cnt_unexpected_inc,
                    cnt_responses_inc, cnt_refused_inc, cnt_unmapped_inc, cnt_ring_full_inc,
                    cnt_posted_inc, cnt_requests_inc};

  // Register agent
  prq_csr u_csr (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .scan_en         (scan_en),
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

  // Events
  // Source 1 carries the ring's cause 1 and the tracker's causes 2 and 3, which never
  // meet in one cycle, and each drives zeros while idle.
  assign ev_valid  = {resp_ev_valid, ring_ev_valid || trk_ev_valid, wr_ev_valid};
  assign ev_cause  = {resp_ev_cause, ring_ev_cause | trk_ev_cause, wr_ev_cause};
  assign ev_guest  = {resp_ev_guest, ring_ev_guest | trk_ev_guest, wr_ev_guest};
  assign ev_stream = {resp_ev_stream, ring_ev_stream | trk_ev_stream, wr_ev_stream};
  assign ev_group  = {resp_ev_group, ring_ev_group | trk_ev_group, wr_ev_group};

  prq_event u_event (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .scan_en         (scan_en),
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

  // scan_in reaches the chains once they are stitched.
  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
