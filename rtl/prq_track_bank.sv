// One tracker bank: a 128x64 two-port macro and its read-modify-write engine. An
// operation reads in stage 4, its read data is registered in stage 5, and the loop in
// stage 6 takes that word or the newest matching result of the last three cycles,
// applies the request, guest response or automatic close, and registers the result,
// which is written to the macro one cycle later. A result enters the bypass history
// only when it writes, and the history moves one place every cycle.
module prq_track_bank
  import prq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_index,
  input  logic        wake,

  // in-flight window
  input  logic [9:0]  oldest_seq,
  input  logic [9:0]  next_seq,

  // read, stage 4
  input  logic        read_valid,
  input  logic [6:0]  read_entry,

  // operation, stage 5
  input  logic        req_here,
  input  logic [6:0]  req_entry,
  input  logic        req_mapped,
  input  logic        req_last,
  input  logic [15:0] req_stream,
  input  logic [8:0]  req_group,
  input  logic [6:0]  req_guest,
  input  logic [9:0]  req_seq,
  input  logic        side_here,
  input  logic [6:0]  side_entry,
  input  logic        side_close,
  input  logic        side_held,
  input  logic [15:0] side_stream,
  input  logic [8:0]  side_group,
  input  logic [6:0]  side_guest,
  input  logic [9:0]  side_seq,

  // request outcome, stage 6 loop
  output logic        loop_request,
  output logic        loop_accepted,
  output logic        loop_refused,
  output logic [7:0]  loop_count,

  // side outcome, registered
  output logic        side_res_valid,
  output logic [1:0]  side_res_outcome,
  output logic [9:0]  side_res_seq
);

  localparam logic [1:0] OUTCOME_UNEXPECTED = 2'd0;
  localparam logic [1:0] OUTCOME_FORWARD = 2'd1;
  localparam logic [1:0] OUTCOME_HOLD = 2'd2;
  localparam logic [1:0] OUTCOME_CLOSED = 2'd3;

  logic gated_clk;
  logic root_en_q;

  logic [63:0]            macro_rdata;
  logic                   macro_write;
  logic [6:0]             macro_waddr;
  logic [63:0]            macro_wdata;

  // stage 5 registers
  logic                   op_valid_q;
  logic                   op_side_q;
  logic                   op_close_q;
  logic                   op_held_q;
  logic                   op_mapped_q;
  logic                   op_last_q;
  logic [6:0]             op_entry_q;
  logic [15:0]            op_stream_q;
  logic [8:0]             op_group_q;
  logic [6:0]             op_guest_q;
  logic [9:0]             op_seq_q;
  logic [TRK_ENTRY_W-1:0] read_word_q;
  logic                   newest_match_q;
  logic [9:0]             window_oldest_q;
  logic [9:0]             window_next_q;
  logic                   window_wrap_q;

  // results, newest first
  logic [2:0]             result_valid_q;
  logic [6:0]             result_entry_q [3];
  logic [TRK_ENTRY_W-1:0] result_word_q [3];

  logic                   op_load;
  logic [6:0]             load_entry;
  logic [2:0]             match_d;
  logic [2:0]             select_d;
  logic [2:0]             select_q;

  // loop
  logic                   take_newest;
  logic [TRK_ENTRY_W-1:0] older;
  logic [9:0]             candidate_seq [3];
  logic [7:0]             candidate_count [3];
  logic [7:0]             older_count;
  logic                   older_in_flight;
  logic [TRK_ENTRY_W-1:0] word;
  logic [1:0]             state;
  logic                   tag_equal;
  logic                   guest_equal;
  logic                   seq_equal;
  logic [9:0]             word_seq;
  logic [7:0]             count_next;
  logic                   in_flight;
  logic                   open;
  logic                   extend;
  logic                   release_entry;
  logic                   matched;
  logic                   writes;
  logic [TRK_ENTRY_W-1:0] word_next;
  logic [1:0]             outcome;

  logic                   side_res_valid_q;
  logic [1:0]             side_res_outcome_q;
  logic [9:0]             side_res_seq_q;

  function automatic logic [7:0] count_plus(input logic [7:0] count);
    return count == 8'hff ? count : count + 8'd1;
  endfunction

  // The window runs from the oldest number up to the next, and may wrap past zero.
  function automatic logic in_window(input logic [9:0] seq, input logic [9:0] oldest, input logic [9:0] next,
                                     input logic wrap);
    logic above_oldest;
    logic below_next;
    above_oldest = seq >= oldest;
    below_next   = seq < next;
    return wrap ? above_oldest || below_next : above_oldest && below_next;
  endfunction

  // Root clock gate
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || wake || read_valid || req_here || side_here || op_valid_q ||
                 |result_valid_q || side_res_valid_q;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Macro
  // The sweep clears every entry. Otherwise the newest result goes out one cycle after
  // the loop.
  assign macro_write = sweep_active || result_valid_q[0];
  assign macro_waddr = sweep_active ? sweep_index : result_entry_q[0];
  assign macro_wdata = sweep_active ? '0 : {{(64 - TRK_ENTRY_W){1'b0}}, result_word_q[0]};

  prq_sram_2p_128x64 u_sram (
    .clk   (gated_clk),
    .read  (read_valid),
    .raddr (read_entry),
    .rdata (macro_rdata),
    .write (macro_write),
    .waddr (macro_waddr),
    .wdata (macro_wdata)
  );

  // Stage 5: read data, the operation and the bypass index compares
  // The compares look one cycle ahead: the loop's own operation becomes the newest
  // result, whose valid bit is only known at the end of the loop, while the older two
  // places already know theirs.
  assign op_load    = req_here || side_here;
  assign load_entry = req_here ? req_entry : side_entry;

  assign match_d[0] = op_valid_q && op_entry_q == load_entry;
  assign match_d[1] = result_valid_q[0] && result_entry_q[0] == load_entry;
  assign match_d[2] = result_valid_q[1] && result_entry_q[1] == load_entry;
  assign select_d   = match_d[1] ? 3'b010 : match_d[2] ? 3'b100 : 3'b001;

  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= op_load;
  end

  always_ff @(posedge gated_clk) begin
    if (op_load) begin
      op_side_q      <= side_here;
      op_close_q     <= side_close;
      op_held_q      <= side_held;
      op_mapped_q    <= req_mapped;
      op_last_q      <= req_last;
      op_entry_q     <= load_entry;
      op_stream_q    <= req_here ? req_stream : side_stream;
      op_group_q     <= req_here ? req_group : side_group;
      op_guest_q     <= req_here ? req_guest : side_guest;
      op_seq_q       <= req_here ? req_seq : side_seq;
      read_word_q    <= macro_rdata[TRK_ENTRY_W-1:0];
      newest_match_q <= match_d[0];
      select_q       <= select_d;
    end
    window_oldest_q <= oldest_seq;
    window_next_q   <= next_seq;
    window_wrap_q   <= next_seq < oldest_seq;
  end

  // Stage 6: the loop
  // The two older places and the read data come through a one-hot select that is
  // registered with the operation. The newest place wins over them when its operation
  // wrote, which is known only now.
  assign take_newest = newest_match_q && result_valid_q[0];

  always_comb begin
    older = read_word_q & {TRK_ENTRY_W{select_q[0]}};
    for (int age = 1; age < 3; age++)
      older = older | (result_word_q[age] & {TRK_ENTRY_W{select_q[age]}});
  end

  assign word = take_newest ? result_word_q[0] : older;

  // Increments and window compares run on every candidate beside the mux.
  assign candidate_seq[0]   = read_word_q[TRK_SEQ_LSB +: SEQ_W];
  assign candidate_count[0] = read_word_q[TRK_COUNT_LSB +: COUNT_W];

  for (genvar place = 1; place < 3; place++) begin : g_candidate
    assign candidate_seq[place]   = result_word_q[place][TRK_SEQ_LSB +: SEQ_W];
    assign candidate_count[place] = result_word_q[place][TRK_COUNT_LSB +: COUNT_W];
  end

  always_comb begin
    older_count     = '0;
    older_in_flight = 1'b0;
    for (int place = 0; place < 3; place++) begin
      older_count     = older_count | (count_plus(candidate_count[place]) & {8{select_q[place]}});
      older_in_flight = older_in_flight ||
                        select_q[place] && in_window(candidate_seq[place], window_oldest_q, window_next_q,
                                                     window_wrap_q);
    end
  end

  assign count_next = open ? 8'd1 : take_newest ? count_plus(result_word_q[0][TRK_COUNT_LSB +: COUNT_W]) : older_count;
  assign in_flight  = take_newest ? in_window(result_word_q[0][TRK_SEQ_LSB +: SEQ_W], window_oldest_q, window_next_q,
                                              window_wrap_q) :
                      older_in_flight;

  assign state       = word[TRK_STATE_LSB +: 2];
  assign word_seq    = word[TRK_SEQ_LSB +: SEQ_W];
  assign tag_equal   = word[TRK_STREAM_LSB +: STREAM_W] == op_stream_q && word[TRK_GROUP_LSB +: GROUP_W] == op_group_q;
  assign guest_equal = word[TRK_GUEST_LSB +: GUEST_W] == op_guest_q;
  assign seq_equal   = word_seq == op_seq_q;


  // Request: open a free entry or extend its own open group. A refusal writes nothing.
  assign open   = !op_side_q && op_mapped_q && state == TRK_FREE;
  assign extend = !op_side_q && op_mapped_q && state == TRK_OPEN && tag_equal;

  // Guest response and automatic close: a held response must find its own number.
  assign matched = state == TRK_LAST && tag_equal &&
                   (op_close_q ? seq_equal : guest_equal && (!op_held_q || seq_equal));

  assign release_entry = !op_side_q && !op_mapped_q && op_last_q && state != TRK_FREE && tag_equal ||
                         op_side_q && matched && (op_close_q || !in_flight);

  assign writes     = op_valid_q && (open || extend || release_entry);

  always_comb begin
    word_next = '0;
    if (open || extend) begin
      word_next = word;
      word_next[TRK_STATE_LSB +: 2]         = op_last_q ? TRK_LAST : TRK_OPEN;
      word_next[TRK_STREAM_LSB +: STREAM_W] = op_stream_q;
      word_next[TRK_GROUP_LSB +: GROUP_W]   = op_group_q;
      word_next[TRK_GUEST_LSB +: GUEST_W]   = op_guest_q;
      word_next[TRK_COUNT_LSB +: COUNT_W]   = count_next;
      if (op_last_q)
        word_next[TRK_SEQ_LSB +: SEQ_W] = op_seq_q;
      else if (open)
        word_next[TRK_SEQ_LSB +: SEQ_W] = '0;
    end
  end

  always_comb begin
    if (op_close_q)
      outcome = OUTCOME_CLOSED;
    else if (!matched)
      outcome = OUTCOME_UNEXPECTED;
    else if (in_flight)
      outcome = OUTCOME_HOLD;
    else
      outcome = OUTCOME_FORWARD;
  end

  assign loop_request  = op_valid_q && !op_side_q;
  assign loop_accepted = loop_request && (open || extend);
  assign loop_refused  = loop_request && op_mapped_q && !open && !extend;
  assign loop_count    = loop_accepted ? count_next : 8'd0;

  // Results and the side outcome
  always_ff @(posedge gated_clk) begin
    if (rst || sweep_active) begin
      result_valid_q   <= '0;
      side_res_valid_q <= 1'b0;
    end else begin
      result_valid_q   <= {result_valid_q[1:0], writes};
      side_res_valid_q <= op_valid_q && op_side_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (writes) begin
      result_entry_q[0] <= op_entry_q;
      result_word_q[0]  <= word_next;
    end
    if (result_valid_q[0]) begin
      result_entry_q[1] <= result_entry_q[0];
      result_word_q[1]  <= result_word_q[0];
    end
    if (result_valid_q[1]) begin
      result_entry_q[2] <= result_entry_q[1];
      result_word_q[2]  <= result_word_q[1];
    end
    if (op_valid_q && op_side_q) begin
      side_res_outcome_q <= outcome;
      side_res_seq_q     <= word_seq;
    end
  end

  assign side_res_valid   = side_res_valid_q;
  assign side_res_outcome = side_res_valid_q ? side_res_outcome_q : '0;
  assign side_res_seq     = side_res_valid_q ? side_res_seq_q : '0;

  // The upper macro bits are written as zero and never read.
  logic unused_upper;
  assign unused_upper = ^macro_rdata[63:TRK_ENTRY_W];

endmodule
