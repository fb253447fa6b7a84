// Descriptor writer: staging FIFO order under random fw_ready, held output while stalled,
// idle latency, full rate, the posted count and event, and the oldest issue number.
`timescale 1ns / 1ps
module tb_writer;
  import prq_pkg::*;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  logic             rst;
  logic             wake;
  logic             trk_res_valid;
  logic             trk_res_accepted;
  logic [9:0]       trk_res_seq;
  logic             stage_valid;
  logic [STG_W-1:0] stage_word;
  logic             fw_valid;
  logic [63:0]      fw_addr;
  logic [255:0]     fw_data;
  logic             fw_ready;
  logic [1:0]       cnt_posted_inc;
  logic             wr_release;
  logic             evt_valid;
  logic [3:0]       evt_cause;
  logic [6:0]       evt_guest;
  logic [15:0]      evt_stream;
  logic [8:0]       evt_group;
  logic             wr_oldest_valid;
  logic [9:0]       wr_oldest_seq;

  prq_writer dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .sweep_active     (1'b0),
    .wake             (wake),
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
    .evt_valid        (evt_valid),
    .evt_cause        (evt_cause),
    .evt_guest        (evt_guest),
    .evt_stream       (evt_stream),
    .evt_group        (evt_group),
    .wr_oldest_valid  (wr_oldest_valid),
    .wr_oldest_seq    (wr_oldest_seq)
  );

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  typedef struct {
    logic [STG_W-1:0] word;
    int               cycle;
  } entry_t;

  entry_t           queued [$];
  logic [STG_W-1:0] posted [$];
  logic [9:0]       outstanding [$];
  int               cycle = 0;
  int               handshakes = 0;
  int               staged = 0;
  int               posts_seen = 0;
  int               min_latency = 1000;
  logic             stalled_q = 1'b0;
  logic [63:0]      stalled_addr;
  logic [255:0]     stalled_data;

  // stimulus state
  int         rate = 100;
  int         ready_mode = 0;
  logic       accepted_q = 1'b0;
  logic       accept_next = 1'b0;
  logic       post_q = 1'b0;
  logic [9:0] seq_q = 10'd1000;
  logic [9:0] next_seq = 10'd1000;

  function automatic logic [255:0] expand(input logic [STG_W-1:0] word);
    logic [255:0] data;
    data = '0;
    data[DESC_LOW_W-1:0] = word[DESC_LOW_W-1:0];
    data[DESC_PAGE_LSB +: PAGE_W] = word[STG_PAGE_LSB +: PAGE_W];
    return data;
  endfunction

  // Mid-cycle checks of the outputs registered at the last edge.
  always @(negedge clk) begin
    if (!rst) begin
      cycle++;

      // posted pulse and event for the handshake of the last edge
      if (cnt_posted_inc != {1'b0, wr_release} || evt_valid != wr_release)
        fail("posted count, release and event differ");
      if (wr_release) begin
        logic [STG_W-1:0] word;
        word = posted.pop_front();
        posts_seen++;
        checks++;
        if (evt_cause != CAUSE_POSTED || evt_guest != word[STG_GUEST_LSB +: GUEST_W] ||
            evt_stream != word[STG_STREAM_LSB +: STREAM_W] || evt_group != word[DESC_GROUP_LSB +: GROUP_W])
          fail("event fields");
      end else if (evt_guest != 0 || evt_stream != 0 || evt_group != 0) begin
        fail("event fields without an event");
      end

      // a stalled beat stays
      if (stalled_q) begin
        checks++;
        if (!fw_valid || fw_addr != stalled_addr || fw_data != stalled_data)
          fail("fw_ beat changed while stalled");
      end
      stalled_q    = fw_valid && !fw_ready;
      stalled_addr = fw_addr;
      stalled_data = fw_data;

      // newly staged words, in order
      if (stage_valid) begin
        entry_t e;
        e.word  = stage_word;
        e.cycle = cycle;
        queued.push_back(e);
        staged++;
      end

      // oldest number covers every word held from stage 7 on
      if (stage_valid)
        outstanding.push_back(stage_word[STG_SEQ_LSB +: SEQ_W]);
      foreach (outstanding[i]) begin
        checks++;
        if (!wr_oldest_valid || 10'(outstanding[i] - wr_oldest_seq) >= 10'd512)
          fail($sformatf("oldest %0d (valid %0b) is younger than %0d", wr_oldest_seq, wr_oldest_valid, outstanding[i]));
      end

      // handshake at the coming edge
      if (fw_valid && fw_ready) begin
        entry_t e;
        if (queued.size() == 0) begin
          fail("fw_ beat with nothing staged");
        end else begin
          e = queued.pop_front();
          checks++;
          if (fw_addr != {e.word[STG_ADDR_LSB +: FW_ADDR_W], 5'b0} || fw_data != expand(e.word))
            fail("fw_ beat differs from the staged word");
          if (cycle - e.cycle < min_latency)
            min_latency = cycle - e.cycle;
          posted.push_back(e.word);
          void'(outstanding.pop_front());
          handshakes++;
        end
      end
    end
  end

  // Drive the inputs just after each edge.
  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      0: fw_ready = 1'b1;
      1: fw_ready = $urandom_range(0, 1);
      2: fw_ready = $urandom_range(0, 9) == 0;
      default: fw_ready = 1'b0;
    endcase
    stage_valid = post_q;
    if (post_q) begin
      stage_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      stage_word[STG_SEQ_LSB +: SEQ_W] = seq_q;
    end
    // the 64 staging reservations of ingest, with three words on their way
    accepted_q  = accept_next;
    accept_next = !rst && $urandom_range(1, 100) <= rate && queued.size() + 3 < STAGING_DEPTH;
    wake        = accept_next;
    post_q      = accepted_q && $urandom_range(0, 6) != 0;
    seq_q       = next_seq;
    trk_res_valid    = accepted_q || $urandom_range(0, 3) == 0;
    trk_res_accepted = accepted_q;
    trk_res_seq      = next_seq;
    if (accepted_q)
      next_seq = next_seq + 1'b1;
  end

  task automatic phase(input int cycles, input int new_rate, input int new_mode);
    rate       = new_rate;
    ready_mode = new_mode;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    rst = 1'b1;
    wake = 1'b0;
    fw_ready = 1'b0;
    stage_valid = 1'b0;
    stage_word = '0;
    trk_res_valid = 1'b0;
    trk_res_accepted = 1'b0;
    trk_res_seq = '0;
    rate = 0;
    repeat (4) @(posedge clk);
    #0.2 rst = 1'b0;

    // sparse words on an idle writer take three cycles from stage 7 to fw_valid
    phase(200, 5, 0);
    phase(20, 0, 0);
    if (min_latency != 3)
      fail($sformatf("idle latency %0d cycles from stage 7, expected 3", min_latency));

    // full rate with the fabric always ready
    begin
      int earlier;
      int earlier_staged;
      earlier = handshakes;
      earlier_staged = staged;
      phase(1000, 100, 0);
      if (handshakes - earlier < staged - earlier_staged - 4)
        fail($sformatf("only %0d of %0d words out at full rate", handshakes - earlier, staged - earlier_staged));
    end

    // random and rare fw_ready, with the input rate held under the 64 reservations
    phase(3000, 45, 1);
    phase(400, 0, 1);
    phase(400, 12, 2);
    phase(600, 0, 2);
    phase(300, 100, 0);
    phase(3000, 40, 1);
    phase(100, 0, 3);
    phase(500, 0, 0);

    if (queued.size() != 0 || outstanding.size() != 0)
      fail($sformatf("%0d words never left", queued.size()));
    if (wr_oldest_valid)
      fail("oldest still valid with the writer empty");
    if (posts_seen != handshakes)
      fail("posted pulses differ from handshakes");
    if (errors == 0)
      $display("tb_writer: %0d passed, 0 failed (%0d descriptors)", checks, handshakes);
    else
      $error("tb_writer: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
