// Core side of the register port on core_clk. The agent takes an access when the
// request toggle moves, waits for core_ready, carries it out (a table command
// through the datapath, a counter read or clear, or a re-arm) and flips the
// acknowledge toggle. A register-side reset lets an access already taken run to
// its end, so the datapath always sees tbl_done, but no acknowledge is sent.
module prq_csr_core (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         reg_rst_in_core,

  input  logic         request_toggle,
  input  logic         access_write,
  input  logic [5:0]   access_offset,
  input  logic [31:0]  access_data,
  input  logic [127:0] access_operand,
  output logic         acknowledge_toggle,
  output logic [127:0] access_result,

  input  logic         core_ready,

  output logic         tbl_valid,
  output logic [3:0]   tbl_op,
  output logic [7:0]   tbl_index,
  output logic [1:0]   tbl_way,
  output logic [6:0]   tbl_guest,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata,

  input  logic [19:0]  cnt_inc,

  output logic         rearm_valid,
  output logic         rearm_all,
  output logic [3:0]   rearm_cause,
  output logic [6:0]   rearm_guest
);

  logic         crossing_rst;
  logic         root_en_d;
  logic         root_en_q;
  logic         gated_clk;

  logic [19:0]  increment_q;

  logic         request_sync;
  logic         seen_q;
  logic         answer_q;
  logic         toggle_q;
  logic         new_request;
  logic         take;

  logic         busy_q;
  logic         table_valid_q;
  logic         rearm_valid_q;
  logic         write_q;
  logic [5:0]   offset_q;
  logic [31:0]  data_q;
  logic [127:0] operand_q;
  logic [127:0] result_q;

  logic         is_table;
  logic         is_counter;
  logic         is_rearm;
  logic         table_run;
  logic         table_read;
  logic         execute;
  logic         finish;
  logic [31:0]  counter_value;
  logic         clear_q;
  logic [3:0]   clear_select_q;

  logic         unused_data_bits;

  assign crossing_rst = core_rst | reg_rst_in_core;

  // root gate
  // The increments arrive late in the cycle (the posted count comes from the fw_
  // handshake at the port), so they are registered here on the free-running
  // clock before the add. That register also gives the root gate its cycle of
  // notice, which an always-on branch with fine gates would have needed the
  // same 20 flops for.
  assign root_en_d = core_rst | reg_rst_in_core | new_request | busy_q | (|cnt_inc);

  always_ff @(posedge core_clk)
    root_en_q <= root_en_d;

  prq_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge core_clk)
    increment_q <= cnt_inc;

  // request toggle
  prq_sync u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign new_request = request_sync != seen_q;
  assign take        = new_request && !busy_q && !crossing_rst;

  // access decode
  assign is_table   = offset_q == 6'h00;
  assign is_counter = (offset_q[5:4] == 2'b01) && (offset_q[3:0] < 4'd10);
  assign is_rearm   = offset_q == 6'h20;
  assign table_run  = write_q && is_table && (data_q[3:0] != 4'd0) && (data_q[3:0] < 4'd8);
  assign table_read = (data_q[3:0] == 4'd2) || (data_q[3:0] == 4'd4) || (data_q[3:0] == 4'd7);
  assign execute    = busy_q && !table_valid_q && core_ready;
  assign finish     = (execute && !table_run) || (table_valid_q && tbl_done);

  // crossing state
  always_ff @(posedge gated_clk) begin
    if (crossing_rst) begin
      seen_q   <= 1'b0;
      answer_q <= 1'b0;
      toggle_q <= 1'b0;
    end else begin
      if (take) begin
        seen_q   <= request_sync;
        answer_q <= 1'b1;
      end else if (finish) begin
        answer_q <= 1'b0;
      end
      if (finish && answer_q)
        toggle_q <= !toggle_q;
    end
  end

  // agent
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      busy_q        <= 1'b0;
      table_valid_q <= 1'b0;
      rearm_valid_q <= 1'b0;
    end else begin
      if (take)
        busy_q <= 1'b1;
      else if (finish)
        busy_q <= 1'b0;
      if (execute && table_run)
        table_valid_q <= 1'b1;
      else if (tbl_done)
        table_valid_q <= 1'b0;
      rearm_valid_q <= execute && is_rearm && write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      write_q   <= access_write;
      offset_q  <= access_offset;
      data_q    <= access_data;
      operand_q <= access_operand;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_valid_q && tbl_done && table_read)
      result_q <= tbl_rdata;
    else if (execute && !table_run)
      result_q[31:0] <= is_counter ? counter_value : '0;
  end

  assign unused_data_bits = ^{data_q[23:18], data_q[7]};

  // counters
  // The clear is registered to keep core_ready off the counters' adders. It
  // lands on the edge after the access finishes, which the root gate still
  // passes, and long before the acknowledge reaches reg_clk.
  always_ff @(posedge gated_clk) begin
    if (core_rst)
      clear_q <= 1'b0;
    else
      clear_q <= execute && is_counter && write_q;
  end

  always_ff @(posedge gated_clk) begin
    if (execute)
      clear_select_q <= offset_q[3:0];
  end

  prq_csr_counters u_counters (
    .clk          (gated_clk),
    .rst          (core_rst),
    .increment    (increment_q),
    .clear        (clear_q),
    .clear_select (clear_select_q),
    .read_select  (offset_q[3:0]),
    .value        (counter_value)
  );

  assign acknowledge_toggle = toggle_q;
  assign access_result      = result_q;

  assign tbl_valid = table_valid_q;
  assign tbl_op    = data_q[3:0];
  assign tbl_index = data_q[15:8];
  assign tbl_way   = data_q[17:16];
  assign tbl_guest = data_q[30:24];
  assign tbl_wdata = operand_q;

  assign rearm_valid = rearm_valid_q;
  assign rearm_all   = data_q[31];
  assign rearm_cause = data_q[11:8];
  assign rearm_guest = data_q[6:0];

endmodule
