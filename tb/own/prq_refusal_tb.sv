// Tracker refusals of new groups with random group indices, about 90 groups live
`timescale 1ns/1ps
module prq_refusal_tb;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pr_valid = 1'b0;
  logic [127:0] pr_data = '0;
  wire pr_ready;
  wire rp_valid;
  wire [63:0] rp_data;
  wire fw_valid;
  wire [63:0] fw_addr;
  wire [255:0] fw_data;
  logic cq_valid = 1'b0;
  logic [95:0] cq_data = '0;
  wire cq_ready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire evt_valid;
  wire [63:0] evt_data;
  wire [31:0] scan_out;

  prq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out),
    .pr_valid   (pr_valid),
    .pr_data    (pr_data),
    .pr_ready   (pr_ready),
    .rp_valid   (rp_valid),
    .rp_data    (rp_data),
    .rp_ready   (1'b1),
    .fw_valid   (fw_valid),
    .fw_addr    (fw_addr),
    .fw_data    (fw_data),
    .fw_ready   (1'b1),
    .cq_valid   (cq_valid),
    .cq_data    (cq_data),
    .cq_ready   (cq_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (1'b1)
  );

  localparam int GUESTS = 4;
  localparam int MAX_STREAMS = 256;
  localparam int MAX_OFFERS = 1 << 18;

  // Run options
  int unsigned seed = 1;
  int streams = 256;
  real rate = 0.45;
  int lifetime = 200;
  int warmup = 1000;
  int window = 100000;
  int banks, entries;

  // Clocks
  initial forever #(1.111 / 2.0) core_clk = ~core_clk;
  initial forever #2.5 reg_clk = ~reg_clk;

  int unsigned cycle = 0;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at core cycle %0d: %s", cycle, message);
  endtask

  // xorshift64*, so that a seed gives the same traffic in any simulator
  longint unsigned random_state;

  function automatic int unsigned draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Map hash of the interface
  function automatic logic [7:0] map_index(logic [47:0] key, int way);
    logic [7:0] index;
    logic [15:0] twice;
    index = '0;
    for (int j = 0; j < 6; j++) begin
      twice = {key[8*j +: 8], key[8*j +: 8]} << ((way * j) % 8);
      index ^= twice[15:8];
    end
    return index;
  endfunction

  // Streams: the group index fills the slot's low nine bits, and stream bits 10:9 alone set the bits
  // above (both at sixteen banks, bit 9 at eight). The streams are dealt evenly over those bits, so
  // that new groups fall evenly over the whole tracker.
  logic [15:0] stream_id [MAX_STREAMS];
  logic [19:0] stream_pasid [MAX_STREAMS];
  int reverse_way [MAX_STREAMS];
  int forward_way [MAX_STREAMS];
  int index_of_stream [65536];
  bit reverse_taken [256][4];
  bit forward_taken [256][4];

  function automatic logic [47:0] reverse_key(int index);
    return 48'({stream_pasid[index], stream_id[index]});
  endfunction

  function automatic logic [47:0] forward_key(int index);
    return 48'({stream_pasid[index], 16'(index), 7'(index % GUESTS)});
  endfunction

  function automatic int free_way(logic [47:0] key, bit reverse);
    logic [7:0] index;
    for (int way = 0; way < 4; way++) begin
      index = map_index(key, way);
      if (reverse ? !reverse_taken[index][way] : !forward_taken[index][way])
        return way;
    end
    return -1;
  endfunction

  task automatic pick_streams();
    logic [15:0] stream;
    int placed;
    foreach (index_of_stream[i]) index_of_stream[i] = 0;
    placed = 0;
    while (placed < streams) begin
      stream = 16'(draw());
      stream[10:9] = 2'(placed % 4);
      if (index_of_stream[stream] == 0) begin
        stream_id[placed] = stream;
        stream_pasid[placed] = 20'(draw());
        reverse_way[placed] = free_way(reverse_key(placed), 1'b1);
        forward_way[placed] = free_way(forward_key(placed), 1'b0);
        if (reverse_way[placed] >= 0 && forward_way[placed] >= 0) begin
          reverse_taken[map_index(reverse_key(placed), reverse_way[placed])][reverse_way[placed]] = 1'b1;
          forward_taken[map_index(forward_key(placed), forward_way[placed])][forward_way[placed]] = 1'b1;
          index_of_stream[stream] = placed + 1;
          placed++;
        end
      end
    end
  endtask

  // Register master
  logic [31:0] wdata_written [4] = '{32'd0, 32'd0, 32'd0, 32'd0};

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      $display("REFUSAL FAIL: register %h not acknowledged", address);
      $error("refusal run stalled");
      $finish;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // WDATA keeps its words between commands, so only changed words are written.
  task automatic table_command(logic [31:0] command, logic [127:0] operand);
    for (int word = 0; word < 4; word++)
      if (operand[32*word +: 32] != wdata_written[word]) begin
        register_write(16'h0010 + 16'(4 * word), operand[32*word +: 32]);
        wdata_written[word] = operand[32*word +: 32];
      end
    register_write(16'h0100, command);
  endtask

  task automatic program_tables();
    logic [79:0] entry;
    logic [57:0] ring;
    for (int guest = 0; guest < GUESTS; guest++) begin
      ring = {1'b1, 5'd16, 52'h10_0000 + 52'(guest << 12)};
      table_command(32'h5 | 32'(guest) << 24, 128'(ring));
    end
    for (int i = 0; i < streams; i++) begin
      entry = {stream_pasid[i], 16'(i), 7'(i % GUESTS), stream_pasid[i], stream_id[i], 1'b1};
      table_command(32'h1 | 32'(map_index(reverse_key(i), reverse_way[i])) << 8 | 32'(reverse_way[i]) << 16,
                    128'(entry));
      entry = {stream_pasid[i], stream_id[i], stream_pasid[i], 16'(i), 7'(i % GUESTS), 1'b1};
      table_command(32'h3 | 32'(map_index(forward_key(i), forward_way[i])) << 8 | 32'(forward_way[i]) << 16,
                    128'(entry));
    end
  endtask

  // Offers, each group a single last request
  int offer_stream [MAX_OFFERS];
  int offer_group [MAX_OFFERS];
  int offer_edge [MAX_OFFERS];
  int offer_close [MAX_OFFERS];
  byte offer_outcome [MAX_OFFERS];  // 0 pending, 1 opened, 2 refused, 3 answered
  int outstanding [MAX_STREAMS][512];
  int offers = 0;
  int sent = 0;
  int resolved = 0;
  int opened = 0;
  int refused = 0;
  int answered = 0;
  int cq_queue [$];
  bit offering = 1'b0;
  longint unsigned rate_threshold;

  // A device never reuses a group index that still waits for its response.
  task automatic new_offer();
    int index, group;
    if (offers >= MAX_OFFERS) begin
      fail("offer table full");
      return;
    end
    index = int'(draw() % streams);
    do group = int'(draw() % 512); while (outstanding[index][group] != 0);
    offer_stream[offers] = index;
    offer_group[offers] = group;
    offer_edge[offers] = -1;
    offer_close[offers] = -1;
    offer_outcome[offers] = 0;
    outstanding[index][group] = offers + 1;
    offers++;
  endtask

  function automatic logic [127:0] request_word(int id);
    logic [127:0] word;
    word = '0;
    word[15:0] = stream_id[offer_stream[id]];
    word[35:16] = stream_pasid[offer_stream[id]];
    word[87:36] = 52'(id);
    word[96:88] = 9'(offer_group[id]);
    word[97] = 1'b1;
    word[98] = 1'b1;
    word[102] = 1'b1;
    return word;
  endfunction

  function automatic logic [95:0] response_word(int id);
    logic [95:0] word;
    word = '0;
    word[6:0] = 7'(offer_stream[id] % GUESTS);
    word[22:7] = 16'(offer_stream[id]);
    word[42:23] = stream_pasid[offer_stream[id]];
    word[51:43] = 9'(offer_group[id]);
    return word;
  endfunction

  // Drivers
  bit pr_taken = 1'b0;
  bit cq_taken = 1'b0;

  always @(negedge core_clk) begin
    if (pr_taken) begin
      pr_taken = 1'b0;
      sent++;
    end
    if (offering && {32'd0, draw()} < rate_threshold)
      new_offer();
    pr_valid <= sent < offers;
    if (sent < offers)
      pr_data <= request_word(sent);

    if (cq_taken) begin
      cq_taken = 1'b0;
      void'(cq_queue.pop_front());
    end
    if (cq_queue.size() > 0 && int'(cycle) >= offer_edge[cq_queue[0]] + lifetime) begin
      cq_valid <= 1'b1;
      cq_data <= response_word(cq_queue[0]);
    end else begin
      cq_valid <= 1'b0;
    end
  end

  // Monitors
  int unsigned last_progress = 0;

  task automatic descriptor_taken();
    int index, group, id;
    index = int'(fw_data[15:0]);
    group = int'(fw_data[49:41]);
    id = index < streams ? outstanding[index][group] - 1 : -1;
    if (id < 0 || offer_outcome[id] != 0) begin
      fail($sformatf("descriptor of no waiting group: fw_data %h", fw_data[63:0]));
      return;
    end
    if (fw_data[50] !== 1'b1 || fw_data[58:51] !== 8'd1)
      fail($sformatf("descriptor of group %0d: last %b count %0d", id, fw_data[50], fw_data[58:51]));
    offer_outcome[id] = 1;
    opened++;
    resolved++;
    cq_queue.push_back(id);
  endtask

  task automatic response_taken();
    int index, group, id;
    index = index_of_stream[rp_data[15:0]] - 1;
    group = int'(rp_data[44:36]);
    id = index >= 0 ? outstanding[index][group] - 1 : -1;
    if (id < 0) begin
      fail($sformatf("response of no waiting group: rp_data %h", rp_data));
      return;
    end
    if (rp_data[49] === 1'b1 && rp_data[51:50] === 2'd3 && rp_data[48:45] === 4'd0 && offer_outcome[id] == 0) begin
      offer_outcome[id] = 2;
      refused++;
      resolved++;
    end else if (rp_data[49] === 1'b0 && offer_outcome[id] == 1) begin
      offer_outcome[id] = 3;
      answered++;
    end else begin
      fail($sformatf("response %h for group %0d in state %0d", rp_data, id, offer_outcome[id]));
      return;
    end
    outstanding[index][group] = 0;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (pr_valid && pr_ready === 1'b1) begin
      pr_taken = 1'b1;
      offer_edge[sent] = int'(cycle);
      last_progress = cycle;
    end
    if (cq_valid && cq_ready === 1'b1) begin
      cq_taken = 1'b1;
      offer_close[cq_queue[0]] = int'(cycle);
      last_progress = cycle;
    end
    if (fw_valid === 1'b1) begin
      descriptor_taken();
      last_progress = cycle;
    end
    if (rp_valid === 1'b1) begin
      response_taken();
      last_progress = cycle;
    end
    if (core_rst_n && cycle > 400 && $isunknown({pr_ready, cq_ready, fw_valid, rp_valid}))
      fail("unknown control output");
  end

  // Counters read at the end
  task automatic check_counter(string name, logic [15:0] address, int expected);
    logic [31:0] value;
    register_read(address, value);
    $display("%s %0d", name, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, %0d expected", name, value, expected));
  endtask

  // Slots: every refusal must meet an opened group of its slot, and every opening none. The
  // specification's stages keep an entry 2 cycles past the guest response's handshake, and up to 16
  // more while the response waits for its bank, so a refusal may come up to 18 cycles after it.
  localparam int LATE_LIMIT = 18;
  int late_refusals = 0;
  int late_most = 0;

  function automatic int slot_of(int id);
    int width;
    logic [15:0] stream, mask;
    width = $clog2(banks) + 7;
    mask = (16'd1 << width) - 16'd1;
    stream = stream_id[offer_stream[id]];
    return int'((16'(offer_group[id]) ^ (stream & mask) ^ (stream >> width)) & mask);
  endfunction

  task automatic check_slots();
    int holder [2048];
    int slot, gap;
    foreach (holder[i]) holder[i] = -1;
    for (int id = 0; id < offers; id++) begin
      slot = slot_of(id);
      gap = holder[slot] < 0 ? 0 : offer_edge[id] - offer_close[holder[slot]];
      if (offer_outcome[id] == 2) begin
        if (holder[slot] < 0 || gap > LATE_LIMIT)
          fail($sformatf("group %0d refused on slot %h with no group live there", id, slot));
        else if (gap >= 0) begin
          late_refusals++;
          if (gap > late_most)
            late_most = gap;
        end
      end else begin
        if (holder[slot] >= 0 && gap < 0)
          fail($sformatf("group %0d opened on slot %h, held by group %0d", id, slot, holder[slot]));
        holder[slot] = id;
      end
    end
    $display("REFUSAL slots: %0d refusals at or after the holder's guest response, at most %0d cycles after it",
             late_refusals, late_most);
  endtask

  // Measurement
  int window_start, window_end;
  int window_offered, window_refused;
  longint live_area;
  real live_mean;

  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("streams=%d", streams));
    void'($value$plusargs("rate=%f", rate));
    void'($value$plusargs("lifetime=%d", lifetime));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    if (streams < 4 || streams > MAX_STREAMS || rate <= 0.0 || rate >= 1.0) begin
      $display("REFUSAL FAIL: options streams %0d rate %0.3f", streams, rate);
      $error("refusal run refused its options");
      $finish;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    rate_threshold = longint'(rate * 4294967296.0);
    foreach (outstanding[i, j]) outstanding[i][j] = 0;
    banks = dut.TRACK_BANKS;
    entries = 128 * banks;
    pick_streams();

    // Reset and tables
    #40;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    program_tables();
    $display("tables written by core cycle %0d: %0d streams, %0d guests, %0d tracker entries", cycle, streams,
             GUESTS, entries);

    // Traffic
    @(negedge core_clk);
    offering = 1'b1;
    last_progress = cycle;
    repeat (warmup) @(negedge core_clk);
    window_start = int'(cycle);
    repeat (window) @(negedge core_clk);
    window_end = int'(cycle);
    offering = 1'b0;
    while ((sent < offers || resolved < offers || answered < opened) && errors == 0 && cycle - last_progress < 2000)
      @(negedge core_clk);
    if (sent < offers || resolved < offers || answered < opened)
      fail($sformatf("traffic did not drain: %0d offers, %0d sent, %0d resolved, %0d of %0d answered", offers, sent,
                     resolved, answered, opened));

    // Counters against the ports
    check_counter("CNT_REQUESTS", 16'h0140, offers);
    check_counter("CNT_POSTED", 16'h0144, opened);
    check_counter("CNT_RING_FULL", 16'h0148, 0);
    check_counter("CNT_UNMAPPED", 16'h014C, 0);
    check_counter("CNT_REFUSED", 16'h0150, refused);
    check_counter("CNT_RESPONSES", 16'h0154, answered);
    check_counter("CNT_UNEXPECTED", 16'h0158, 0);
    check_counter("CNT_AUTO", 16'h015C, refused);
    if (errors == 0)
      check_slots();

    // A group is live from its request's handshake to its guest response's.
    window_offered = 0;
    window_refused = 0;
    live_area = 0;
    for (int id = 0; id < offers; id++) begin
      if (offer_edge[id] >= window_start && offer_edge[id] < window_end) begin
        window_offered++;
        if (offer_outcome[id] == 2)
          window_refused++;
      end
      if (offer_outcome[id] == 3 && offer_edge[id] < window_end && offer_close[id] > window_start)
        live_area += (offer_close[id] < window_end ? offer_close[id] : window_end)
                     - (offer_edge[id] > window_start ? offer_edge[id] : window_start);
    end
    live_mean = real'(live_area) / real'(window_end - window_start);
    $display("REFUSAL banks %0d entries %0d streams %0d seed %0d cycles %0d offered %0d refused %0d rate %0.5f live_mean %0.2f",
             banks, entries, streams, seed, window_end - window_start, window_offered, window_refused,
             window_offered > 0 ? real'(window_refused) / real'(window_offered) : 0.0, live_mean);
    if (errors == 0) begin
      $display("REFUSAL PASS");
    end else begin
      $display("REFUSAL FAIL: %0d errors", errors);
      $error("refusal run failed");
    end
    $finish;
  end

  // Watchdog
  always @(posedge core_clk)
    if (offering && cycle - last_progress > 5000) begin
      $display("REFUSAL FAIL: no handshake for 5000 cycles");
      $error("refusal run stalled");
      $finish;
    end

endmodule
