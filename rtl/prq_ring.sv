// Ring stage of the request pipeline. The base and pointer words of the 128 guest rings
// sit in two two-port macros, read for the request's guest in stage 5 and registered in
// stage 6. In stage 7 the ring loop takes the pointer word from the macro or, for the
// same guest, from one of its own last three results, checks the ring for room, advances
// the tail and builds the staging word with the fabric address. Ring table commands take
// a bubble through the same loop.
module prq_ring
  import prq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                sweep_active,
  input  logic [7:0]          sweep_index,

  // request and ring commands, stage 3
  input  logic                stage2_active,
  input  logic                req_valid,
  input  logic [15:0]         req_stream,
  input  logic [8:0]          req_group,
  input  logic                req_last,
  input  logic [51:0]         req_page,
  input  logic [3:0]          req_flags,
  input  logic                req_pasid_present,
  input  logic                cmd_base,
  input  logic                cmd_head,
  input  logic                cmd_read,
  input  logic [6:0]          cmd_guest,
  input  logic [57:0]         cmd_wdata,

  // reverse map result, stage 4
  input  logic [42:0]         map_result,

  // tracker result, stage 6
  input  logic                trk_res_valid,
  input  logic                trk_res_accepted,
  input  logic [9:0]          trk_res_seq,
  input  logic [7:0]          trk_res_count,
  input  logic [9:0]          oldest_seq,
  input  logic [9:0]          next_seq,

  // outcome, stage 7
  output logic                ring_done_valid,
  output logic                ring_drop_last,
  output logic                ring_release,
  output logic [1:0]          cnt_ring_full_inc,
  output logic                evt_valid,
  output logic [3:0]          evt_cause,
  output logic [6:0]          evt_guest,
  output logic [15:0]         evt_stream,
  output logic [8:0]          evt_group,

  // staging word, stage 7
  output logic                writer_wake,
  output logic                stage_valid,
  output logic [STG_W-1:0]    stage_word,

  // table command answer
  output logic                tbl_done,
  output logic [127:0]        tbl_rdata
);

  logic gated_clk;
  logic root_en_q;

  // stage 4
  logic                   stage4_valid_q;
  logic                   stage4_base_q;
  logic                   stage4_head_q;
  logic                   stage4_read_q;
  logic [STREAM_W-1:0]    stage4_stream_q;
  logic [GROUP_W-1:0]     stage4_group_q;
  logic                   stage4_last_q;
  logic [PAGE_W-1:0]      stage4_page_q;
  logic [FLAGS_W-1:0]     stage4_flags_q;
  logic                   stage4_pasid_present_q;
  logic                   stage4_command;
  logic [GUEST_W-1:0]     read_guest;

  // stage 5
  logic                   stage5_valid_q;
  logic                   stage5_base_q;
  logic                   stage5_head_q;
  logic                   stage5_read_q;
  logic [STREAM_W-1:0]    stage5_stream_q;
  logic [GROUP_W-1:0]     stage5_group_q;
  logic                   stage5_last_q;
  logic [PAGE_W-1:0]      stage5_page_q;
  logic [FLAGS_W-1:0]     stage5_flags_q;
  logic                   stage5_pasid_present_q;
  logic [GUEST_W-1:0]     stage5_guest_q;
  logic [DEVID_W-1:0]     stage5_devid_q;
  logic [PASID_W-1:0]     stage5_pasid_q;
  logic                   stage5_command;

  // stage 6
  logic                   stage6_valid_q;
  logic                   stage6_base_q;
  logic                   stage6_head_q;
  logic                   stage6_read_q;
  logic [STREAM_W-1:0]    stage6_stream_q;
  logic [GROUP_W-1:0]     stage6_group_q;
  logic                   stage6_last_q;
  logic [PAGE_W-1:0]      stage6_page_q;
  logic [FLAGS_W-1:0]     stage6_flags_q;
  logic                   stage6_pasid_present_q;
  logic [GUEST_W-1:0]     stage6_guest_q;
  logic [DEVID_W-1:0]     stage6_devid_q;
  logic [PASID_W-1:0]     stage6_pasid_q;
  logic [RING_BASE_W-1:0] base_q;
  logic [PTR_WORD_W-1:0]  pointer_q;
  logic                   take_recent_base_q;
  logic [2:0]             take_result_q;
  logic                   loop_writes;
  logic                   take_loop;
  logic                   take_first;
  logic                   take_second;

  // loop results, newest first
  logic                   result_valid_q [3];
  logic [GUEST_W-1:0]     result_guest_q [3];
  logic [PTR_WORD_W-1:0]  result_pointer_q [3];

  // last base write
  logic [2:0]             recent_age_q;
  logic [GUEST_W-1:0]     recent_guest_q;
  logic [RING_BASE_W-1:0] recent_base_q;
  logic [RING_PTR_W-1:0]  recent_wrap_q;
  logic [RING_PTR_W-1:0]  recent_below_q;
  logic [PAGE_W-10:0]     recent_ones_q;

  // ring loop
  logic                   request;
  logic [RING_BASE_W-1:0] base;
  logic [PTR_WORD_W-1:0]  pointer;
  logic [RING_PTR_W-1:0]  tail;
  logic [RING_PTR_W-1:0]  head;
  logic [RING_PTR_W-1:0]  macro_wrap;
  logic [RING_PTR_W-1:0]  macro_below;
  logic [RING_PTR_W-1:0]  command_wrap;
  logic [RING_PTR_W-1:0]  command_below;
  logic [RING_PTR_W-1:0]  wrap_bit;
  logic [RING_PTR_W-1:0]  slot_mask;
  logic [RING_PTR_W-1:0]  count_mask;
  logic [RING_PTR_W-1:0]  occupancy;
  logic                   full;
  logic                   room;
  logic [RING_PTR_W-1:0]  tail_next;
  logic [RING_PTR_W-1:0]  slot;
  logic [PTR_WORD_W-1:0]  pointer_next;
  logic [PAGE_W-10:0]     macro_ones;
  logic [PAGE_W-10:0]     command_ones;
  logic [PAGE_W-10:0]     carry_into;
  logic [PAGE_W-10:0]     base_high;
  logic [16:0]            address_low;
  logic [FW_ADDR_W-1:0]   address;

  // stage 7
  logic                   stage_valid_q;
  logic [STG_W-1:0]       stage_word_q;
  logic                   done_q;
  logic                   drop_last_q;
  logic                   release_q;
  logic                   full_q;
  logic [GUEST_W-1:0]     event_guest_q;
  logic [STREAM_W-1:0]    event_stream_q;
  logic [GROUP_W-1:0]     event_group_q;
  logic                   read_pending_q;
  logic [SEQ_W-1:0]       read_mark_q;
  logic [RING_BASE_W-1:0] read_base_q;
  logic [PTR_WORD_W-1:0]  read_pointer_q;
  logic                   read_posted;
  logic                   tbl_done_q;
  logic                   tbl_read_q;

  // macros
  logic                   macro_read;
  logic [63:0]            base_rdata;
  logic [63:0]            pointer_rdata;
  logic                   base_write;
  logic                   pointer_write;
  logic [6:0]             base_waddr;
  logic [6:0]             pointer_waddr;
  logic [63:0]            base_wdata;
  logic [63:0]            pointer_wdata;

  // Root clock gate
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || stage2_active ||
                 req_valid || cmd_base || cmd_head || cmd_read ||
                 stage4_valid_q || stage4_command || stage5_valid_q || stage5_command ||
                 stage6_valid_q || stage6_base_q || stage6_head_q || stage6_read_q ||
                 result_valid_q[0] || result_valid_q[1] || result_valid_q[2] || |recent_age_q ||
                 read_pending_q;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 4
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage4_valid_q <= 1'b0;
      stage4_base_q  <= 1'b0;
      stage4_head_q  <= 1'b0;
      stage4_read_q  <= 1'b0;
    end else begin
      stage4_valid_q <= req_valid;
      stage4_base_q  <= cmd_base;
      stage4_head_q  <= cmd_head;
      stage4_read_q  <= cmd_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req_valid) begin
      stage4_stream_q        <= req_stream;
      stage4_group_q         <= req_group;
      stage4_last_q          <= req_last;
      stage4_page_q          <= req_page;
      stage4_flags_q         <= req_flags;
      stage4_pasid_present_q <= req_pasid_present;
    end
  end

  // Stage 5: ring macro read for the guest
  assign stage4_command = stage4_base_q || stage4_head_q || stage4_read_q;
  assign read_guest     = stage4_command ? cmd_guest : map_result[RRES_GUEST_LSB +: GUEST_W];
  assign macro_read     = stage4_valid_q || stage4_command;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage5_valid_q <= 1'b0;
      stage5_base_q  <= 1'b0;
      stage5_head_q  <= 1'b0;
      stage5_read_q  <= 1'b0;
    end else begin
      stage5_valid_q <= stage4_valid_q;
      stage5_base_q  <= stage4_base_q;
      stage5_head_q  <= stage4_head_q;
      stage5_read_q  <= stage4_read_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (macro_read)
      stage5_guest_q <= read_guest;
    if (stage4_valid_q) begin
      stage5_stream_q        <= stage4_stream_q;
      stage5_group_q         <= stage4_group_q;
      stage5_last_q          <= stage4_last_q;
      stage5_page_q          <= stage4_page_q;
      stage5_flags_q         <= stage4_flags_q;
      stage5_pasid_present_q <= stage4_pasid_present_q;
      stage5_devid_q         <= map_result[RRES_DEVID_LSB +: DEVID_W];
      stage5_pasid_q         <= map_result[RRES_PASID_LSB +: PASID_W];
    end
  end

  // Stage 6: read data and bypass selects
  // A read misses the loop's three latest writes to its guest: the one in the loop now,
  // the one being written and the one written at the read's own edge. The newest match
  // is chosen here, a cycle ahead of the loop.
  assign stage5_command = stage5_base_q || stage5_head_q || stage5_read_q;
  assign loop_writes    = stage6_valid_q && trk_res_accepted || stage6_base_q || stage6_head_q;
  assign take_loop      = loop_writes && stage6_guest_q == stage5_guest_q;
  assign take_first     = result_valid_q[0] && result_guest_q[0] == stage5_guest_q;
  assign take_second    = result_valid_q[1] && result_guest_q[1] == stage5_guest_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage6_valid_q <= 1'b0;
      stage6_base_q  <= 1'b0;
      stage6_head_q  <= 1'b0;
      stage6_read_q  <= 1'b0;
    end else begin
      stage6_valid_q <= stage5_valid_q;
      stage6_base_q  <= stage5_base_q;
      stage6_head_q  <= stage5_head_q;
      stage6_read_q  <= stage5_read_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage5_valid_q || stage5_command) begin
      stage6_guest_q     <= stage5_guest_q;
      base_q             <= base_rdata[RING_BASE_W-1:0];
      pointer_q          <= pointer_rdata[PTR_WORD_W-1:0];
      take_result_q[0]   <= take_loop;
      take_result_q[1]   <= !take_loop && take_first;
      take_result_q[2]   <= !take_loop && !take_first && take_second;
      take_recent_base_q <= stage6_base_q && stage6_guest_q == stage5_guest_q ||
                            (recent_age_q[0] || recent_age_q[1]) && recent_guest_q == stage5_guest_q;
    end
    if (stage5_valid_q) begin
      stage6_stream_q        <= stage5_stream_q;
      stage6_group_q         <= stage5_group_q;
      stage6_last_q          <= stage5_last_q;
      stage6_page_q          <= stage5_page_q;
      stage6_flags_q         <= stage5_flags_q;
      stage6_pasid_present_q <= stage5_pasid_present_q;
      stage6_devid_q         <= stage5_devid_q;
      stage6_pasid_q         <= stage5_pasid_q;
    end
  end

  // Stage 7: ring loop
  assign request = stage6_valid_q && trk_res_accepted;
  assign base    = take_recent_base_q ? recent_base_q : base_q;

  always_comb begin
    pointer = pointer_q & {PTR_WORD_W{take_result_q == 3'b000}};
    for (int age = 0; age < 3; age++)
      pointer = pointer | (result_pointer_q[age] & {PTR_WORD_W{take_result_q[age]}});
  end

  assign tail = pointer[PTR_TAIL_LSB +: RING_PTR_W];
  assign head = pointer[PTR_HEAD_LSB +: RING_PTR_W];

  // Ring size decode
  // The wrap bit is one-hot at log2 of the size and the slot mask covers the bits below
  // it. Sizes above 2^16 act as 2^16. The last base write keeps its decode, so the loop
  // only picks between two decoded sizes.
  function automatic void decode_size(input logic [BASE_LOG2_W-1:0] log2_size, output logic [RING_PTR_W-1:0] wrap,
                                      output logic [RING_PTR_W-1:0] below);
    for (int i = 0; i < RING_LOG2_MAX; i++) begin
      wrap[i]  = log2_size == BASE_LOG2_W'(i);
      below[i] = log2_size > BASE_LOG2_W'(i);
    end
    wrap[RING_LOG2_MAX]  = log2_size >= BASE_LOG2_W'(RING_LOG2_MAX);
    below[RING_LOG2_MAX] = 1'b0;
  endfunction

  always_comb begin
    decode_size(base_q[BASE_LOG2_LSB +: BASE_LOG2_W], macro_wrap, macro_below);
    decode_size(cmd_wdata[BASE_LOG2_LSB +: BASE_LOG2_W], command_wrap, command_below);
  end

  assign wrap_bit   = take_recent_base_q ? recent_wrap_q : macro_wrap;
  assign slot_mask  = take_recent_base_q ? recent_below_q : macro_below;
  assign count_mask = wrap_bit | slot_mask;

  // Full when (tail - head) mod 2*size >= size, which is the wrap bit of the difference.
  assign occupancy = tail - head;
  assign full      = !base[BASE_ENABLE] || |(occupancy & wrap_bit);
  assign room      = request && !full;
  assign tail_next = (tail + 1'b1) & count_mask;
  assign slot      = tail & slot_mask;

  // Fabric address: base + 32 x slot
  // The slot reaches address bit 20, so base bits 8:0 take the sum and its carry flips
  // each upper base bit whose lower upper bits are all ones. Those all-ones words depend
  // on the base registers alone and settle early, so only the 16-bit sum and one AND-XOR
  // follow the pointer select. Synthesis built the plain 59-bit sum as a ripple chain.
  function automatic logic [PAGE_W-10:0] ones_below(input logic [PAGE_W-10:0] high);
    logic [PAGE_W-10:0] lower;
    for (int i = 0; i < PAGE_W - 9; i++) begin
      lower         = ((PAGE_W - 9)'(1) << i) - 1'b1;
      ones_below[i] = &(high | ~lower);
    end
  endfunction

  assign macro_ones   = ones_below(base_q[BASE_ADDR_LSB + 9 +: PAGE_W - 9]);
  assign command_ones = ones_below(cmd_wdata[BASE_ADDR_LSB + 9 +: PAGE_W - 9]);
  assign base_high    = base[BASE_ADDR_LSB + 9 +: PAGE_W - 9];
  assign carry_into   = {(PAGE_W - 9){address_low[16]}} & (take_recent_base_q ? recent_ones_q : macro_ones);
  assign address_low  = {base[BASE_ADDR_LSB +: 9], 7'b0} + {1'b0, slot[RING_PTR_W-2:0]};
  assign address      = {base_high ^ carry_into, address_low[15:0]};

  always_comb begin
    pointer_next = pointer;
    if (stage6_base_q)
      pointer_next = '0;
    else if (stage6_head_q)
      pointer_next[PTR_HEAD_LSB +: RING_PTR_W] = cmd_wdata[RING_PTR_W-1:0] & count_mask;
    else if (room)
      pointer_next[PTR_TAIL_LSB +: RING_PTR_W] = tail_next;
  end

  // Loop results and the last base write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid_q <= '{default: 1'b0};
      recent_age_q   <= '0;
    end else begin
      result_valid_q[0] <= loop_writes;
      result_valid_q[1] <= result_valid_q[0];
      result_valid_q[2] <= result_valid_q[1];
      recent_age_q      <= {recent_age_q[1:0], stage6_base_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (loop_writes) begin
      result_guest_q[0]   <= stage6_guest_q;
      result_pointer_q[0] <= pointer_next;
    end
    if (result_valid_q[0]) begin
      result_guest_q[1]   <= result_guest_q[0];
      result_pointer_q[1] <= result_pointer_q[0];
    end
    if (result_valid_q[1]) begin
      result_guest_q[2]   <= result_guest_q[1];
      result_pointer_q[2] <= result_pointer_q[1];
    end
    if (stage6_base_q) begin
      recent_guest_q <= stage6_guest_q;
      recent_base_q  <= cmd_wdata;
      recent_wrap_q  <= command_wrap;
      recent_below_q <= command_below;
      recent_ones_q  <= command_ones;
    end
  end

  // Macros
  // Writes go out from the result registers one cycle after the loop. The sweep clears
  // every word.
  assign pointer_write = sweep_active || result_valid_q[0];
  assign pointer_waddr = sweep_active ? sweep_index[6:0] : result_guest_q[0];
  assign pointer_wdata = sweep_active ? '0 : {{(64 - PTR_WORD_W){1'b0}}, result_pointer_q[0]};
  assign base_write    = sweep_active || recent_age_q[0];
  assign base_waddr    = sweep_active ? sweep_index[6:0] : recent_guest_q;
  assign base_wdata    = sweep_active ? '0 : {{(64 - RING_BASE_W){1'b0}}, recent_base_q};

  prq_sram_2p_128x64 u_base_sram (
    .clk   (gated_clk),
    .read  (macro_read),
    .raddr (read_guest),
    .rdata (base_rdata),
    .write (base_write),
    .waddr (base_waddr),
    .wdata (base_wdata)
  );

  prq_sram_2p_128x64 u_pointer_sram (
    .clk   (gated_clk),
    .read  (macro_read),
    .raddr (read_guest),
    .rdata (pointer_rdata),
    .write (pointer_write),
    .waddr (pointer_waddr),
    .wdata (pointer_wdata)
  );

  // Outcome
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      done_q        <= 1'b0;
      drop_last_q   <= 1'b0;
      release_q     <= 1'b0;
      full_q        <= 1'b0;
    end else begin
      stage_valid_q <= room;
      done_q        <= request;
      drop_last_q   <= request && !room && stage6_last_q;
      release_q     <= stage6_valid_q && !room;
      full_q        <= request && !room;
    end
  end

  // The staging word loads for every request that reaches the ring, so the late room
  // signal drives only stage_valid and the tail.
  always_ff @(posedge gated_clk) begin
    if (request) begin
      stage_word_q[DESC_DEVID_LSB +: DEVID_W]  <= stage6_devid_q;
      stage_word_q[DESC_PASID_LSB +: PASID_W]  <= stage6_pasid_q;
      stage_word_q[DESC_PASID_PRESENT]         <= stage6_pasid_present_q;
      stage_word_q[DESC_FLAGS_LSB +: FLAGS_W]  <= stage6_flags_q;
      stage_word_q[DESC_GROUP_LSB +: GROUP_W]  <= stage6_group_q;
      stage_word_q[DESC_LAST]                  <= stage6_last_q;
      stage_word_q[DESC_COUNT_LSB +: COUNT_W]  <= trk_res_count;
      stage_word_q[DESC_PHASE]                 <= !(|(tail & wrap_bit));
      stage_word_q[STG_PAGE_LSB +: PAGE_W]     <= stage6_page_q;
      stage_word_q[STG_ADDR_LSB +: FW_ADDR_W]  <= address;
      stage_word_q[STG_GUEST_LSB +: GUEST_W]   <= stage6_guest_q;
      stage_word_q[STG_STREAM_LSB +: STREAM_W] <= stage6_stream_q;
      stage_word_q[STG_SEQ_LSB +: SEQ_W]       <= trk_res_seq;
    end
    if (request) begin
      event_guest_q  <= stage6_guest_q;
      event_stream_q <= stage6_stream_q;
      event_group_q  <= stage6_group_q;
    end
  end

  assign writer_wake       = stage5_valid_q;
  assign stage_valid       = stage_valid_q;
  assign stage_word        = stage_word_q;
  assign ring_done_valid   = done_q;
  assign ring_drop_last    = drop_last_q;
  assign ring_release      = release_q;
  assign cnt_ring_full_inc = {1'b0, full_q};
  assign evt_valid         = full_q;
  assign evt_cause         = full_q ? CAUSE_RING_FULL : '0;
  assign evt_guest         = full_q ? event_guest_q : '0;
  assign evt_stream        = full_q ? event_stream_q : '0;
  assign evt_group         = full_q ? event_group_q : '0;

  // Table command answers
  // Base and head writes are done when they leave the loop. A ring read records the next
  // issue number as its mark and waits until the oldest number in flight is no older,
  // so every descriptor that its tail counts has been posted.
  assign read_posted = (next_seq - oldest_seq) <= (next_seq - read_mark_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      tbl_done_q     <= 1'b0;
      tbl_read_q     <= 1'b0;
    end else begin
      if (stage6_read_q)
        read_pending_q <= 1'b1;
      else if (read_posted)
        read_pending_q <= 1'b0;
      tbl_done_q <= stage6_base_q || stage6_head_q || read_pending_q && read_posted;
      tbl_read_q <= read_pending_q && read_posted;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage6_read_q) begin
      read_mark_q    <= next_seq;
      read_base_q    <= base;
      read_pointer_q <= pointer;
    end
  end

  always_comb begin
    tbl_rdata = '0;
    if (tbl_read_q) begin
      tbl_rdata[RING_BASE_W-1:0]                   = read_base_q;
      tbl_rdata[RREAD_TAIL_LSB +: RING_PTR_W]      = read_pointer_q[PTR_TAIL_LSB +: RING_PTR_W];
      tbl_rdata[RREAD_HEAD_LSB +: RING_PTR_W]      = read_pointer_q[PTR_HEAD_LSB +: RING_PTR_W];
    end
  end

  assign tbl_done = tbl_done_q;

  // The upper macro bits are written as zero, and a slot never reaches bit 16.
  logic unused_bits;
  assign unused_bits = ^{base_rdata[63:RING_BASE_W], pointer_rdata[63:PTR_WORD_W], slot[RING_PTR_W-1], sweep_index[7]};

  // The tracker answers every request of stage 6 in the same cycle.
  always_ff @(posedge clk)
    if (!rst)
      assert (trk_res_valid == stage6_valid_q)
      else $error("tracker result out of step with the ring stage");

endmodule
