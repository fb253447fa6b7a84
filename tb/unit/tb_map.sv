// Reverse map: random lookups against a model, table writes and reads between them,
// lowest-way priority, invalid entries, idle gaps for the clock gate, and the sweep.
`timescale 1ns / 1ps
module tb_map;
  import prq_pkg::*;

  localparam int KEY_W = RMAP_KEY_W;
  localparam int RESULT_W = RMAP_RESULT_W;
  localparam int KEYS = 12;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int hits = 0;

  logic                               rst;
  logic                               sweep_active;
  logic [7:0]                         sweep_index;
  logic                               wake;
  logic                               lookup_valid;
  logic [KEY_W-1:0]                   lookup_key;
  logic [MAP_WAYS-1:0][7:0]           lookup_index;
  logic                               hit;
  logic [RESULT_W-1:0]                result;
  logic                               cmd_valid;
  logic                               cmd_write;
  logic [1:0]                         cmd_way;
  logic [7:0]                         cmd_index;
  logic [MAP_ENTRY_W-1:0]             cmd_wdata;
  logic                               cmd_done;
  logic [MAP_ENTRY_W-1:0]             cmd_rdata;

  prq_map #(.KEY_W(KEY_W), .RESULT_W(RESULT_W)) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .wake         (wake),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .lookup_index (lookup_index),
    .hit          (hit),
    .result       (result),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_way      (cmd_way),
    .cmd_index    (cmd_index),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata)
  );

  // model
  logic [MAP_ENTRY_W-1:0] table_model [MAP_WAYS][256];
  logic [KEY_W-1:0]       keys [KEYS];

  typedef struct {
    int                     kind;
    logic                   hit;
    logic [RESULT_W-1:0]    result;
    logic [MAP_ENTRY_W-1:0] rdata;
  } expect_t;

  expect_t expected [$];

  localparam int IDLE = 0;
  localparam int LOOKUP = 1;
  localparam int WRITE = 2;
  localparam int READ = 3;

  function automatic logic [7:0] index_of(input logic [KEY_W-1:0] key, input int way);
    return map_index({{(48 - KEY_W){1'b0}}, key}, way);
  endfunction

  function automatic expect_t model_lookup(input logic [KEY_W-1:0] key);
    expect_t e;
    e.kind   = LOOKUP;
    e.hit    = 1'b0;
    e.result = '0;
    e.rdata  = '0;
    for (int way = MAP_WAYS - 1; way >= 0; way--) begin
      logic [MAP_ENTRY_W-1:0] entry;
      entry = table_model[way][index_of(key, way)];
      if (entry[0] && entry[KEY_W:1] == key) begin
        e.hit    = 1'b1;
        e.result = entry[MAP_ENTRY_W-1:KEY_W+1];
      end
    end
    return e;
  endfunction

  task automatic fail(input string what);
    $display("FAIL at %0t: %s", $time, what);
    errors++;
  endtask

  // Outputs of stage 4, three edges after the stage 1 inputs, checked mid-cycle.
  int pipe_kind [5];

  always @(negedge clk) begin
    if (!rst) begin
      if (pipe_kind[4] == LOOKUP) begin
        expect_t e;
        e = expected.pop_front();
        checks++;
        if (hit !== e.hit || (e.hit && result !== e.result))
          fail($sformatf("lookup hit %0b result %h, expected %0b %h", hit, result, e.hit, e.result));
        if (e.hit)
          hits++;
      end else if (pipe_kind[4] == WRITE || pipe_kind[4] == READ) begin
        expect_t e;
        e = expected.pop_front();
        checks++;
        if (!cmd_done || hit)
          fail("command not answered in stage 4");
        else if (cmd_rdata !== e.rdata)
          fail($sformatf("command read %h, expected %h", cmd_rdata, e.rdata));
      end else begin
        if (cmd_done || hit)
          fail("answer without a request");
      end
    end
  end

  task automatic present(input int kind, input int next_kind, input logic [KEY_W-1:0] key,
                         input int way, input logic [7:0] index, input logic [MAP_ENTRY_W-1:0] entry);
    expect_t e;
    @(posedge clk);
    #0.1;
    pipe_kind[4] = pipe_kind[3];
    pipe_kind[3] = pipe_kind[2];
    pipe_kind[2] = pipe_kind[1];
    pipe_kind[1] = kind;
    wake         = next_kind != IDLE;
    lookup_valid = 1'b0;
    cmd_valid    = 1'b0;
    lookup_key   = 'x;
    cmd_wdata    = 'x;
    e.kind       = kind;
    e.hit        = 1'b0;
    e.result     = '0;
    e.rdata      = '0;
    if (kind == LOOKUP) begin
      lookup_valid = 1'b1;
      lookup_key   = key;
      for (int w = 0; w < MAP_WAYS; w++)
        lookup_index[w] = index_of(key, w);
      expected.push_back(model_lookup(key));
    end else if (kind == WRITE || kind == READ) begin
      cmd_valid = 1'b1;
      cmd_write = kind == WRITE;
      cmd_way   = 2'(way);
      cmd_index = index;
      cmd_wdata = entry;
      if (kind == READ)
        e.rdata = table_model[way][index];
      else
        table_model[way][index] = entry;
      expected.push_back(e);
    end
  endtask

  task automatic step(input int kind, input int next_kind);
    logic [MAP_ENTRY_W-1:0] entry;
    logic [KEY_W-1:0] key;
    logic [7:0] index;
    int way;
    way = $urandom_range(0, 3);
    key = keys[$urandom_range(0, KEYS - 1)];
    if (kind == LOOKUP && $urandom_range(0, 3) == 0)
      key = KEY_W'({$urandom, $urandom});
    index = $urandom_range(0, 7) == 0 ? 8'($urandom) : index_of(key, way);
    entry = {$urandom, $urandom, $urandom};
    entry[KEY_W:1] = key;
    entry[0] = $urandom_range(0, 4) != 0;
    present(kind, next_kind, key, way, index, entry);
  endtask

  // key 0 in every way with its own result; ways drop out one by one
  task automatic lowest_way;
    logic [KEY_W-1:0] key;
    logic [MAP_ENTRY_W-1:0] entry;
    key = keys[0];
    for (int way = MAP_WAYS - 1; way >= 0; way--) begin
      entry = {$urandom, $urandom, $urandom};
      entry[KEY_W:1] = key;
      entry[0] = 1'b1;
      present(WRITE, WRITE, key, way, index_of(key, way), entry);
    end
    for (int way = 0; way < MAP_WAYS; way++) begin
      entry = table_model[way][index_of(key, way)];
      present(LOOKUP, WRITE, key, 0, 0, '0);
      entry[0] = 1'b0;
      present(WRITE, LOOKUP, key, way, index_of(key, way), entry);
    end
    present(LOOKUP, IDLE, key, 0, 0, '0);
  endtask

  initial begin
    int next_kind;
    rst          = 1'b1;
    sweep_active = 1'b1;
    sweep_index  = '0;
    wake         = 1'b0;
    lookup_valid = 1'b0;
    cmd_valid    = 1'b0;
    cmd_write    = 1'b0;
    cmd_way      = '0;
    cmd_index    = '0;
    cmd_wdata    = '0;
    lookup_index = '0;
    lookup_key   = '0;
    pipe_kind    = '{default: IDLE};
    for (int k = 0; k < KEYS; k++)
      keys[k] = KEY_W'({$urandom, $urandom});

    // reset, then the sweep clears every word
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    for (int index = 0; index < 256; index++) begin
      sweep_index = 8'(index);
      @(posedge clk);
      #0.1;
    end
    sweep_active = 1'b0;
    wake = 1'b1;
    for (int way = 0; way < MAP_WAYS; way++)
      for (int index = 0; index < 256; index++)
        table_model[way][index] = '0;

    // reads after the sweep find zero entries
    for (int i = 0; i < 16; i++)
      step(READ, i == 15 ? IDLE : READ);

    // fill every way of each key, then random traffic with idle stretches
    next_kind = IDLE;
    for (int k = 0; k < KEYS * 3; k++)
      step(WRITE, WRITE);
    for (int i = 0; i < 6000; i++) begin
      int kind;
      int roll;
      kind = next_kind;
      roll = $urandom_range(0, 99);
      next_kind = roll < 55 ? LOOKUP : roll < 70 ? WRITE : roll < 80 ? READ : IDLE;
      if (i % 500 > 490)
        next_kind = IDLE;
      step(kind, next_kind);
    end
    repeat (5) step(IDLE, IDLE);
    step(IDLE, WRITE);

    // lowest way wins
    lowest_way();
    repeat (6) step(IDLE, IDLE);

    // a second reset and its sweep clear the table again
    rst = 1'b1;
    sweep_active = 1'b1;
    sweep_index = '0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    for (int index = 0; index < 256; index++) begin
      sweep_index = 8'(index);
      @(posedge clk);
      #0.1;
    end
    sweep_active = 1'b0;
    wake = 1'b1;
    for (int way = 0; way < MAP_WAYS; way++)
      for (int index = 0; index < 256; index++)
        table_model[way][index] = '0;
    for (int i = 0; i < 200; i++)
      step(LOOKUP, LOOKUP);
    repeat (6) step(IDLE, IDLE);

    if (expected.size() != 0)
      fail($sformatf("%0d answers missing", expected.size()));
    if (hits < 200)
      fail($sformatf("only %0d hits", hits));
    if (errors == 0)
      $display("tb_map: %0d passed, 0 failed (%0d hits)", checks, hits);
    else
      $error("tb_map: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
