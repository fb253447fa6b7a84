// Tracker bank: requests, guest responses, held retries and automatic closes on a few
// entries at gaps of 0 to 4 cycles, so that every bypass age and the macro path are
// taken, against a model of the entry table. The table is compared with the macro at
// the end.
`timescale 1ns / 1ps
module tb_track_bank;
  import prq_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  logic        rst;
  logic        sweep_active;
  logic [6:0]  sweep_index;
  logic        wake;
  logic [9:0]  oldest_seq;
  logic [9:0]  next_seq;
  logic        read_valid;
  logic [6:0]  read_entry;
  logic        req_here;
  logic [6:0]  req_entry;
  logic        req_mapped;
  logic        req_last;
  logic [15:0] req_stream;
  logic [8:0]  req_group;
  logic [6:0]  req_guest;
  logic [9:0]  req_seq;
  logic        side_here;
  logic [6:0]  side_entry;
  logic        side_close;
  logic        side_held;
  logic [15:0] side_stream;
  logic [8:0]  side_group;
  logic [6:0]  side_guest;
  logic [9:0]  side_seq;
  logic        loop_request;
  logic        loop_accepted;
  logic        loop_refused;
  logic [7:0]  loop_count;
  logic        side_res_valid;
  logic [1:0]  side_res_outcome;
  logic [9:0]  side_res_seq;

  prq_track_bank dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .wake             (wake),
    .oldest_seq       (oldest_seq),
    .next_seq         (next_seq),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .req_here         (req_here),
    .req_entry        (req_entry),
    .req_mapped       (req_mapped),
    .req_last         (req_last),
    .req_stream       (req_stream),
    .req_group        (req_group),
    .req_guest        (req_guest),
    .req_seq          (req_seq),
    .side_here        (side_here),
    .side_entry       (side_entry),
    .side_close       (side_close),
    .side_held        (side_held),
    .side_stream      (side_stream),
    .side_group       (side_group),
    .side_guest       (side_guest),
    .side_seq         (side_seq),
    .loop_request     (loop_request),
    .loop_accepted    (loop_accepted),
    .loop_refused     (loop_refused),
    .loop_count       (loop_count),
    .side_res_valid   (side_res_valid),
    .side_res_outcome (side_res_outcome),
    .side_res_seq     (side_res_seq)
  );

  typedef struct {
    logic [1:0]  kind;
    logic [6:0]  entry;
    logic        mapped;
    logic        last;
    logic        held;
    logic [15:0] stream;
    logic [8:0]  group;
    logic [6:0]  guest;
    logic [9:0]  seq;
  } op_t;

  typedef struct {
    logic       accepted;
    logic       refused;
    logic [7:0] count;
    logic [1:0] outcome;
    logic [9:0] seq;
  } outcome_t;

  logic [TRK_ENTRY_W-1:0] table_model [128];
  int                     ops_by_kind [3];
  int                     outcomes_seen [4];
  int                     gaps_seen [5];
  int                     bypass_ages [4];

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic in_flight(input logic [9:0] seq);
    return 10'(seq - oldest_seq) < 10'(next_seq - oldest_seq);
  endfunction

  // Entry table model
  function automatic outcome_t apply(input op_t op);
    outcome_t               result;
    logic [TRK_ENTRY_W-1:0] word;
    logic [1:0]             state;
    logic                   tag_equal;
    logic [7:0]             count;

    word      = table_model[op.entry];
    state     = word[TRK_STATE_LSB +: 2];
    tag_equal = word[TRK_STREAM_LSB +: STREAM_W] == op.stream && word[TRK_GROUP_LSB +: GROUP_W] == op.group;
    count     = word[TRK_COUNT_LSB +: COUNT_W];
    result    = '{accepted: 1'b0, refused: 1'b0, count: 8'd0, outcome: 2'd0, seq: 10'd0};

    case (op.kind)
      KIND_REQUEST: begin
        if (!op.mapped) begin
          if (op.last && state != TRK_FREE && tag_equal)
            word = '0;
        end else if (state == TRK_FREE || state == TRK_OPEN && tag_equal) begin
          if (state == TRK_FREE) begin
            word  = '0;
            count = 8'd0;
            word[TRK_STREAM_LSB +: STREAM_W] = op.stream;
            word[TRK_GROUP_LSB +: GROUP_W]   = op.group;
          end
          if (count != 8'd255)
            count = count + 8'd1;
          word[TRK_COUNT_LSB +: COUNT_W] = count;
          word[TRK_GUEST_LSB +: GUEST_W] = op.guest;
          word[TRK_STATE_LSB +: 2]       = op.last ? TRK_LAST : TRK_OPEN;
          if (op.last)
            word[TRK_SEQ_LSB +: SEQ_W] = op.seq;
          result.accepted = 1'b1;
          result.count    = count;
        end else begin
          result.refused = 1'b1;
        end
      end
      KIND_RESPONSE: begin
        if (state == TRK_LAST && tag_equal && word[TRK_GUEST_LSB +: GUEST_W] == op.guest &&
            (!op.held || word[TRK_SEQ_LSB +: SEQ_W] == op.seq)) begin
          if (in_flight(word[TRK_SEQ_LSB +: SEQ_W])) begin
            result.outcome = 2'd2;
            result.seq     = word[TRK_SEQ_LSB +: SEQ_W];
          end else begin
            result.outcome = 2'd1;
            word = '0;
          end
        end else begin
          result.outcome = 2'd0;
        end
      end
      default: begin
        result.outcome = 2'd3;
        if (state == TRK_LAST && tag_equal && word[TRK_SEQ_LSB +: SEQ_W] == op.seq)
          word = '0;
      end
    endcase

    table_model[op.entry] = word;
    return result;
  endfunction

  // A small space of tags and guests, so that ops meet on entries and tags.
  function automatic op_t random_op(input logic [6:0] entry);
    op_t op;
    int  pick;
    pick      = $urandom_range(0, 9);
    op.kind   = pick < 6 ? KIND_REQUEST : pick < 9 ? KIND_RESPONSE : KIND_CLOSE;
    op.entry  = entry;
    op.mapped = $urandom_range(0, 7) != 0;
    op.last   = $urandom_range(0, 2) == 0;
    op.held   = op.kind == KIND_RESPONSE && $urandom_range(0, 3) == 0;
    op.stream = 16'h4000 + 16'($urandom_range(0, 1));
    op.group  = 9'h1f0 + 9'($urandom_range(0, 1));
    op.guest  = 7'd3 + 7'($urandom_range(0, 1));
    op.seq    = op.kind == KIND_REQUEST ? next_seq - 10'd1 - 10'($urandom_range(0, 1)) :
                10'($urandom_range(0, 1023));
    if (op.kind == KIND_CLOSE || op.held) begin
      logic [TRK_ENTRY_W-1:0] word;
      word = table_model[entry];
      if ($urandom_range(0, 2) != 0) begin
        op.seq    = word[TRK_SEQ_LSB +: SEQ_W];
        op.stream = word[TRK_STREAM_LSB +: STREAM_W];
        op.group  = word[TRK_GROUP_LSB +: GROUP_W];
        op.guest  = word[TRK_GUEST_LSB +: GUEST_W];
      end
    end
    return op;
  endfunction

  // Stimulus and scoreboard
  // An op is driven at stage 4 (read), stage 5 (operation), checked in the loop cycle
  // (request outcome) and one cycle later (side outcome).
  op_t      stage5_op;
  logic     stage5_valid;
  op_t      loop_op;
  logic     loop_valid;
  outcome_t loop_expected;
  op_t      result_op;
  logic     result_valid;
  outcome_t result_expected;

  task automatic idle_inputs();
    read_valid <= 1'b0;
    req_here   <= 1'b0;
    side_here  <= 1'b0;
  endtask

  // One cycle: drive the next op (if any) at stage 4, move the pipeline, check.
  // Inputs change a little after the edge, clear of the gated clocks.
  task automatic cycle(input logic issue, input op_t op, input logic wake_next = 1'b0);
    #0.1;
    wake       <= wake_next;
    read_valid <= issue;
    read_entry <= issue ? op.entry : 7'($urandom);

    req_here    <= stage5_valid && stage5_op.kind == KIND_REQUEST;
    side_here   <= stage5_valid && stage5_op.kind != KIND_REQUEST;
    req_entry   <= stage5_op.entry;
    req_mapped  <= stage5_op.mapped;
    req_last    <= stage5_op.last;
    req_stream  <= stage5_op.stream;
    req_group   <= stage5_op.group;
    req_guest   <= stage5_op.guest;
    req_seq     <= stage5_op.seq;
    side_entry  <= stage5_op.entry;
    side_close  <= stage5_op.kind == KIND_CLOSE;
    side_held   <= stage5_op.held;
    side_stream <= stage5_op.stream;
    side_group  <= stage5_op.group;
    side_guest  <= stage5_op.guest;
    side_seq    <= stage5_op.seq;

    @(negedge clk);
    // loop cycle of the op two stages back
    if (loop_valid && loop_op.kind == KIND_REQUEST) begin
      check(loop_request, "request seen in the loop");
      check(loop_accepted == loop_expected.accepted, $sformatf("accepted, entry %0d", loop_op.entry));
      check(loop_refused == loop_expected.refused, $sformatf("refused, entry %0d", loop_op.entry));
      if (loop_expected.accepted)
        check(loop_count == loop_expected.count,
              $sformatf("count %0d, expected %0d", loop_count, loop_expected.count));
    end else begin
      check(!loop_request, "no request in the loop");
    end
    if (result_valid && result_op.kind != KIND_REQUEST) begin
      check(side_res_valid, "side result valid");
      check(side_res_outcome == result_expected.outcome,
            $sformatf("side outcome %0d, expected %0d, entry %0d", side_res_outcome,
                      result_expected.outcome, result_op.entry));
      if (result_expected.outcome == 2'd2)
        check(side_res_seq == result_expected.seq, "held sequence number");
      outcomes_seen[result_expected.outcome]++;
    end else begin
      check(!side_res_valid, "no side result");
    end
    @(posedge clk);

    result_valid    = loop_valid;
    result_op       = loop_op;
    result_expected = loop_expected;
    loop_valid      = stage5_valid;
    loop_op         = stage5_op;
    if (loop_valid)
      loop_expected = apply(loop_op);
    stage5_valid = issue;
    stage5_op    = op;
  endtask

  int            last_issue [128];
  int            now;
  op_t           op;
  logic [6:0]    entries [4];
  logic [TRK_ENTRY_W-1:0] macro_word;

  initial begin
    rst          = 1'b1;
    sweep_active = 1'b0;
    sweep_index  = '0;
    wake         = 1'b0;
    oldest_seq   = 10'd0;
    next_seq     = 10'd0;
    stage5_valid = 1'b0;
    loop_valid   = 1'b0;
    result_valid = 1'b0;
    idle_inputs();
    for (int k = 0; k < 128; k++)
      table_model[k] = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // Sweep clears every entry
    sweep_active <= 1'b1;
    for (int k = 0; k < 128; k++) begin
      sweep_index <= 7'(k);
      @(posedge clk);
    end
    sweep_active <= 1'b0;
    repeat (2) @(posedge clk);

    entries = '{7'd5, 7'd6, 7'd77, 7'd127};
    now = 0;
    for (int k = 0; k < 128; k++)
      last_issue[k] = -100;

    for (int burst = 0; burst < 300; burst++) begin
      // new window, settled while the bank is awake
      oldest_seq = 10'($urandom);
      next_seq   = oldest_seq + 10'($urandom_range(0, 40));
      repeat (2) cycle(1'b0, op, 1'b1);
      for (int n = 0; n < 24; n++) begin
        int gap;
        gap = $urandom_range(0, 4);
        // The bank's clock gate needs its wake a cycle ahead of a read.
        for (int k = 0; k < gap; k++) begin
          cycle(1'b0, op, k == gap - 1);
          now++;
        end
        op = random_op(entries[$urandom_range(0, 3)]);
        if (now - last_issue[op.entry] - 1 <= 4)
          gaps_seen[now - last_issue[op.entry] - 1]++;
        if (now - last_issue[op.entry] <= 3)
          bypass_ages[now - last_issue[op.entry]]++;
        else
          bypass_ages[0]++;
        last_issue[op.entry] = now;
        ops_by_kind[op.kind]++;
        cycle(1'b1, op);
        now++;
      end
      // drain, and let the root gate close
      repeat (6) begin
        cycle(1'b0, op);
        now++;
      end
    end

    // The macro holds the model's table.
    for (int k = 0; k < 128; k++) begin
      macro_word = dut.u_sram.u_macro.mem[k][TRK_ENTRY_W-1:0];
      check(macro_word == table_model[k], $sformatf("entry %0d in the macro", k));
      check(dut.u_sram.u_macro.mem[k][63:TRK_ENTRY_W] == '0, $sformatf("entry %0d upper bits", k));
    end

    for (int g = 0; g < 5; g++)
      check(gaps_seen[g] > 0, $sformatf("gap %0d on one entry exercised", g));
    for (int o = 0; o < 4; o++)
      check(outcomes_seen[o] > 0, $sformatf("side outcome %0d exercised", o));

    if (errors == 0)
      $display("tb_track_bank: %0d passed, 0 failed (%0d requests, %0d responses, %0d closes; gaps 0-4: %0d %0d %0d %0d %0d)",
               checks, ops_by_kind[0], ops_by_kind[1], ops_by_kind[2],
               gaps_seen[0], gaps_seen[1], gaps_seen[2], gaps_seen[3], gaps_seen[4]);
    else
      $error("tb_track_bank: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
