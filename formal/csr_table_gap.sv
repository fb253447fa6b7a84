// tbl_valid of the register agent's core side stays low for the next core_clk cycle once it falls.
module csr_table_gap (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         reg_rst_in_core,
  input  logic         request_toggle,
  input  logic         access_write,
  input  logic [5:0]   access_offset,
  input  logic [31:0]  access_data,
  input  logic [127:0] access_operand,
  input  logic         core_ready,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata,
  input  logic [19:0]  cnt_inc
);

  logic         acknowledge_toggle;
  logic [127:0] access_result;
  logic         tbl_valid;
  logic [3:0]   tbl_op;
  logic [7:0]   tbl_index;
  logic [1:0]   tbl_way;
  logic [6:0]   tbl_guest;
  logic [127:0] tbl_wdata;
  logic         rearm_valid;
  logic         rearm_all;
  logic [3:0]   rearm_cause;
  logic [6:0]   rearm_guest;

  prq_csr_core dut (
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .core_rst           (core_rst),
    .reg_rst_in_core    (reg_rst_in_core),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_offset      (access_offset),
    .access_data        (access_data),
    .access_operand     (access_operand),
    .acknowledge_toggle (acknowledge_toggle),
    .access_result      (access_result),
    .core_ready         (core_ready),
    .tbl_valid          (tbl_valid),
    .tbl_op             (tbl_op),
    .tbl_index          (tbl_index),
    .tbl_way            (tbl_way),
    .tbl_guest          (tbl_guest),
    .tbl_wdata          (tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .cnt_inc            (cnt_inc),
    .rearm_valid        (rearm_valid),
    .rearm_all          (rearm_all),
    .rearm_cause        (rearm_cause),
    .rearm_guest        (rearm_guest)
  );

  // core_clk edges since the start, and tbl_valid in the three cycles before the last edge
  logic [2:0] edges_q = '0;
  logic       valid_last_q;
  logic       valid_before_q;
  logic       valid_oldest_q;

  always_ff @(posedge core_clk) begin
    if (edges_q != 3'd5)
      edges_q <= edges_q + 1'b1;
    valid_last_q   <= tbl_valid;
    valid_before_q <= valid_last_q;
    valid_oldest_q <= valid_before_q;
  end

  // The root gate passes the reset one edge after it opens, so core_rst is held for the first two edges.
  always_comb
    if (edges_q < 3'd2)
      assume (core_rst);

  // The history holds only values from after the reset once four edges have passed.
  always_comb
    if (edges_q >= 3'd4)
      assert (!(valid_before_q && !valid_last_q && tbl_valid));

  // shortest gap reached
  always_comb
    if (edges_q == 3'd5)
      cover (valid_oldest_q && !valid_before_q && !valid_last_q && tbl_valid);

endmodule
