// One four-way hashed map in four single-port macros, used as the reverse and the forward
// map. A lookup reads every way at its own index in stage 2, registers the entries in
// stage 3 and compares the keys in stage 4, where the lowest valid way with an equal key
// gives the result. Table commands and the sweep take the macros in cycles that carry no
// lookup, and a command answers in stage 4 like a lookup.
module prq_map
  import prq_pkg::*;
#(
  parameter int KEY_W = RMAP_KEY_W,
  parameter int RESULT_W = RMAP_RESULT_W
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 sweep_active,
  input  logic [MAP_INDEX_W-1:0]               sweep_index,
  input  logic                                 wake,

  // lookup, stage 1
  input  logic                                 lookup_valid,
  input  logic [KEY_W-1:0]                     lookup_key,
  input  logic [MAP_WAYS-1:0][MAP_INDEX_W-1:0] lookup_index,

  // result, stage 4
  output logic                                 hit,
  output logic [RESULT_W-1:0]                  result,

  // table command, stage 1
  input  logic                                 cmd_valid,
  input  logic                                 cmd_write,
  input  logic [1:0]                           cmd_way,
  input  logic [MAP_INDEX_W-1:0]               cmd_index,
  input  logic [MAP_ENTRY_W-1:0]               cmd_wdata,

  // command answer, stage 4
  output logic                                 cmd_done,
  output logic [MAP_ENTRY_W-1:0]               cmd_rdata
);

  localparam int KEY_LSB = 1;
  localparam int RESULT_LSB = KEY_LSB + KEY_W;

  logic gated_clk;
  logic root_en_q;

  logic                   stage2_valid_q;
  logic [KEY_W-1:0]       stage2_key_q;
  logic                   stage2_cmd_q;
  logic                   stage2_read_q;
  logic [1:0]             stage2_way_q;

  logic                   stage3_valid_q;
  logic [KEY_W-1:0]       stage3_key_q;
  logic                   stage3_cmd_q;
  logic                   stage3_read_q;
  logic [1:0]             stage3_way_q;
  logic [MAP_ENTRY_W-1:0] entry_q [MAP_WAYS];

  logic                   hit_q;
  logic [RESULT_W-1:0]    result_q;
  logic                   done_q;
  logic [MAP_ENTRY_W-1:0] read_q;

  logic [MAP_WAYS-1:0]    macro_enable;
  logic                   macro_write;
  logic [MAP_WORD_W-1:0]  macro_wdata;
  logic [MAP_INDEX_W-1:0] macro_addr [MAP_WAYS];
  logic [MAP_WORD_W-1:0]  macro_rdata [MAP_WAYS];

  logic [MAP_WAYS-1:0]    match;
  logic [MAP_WAYS-1:0]    first;
  logic [RESULT_W-1:0]    selected;

  // Root clock gate
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || wake || lookup_valid || cmd_valid ||
                 stage2_valid_q || stage2_cmd_q || stage3_valid_q || stage3_cmd_q;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Macro ports
  // The sweep writes zero entries into every way. A command enables its own way only.
  assign macro_write = sweep_active || cmd_valid && cmd_write;
  assign macro_wdata = sweep_active ? '0 : {{(MAP_WORD_W - MAP_ENTRY_W){1'b0}}, cmd_wdata};

  for (genvar way = 0; way < MAP_WAYS; way++) begin : g_way
    assign macro_enable[way] = sweep_active || lookup_valid || cmd_valid && cmd_way == way;
    assign macro_addr[way]   = sweep_active ? sweep_index :
                               cmd_valid    ? cmd_index   : lookup_index[way];

    prq_sram_1p_256x128 u_sram (
      .clk    (gated_clk),
      .enable (macro_enable[way]),
      .write  (macro_write),
      .addr   (macro_addr[way]),
      .wdata  (macro_wdata),
      .rdata  (macro_rdata[way])
    );
  end

  // Stage 2
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_valid_q <= 1'b0;
      stage2_cmd_q   <= 1'b0;
      stage2_read_q  <= 1'b0;
    end else begin
      stage2_valid_q <= lookup_valid && !sweep_active;
      stage2_cmd_q   <= cmd_valid && !sweep_active;
      stage2_read_q  <= cmd_valid && !cmd_write && !sweep_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid)
      stage2_key_q <= lookup_key;
    if (cmd_valid)
      stage2_way_q <= cmd_way;
  end

  // Stage 3: read data in the pin channels
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage3_valid_q <= 1'b0;
      stage3_cmd_q   <= 1'b0;
      stage3_read_q  <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_cmd_q   <= stage2_cmd_q;
      stage3_read_q  <= stage2_read_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_valid_q)
      stage3_key_q <= stage2_key_q;
    if (stage2_cmd_q)
      stage3_way_q <= stage2_way_q;
  end

  for (genvar way = 0; way < MAP_WAYS; way++) begin : g_entry
    always_ff @(posedge gated_clk)
      if (stage2_valid_q || stage2_read_q)
        entry_q[way] <= macro_rdata[way][MAP_ENTRY_W-1:0];
  end

  // Stage 4: key compare and way select
  always_comb begin
    for (int way = 0; way < MAP_WAYS; way++)
      match[way] = entry_q[way][0] && entry_q[way][RESULT_LSB-1:KEY_LSB] == stage3_key_q;
    first    = match & ~(match << 1) & ~(match << 2) & ~(match << 3);
    selected = '0;
    for (int way = 0; way < MAP_WAYS; way++)
      selected = selected | ({RESULT_W{first[way]}} & entry_q[way][MAP_ENTRY_W-1:RESULT_LSB]);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hit_q  <= 1'b0;
      done_q <= 1'b0;
    end else begin
      hit_q  <= stage3_valid_q && |match;
      done_q <= stage3_cmd_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_valid_q)
      result_q <= selected;
    if (stage3_cmd_q)
      read_q <= stage3_read_q ? entry_q[stage3_way_q] : '0;
  end

  assign hit       = hit_q;
  assign result    = result_q;
  assign cmd_done  = done_q;
  assign cmd_rdata = done_q ? read_q : '0;

  // The upper macro bits are written as zero and never read.
  logic unused_upper;
  always_comb begin
    unused_upper = 1'b0;
    for (int way = 0; way < MAP_WAYS; way++)
      unused_upper = unused_upper ^ (^macro_rdata[way][MAP_WORD_W-1:MAP_ENTRY_W]);
  end

endmodule
