module prq_csr (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         reg_rst,
  input  logic         core_rst_in_reg,
  input  logic         reg_rst_in_core,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         core_ready,

  // table command
  output logic         tbl_valid,
  output logic [3:0]   tbl_op,
  output logic [7:0]   tbl_index,
  output logic [1:0]   tbl_way,
  output logic [6:0]   tbl_guest,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata,

  input  logic [19:0]  cnt_inc,

  // re-arm
  output logic         rearm_valid,
  output logic         rearm_all,
  output logic [3:0]   rearm_cause,
  output logic [6:0]   rearm_guest
);

  logic         request_toggle;
  logic         access_write;
  logic [5:0]   access_offset;
  logic [31:0]  access_data;
  logic [127:0] access_operand;
  logic         acknowledge_toggle;
  logic [127:0] access_result;

  prq_csr_regs u_regs (
    .reg_clk            (reg_clk),
    .scan_en            (scan_en),
    .reg_rst            (reg_rst),
    .core_rst_in_reg    (core_rst_in_reg),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .access_write       (access_write),
    .access_offset      (access_offset),
    .access_data        (access_data),
    .access_operand     (access_operand),
    .acknowledge_toggle (acknowledge_toggle),
    .access_result      (access_result)
  );

  prq_csr_core u_core (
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

endmodule
