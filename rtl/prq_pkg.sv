// Sizes, field positions and hashes shared by the units of the router.
package prq_pkg;

  // Tracker geometry
  // TRACK_BANKS is the default of the units' parameter of the same name and equals the
  // top's. A slot is the bank in its low bits and the entry in the next seven.
  localparam int TRACK_BANKS = 16;
  localparam int TRACK_ENTRY_BITS = 7;
  localparam int SEQ_W = 10;

  // In-flight window
  // Ingest stops taking requests at WINDOW_HOLD numbers. A taken request gets its
  // number four cycles later and the stop is a cycle late, so up to six more are
  // given out, and the window stays below 256, well inside the 512 that the sign
  // test between two numbers allows.
  localparam int WINDOW_HOLD = 250;

  function automatic int track_bank_bits(input int banks);
    return $clog2(banks);
  endfunction

  function automatic int track_slot_width(input int banks);
    return $clog2(banks) + TRACK_ENTRY_BITS;
  endfunction

  localparam int SLOT_W = track_slot_width(TRACK_BANKS);
  localparam int SLOT_MAX_W = 16;

  // Field widths
  localparam int STREAM_W = 16;
  localparam int PASID_W = 20;
  localparam int PAGE_W = 52;
  localparam int GROUP_W = 9;
  localparam int FLAGS_W = 4;
  localparam int GUEST_W = 7;
  localparam int DEVID_W = 16;
  localparam int COUNT_W = 8;
  localparam int CODE_W = 4;
  localparam int CAUSE_W = 4;

  // Bank counts served
  // The bank is the slot's low bits, so the count is a power of two, or some slots would
  // have no bank. The slot must hold the whole group index, which needs four banks, and
  // counts above 16 are neither accepted nor verified.
  localparam int TRACK_BANKS_MIN = 1 << (GROUP_W - TRACK_ENTRY_BITS);
  localparam int TRACK_BANKS_MAX = 16;

  function automatic bit track_banks_served(input int banks);
    return banks >= TRACK_BANKS_MIN && banks <= TRACK_BANKS_MAX && (banks & (banks - 1)) == 0;
  endfunction

  // Page request (pr_data)
  localparam int PR_STREAM_LSB = 0;
  localparam int PR_PASID_LSB = 16;
  localparam int PR_PAGE_LSB = 36;
  localparam int PR_GROUP_LSB = 88;
  localparam int PR_LAST = 97;
  localparam int PR_FLAGS_LSB = 98;
  localparam int PR_PASID_PRESENT = 102;
  localparam int PR_USED_W = 103;

  // Guest response (cq_data)
  localparam int CQ_GUEST_LSB = 0;
  localparam int CQ_DEVID_LSB = 7;
  localparam int CQ_PASID_LSB = 23;
  localparam int CQ_GROUP_LSB = 43;
  localparam int CQ_CODE_LSB = 52;

  // Root-port response (rp_data)
  localparam int RP_STREAM_LSB = 0;
  localparam int RP_PASID_LSB = 16;
  localparam int RP_GROUP_LSB = 36;
  localparam int RP_CODE_LSB = 45;
  localparam int RP_AUTO = 49;
  localparam int RP_REASON_LSB = 50;

  localparam logic [1:0] REASON_GUEST = 2'd0;
  localparam logic [1:0] REASON_RING_FULL = 2'd1;
  localparam logic [1:0] REASON_UNMAPPED = 2'd2;
  localparam logic [1:0] REASON_REFUSED = 2'd3;

  // Table commands
  localparam logic [3:0] OP_RMAP_WRITE = 4'd1;
  localparam logic [3:0] OP_RMAP_READ = 4'd2;
  localparam logic [3:0] OP_FMAP_WRITE = 4'd3;
  localparam logic [3:0] OP_FMAP_READ = 4'd4;
  localparam logic [3:0] OP_RING_BASE = 4'd5;
  localparam logic [3:0] OP_RING_HEAD = 4'd6;
  localparam logic [3:0] OP_RING_READ = 4'd7;

  // Map entries
  // An entry is the valid bit, the key above it and the result on top. Lookup keys are
  // the entry's key bits, so a reverse key is {PASID, host stream} as in pr_data and a
  // forward key is {guest PASID, guest device ID, guest} as in cq_data.
  localparam int MAP_WAYS = 4;
  localparam int MAP_INDEX_W = 8;
  localparam int MAP_ENTRY_W = 80;
  localparam int MAP_WORD_W = 128;
  localparam int RMAP_KEY_W = 36;
  localparam int RMAP_RESULT_W = 43;
  localparam int FMAP_KEY_W = 43;
  localparam int FMAP_RESULT_W = 36;

  // Reverse map result
  localparam int RRES_GUEST_LSB = 0;
  localparam int RRES_DEVID_LSB = 7;
  localparam int RRES_PASID_LSB = 23;

  // Forward map result
  localparam int FRES_STREAM_LSB = 0;
  localparam int FRES_PASID_LSB = 16;

  // Tracker entry
  localparam int TRK_STATE_LSB = 0;
  localparam int TRK_STREAM_LSB = 2;
  localparam int TRK_GROUP_LSB = 18;
  localparam int TRK_GUEST_LSB = 27;
  localparam int TRK_COUNT_LSB = 34;
  localparam int TRK_SEQ_LSB = 42;
  localparam int TRK_ENTRY_W = 52;

  localparam logic [1:0] TRK_FREE = 2'd0;
  localparam logic [1:0] TRK_OPEN = 2'd1;
  localparam logic [1:0] TRK_LAST = 2'd2;
  localparam logic [1:0] TRK_REFUSED = 2'd3;

  // Ring base word, as written by a ring base write
  localparam int RING_BASE_W = 58;
  localparam int BASE_ADDR_LSB = 0;
  localparam int BASE_LOG2_LSB = 52;
  localparam int BASE_LOG2_W = 5;
  localparam int BASE_ENABLE = 57;
  localparam int RING_LOG2_MAX = 16;

  // Ring pointer word in its macro
  localparam int RING_PTR_W = 17;
  localparam int PTR_TAIL_LSB = 0;
  localparam int PTR_HEAD_LSB = 17;
  localparam int PTR_WORD_W = 34;

  // Ring read result
  localparam int RREAD_TAIL_LSB = 64;
  localparam int RREAD_HEAD_LSB = 96;

  // Descriptor (fw_data)
  localparam int DESC_DEVID_LSB = 0;
  localparam int DESC_PASID_LSB = 16;
  localparam int DESC_PASID_PRESENT = 36;
  localparam int DESC_FLAGS_LSB = 37;
  localparam int DESC_GROUP_LSB = 41;
  localparam int DESC_LAST = 50;
  localparam int DESC_COUNT_LSB = 51;
  localparam int DESC_PHASE = 59;
  localparam int DESC_LOW_W = 60;
  localparam int DESC_PAGE_LSB = 64;
  localparam int DESC_W = 256;

  // Staging word
  // The low 60 bits are the descriptor's own, so the output stage only wires fields.
  localparam int FW_ADDR_W = 59;
  localparam int STG_PAGE_LSB = DESC_LOW_W;
  localparam int STG_ADDR_LSB = STG_PAGE_LSB + PAGE_W;
  localparam int STG_GUEST_LSB = STG_ADDR_LSB + FW_ADDR_W;
  localparam int STG_STREAM_LSB = STG_GUEST_LSB + GUEST_W;
  localparam int STG_SEQ_LSB = STG_STREAM_LSB + STREAM_W;
  localparam int STG_W = STG_SEQ_LSB + SEQ_W;
  localparam int STAGING_DEPTH = 64;

  // Counter increments (cnt_inc), two bits each
  localparam int CNT_REQUESTS = 0;
  localparam int CNT_POSTED = 1;
  localparam int CNT_RING_FULL = 2;
  localparam int CNT_UNMAPPED = 3;
  localparam int CNT_REFUSED = 4;
  localparam int CNT_RESPONSES = 5;
  localparam int CNT_UNEXPECTED = 6;
  localparam int CNT_AUTO = 7;
  localparam int CNT_UNMAPPED_RESP = 8;
  localparam int CNT_EVT_DROPPED = 9;

  // Event causes
  localparam logic [3:0] CAUSE_POSTED = 4'd0;
  localparam logic [3:0] CAUSE_RING_FULL = 4'd1;
  localparam logic [3:0] CAUSE_UNMAPPED = 4'd2;
  localparam logic [3:0] CAUSE_REFUSED = 4'd3;
  localparam logic [3:0] CAUSE_UNEXPECTED = 4'd4;

  // Reverse and forward map hash
  // Way w of a key takes the XOR of its six bytes, byte j rotated left by (w * j) mod 8.
  function automatic logic [7:0] rotate_left8(input logic [7:0] value, input int amount);
    int shift;
    shift = amount % 8;
    return (value << shift) | (value >> (8 - shift));
  endfunction

  function automatic logic [MAP_INDEX_W-1:0] map_index(input logic [47:0] key, input int way);
    logic [7:0] index;
    index = '0;
    for (int j = 0; j < 6; j++)
      index = index ^ rotate_left8(key[8*j +: 8], way * j);
    return index;
  endfunction

  // Tracker slot
  // The group index XOR the host stream folded to the slot width, so that every bank and
  // entry is reachable at any bank count.
  function automatic logic [SLOT_MAX_W-1:0] track_slot(input logic [GROUP_W-1:0] group,
                                                       input logic [STREAM_W-1:0] stream,
                                                       input int width = 10);
    logic [SLOT_MAX_W-1:0] low;
    logic [SLOT_MAX_W-1:0] high;
    low = SLOT_MAX_W'(stream) & ((SLOT_MAX_W'(1) << width) - 1'b1);
    high = SLOT_MAX_W'(stream) >> width;
    return SLOT_MAX_W'(group) ^ low ^ high;
  endfunction

endpackage
