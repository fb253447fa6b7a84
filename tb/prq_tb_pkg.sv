// Record layouts shared with the case generator
`timescale 1ns/1ps
package prq_tb_pkg;

  // Line counts of the case files
  localparam int PR_LINES = 16384;
  localparam int CQ_LINES = 8192;
  localparam int FW_LINES = 16384;
  localparam int RP_LINES = 8192;
  localparam int EVT_LINES = 2048;
  localparam int CTL_LINES = 8192;

  // Line widths
  localparam int PR_W = 224;
  localparam int CQ_W = 192;
  localparam int FW_W = 448;
  localparam int RP_W = 128;
  localparam int EVT_W = 192;
  localparam int CTL_W = 256;

  // Line flags
  localparam int F_OPT = 0;
  localparam int F_RUN = 1;
  localparam int F_END = 7;

  // Triggers
  localparam int T_NONE = 0;
  localparam int T_PR = 1;
  localparam int T_FW = 2;
  localparam int T_RP = 3;
  localparam int T_CQ = 4;
  localparam int T_CTL = 5;
  localparam int T_EVT = 6;
  localparam int T_RPN = 7;

  // Control operations
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_ACCESS = 3;
  localparam int OP_NOP = 4;
  localparam int OP_QUIET = 5;
  localparam int OP_READY = 6;
  localparam int OP_RESET = 7;
  localparam int OP_DROP_OPTIONAL = 8;
  localparam int OP_MARK = 9;
  localparam int OP_FIGURES = 10;
  localparam int OP_LATENCY = 11;
  localparam int OP_BANK_REPORT = 12;
  localparam int OP_END = 13;
  localparam int OP_FULL_RATE = 14;
  localparam int OP_TEST_MODE = 15;

  // Read checks
  localparam int CHK_EXACT = 0;
  localparam int CHK_EITHER = 1;
  localparam int CHK_EVT_DIFF = 2;
  localparam int CHK_TAIL = 3;
  localparam int CHK_ACK_DEP = 4;
  localparam int CHK_ACK_DEP_EITHER = 5;

  // Marks
  localparam int MARK_WINDOW_START = 0;
  localparam int MARK_WINDOW_END = 1;
  localparam int MARK_EVENTS = 2;
  localparam int MARK_GUEST_POSTS = 3;
  localparam int MARK_IDLE_START = 4;
  localparam int MARK_IDLE_END = 5;
  localparam int MARK_BOUND = 6;

  // Ready modes
  localparam int RDY_LOW = 0;
  localparam int RDY_HIGH = 1;
  localparam int RDY_RANDOM = 2;
  localparam int RDY_BURST = 3;

  // Register map
  localparam logic [15:0] A_TABLE_CMD = 16'h0100;

  function automatic bit reg_domain(logic [15:0] address);
    logic [15:0] a;
    a = address & 16'hFFFC;
    return a == 16'h0000 || a == 16'h0004 || (a >= 16'h0010 && a < 16'h0030);
  endfunction

  function automatic bit core_register(logic [15:0] address);
    logic [15:0] a;
    a = address & 16'hFFFC;
    return a == 16'h0100 || a == 16'h0180 || (a >= 16'h0140 && a < 16'h0168);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

endpackage
