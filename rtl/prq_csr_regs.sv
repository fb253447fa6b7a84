// Register side of the register port on reg_clk. An access is captured on the
// first edge that sees reg_req. Local registers answer on the next edge, and an
// access to a core register flips the request toggle and waits for the core's
// acknowledge toggle. The captured access and the WDATA registers stay still
// until the acknowledge, so the core side reads them without synchronizers.
module prq_csr_regs (
  input  logic         reg_clk,
  input  logic         scan_en,
  input  logic         reg_rst,
  input  logic         core_rst_in_reg,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         request_toggle,
  output logic         access_write,
  output logic [5:0]   access_offset,
  output logic [31:0]  access_data,
  output logic [127:0] access_operand,
  input  logic         acknowledge_toggle,
  input  logic [127:0] access_result
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5130;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    DONE
  } state_t;

  logic         crossing_rst;
  logic         root_en_d;
  logic         root_en_q;
  logic         gated_clk;

  logic         req_q;
  logic         write_q;
  logic [15:2]  addr_q;
  logic [31:0]  wdata_q;

  state_t       state_q;
  logic         start;
  logic         core_access;
  logic         local_write;
  logic         core_done;
  logic         issue;
  logic         table_read;
  logic [31:0]  local_rdata;

  logic         toggle_q;
  logic         issued_q;
  logic         acknowledge_sync;

  logic         ack_q;
  logic [31:0]  rdata_q;
  logic [31:0]  scratch_q;
  logic [127:0] operand_q;
  logic [127:0] result_q;

  logic         unused_addr_bits;

  assign crossing_rst = reg_rst | core_rst_in_reg;

  // root gate
  assign root_en_d = reg_req | (state_q != IDLE);

  always_ff @(posedge reg_clk) begin
    if (crossing_rst)
      root_en_q <= 1'b1;
    else
      root_en_q <= root_en_d;
  end

  prq_clock_gate u_root_gate (
    .clk         (reg_clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // port capture
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !req_q) begin
      write_q <= reg_write;
      addr_q  <= reg_addr[15:2];
      wdata_q <= reg_wdata;
    end
  end

  // bits 1:0 ignored
  assign unused_addr_bits = ^reg_addr[1:0];

  // decode
  assign start       = (state_q == IDLE) && req_q;
  assign core_access = addr_q[15:8] == 8'h01;
  assign local_write = start && write_q && (addr_q[15:8] == 8'h00);
  assign table_read  = (addr_q[7:2] == 6'h00) && ((wdata_q[3:0] == 4'd2) || (wdata_q[3:0] == 4'd4) ||
                                                  (wdata_q[3:0] == 4'd7));

  always_comb begin
    local_rdata = '0;
    if (addr_q[15:8] == 8'h00) begin
      case (addr_q[7:2])
        6'h00: local_rdata = ID_VALUE;
        6'h01: local_rdata = scratch_q;
        6'h04: local_rdata = operand_q[31:0];
        6'h05: local_rdata = operand_q[63:32];
        6'h06: local_rdata = operand_q[95:64];
        6'h07: local_rdata = operand_q[127:96];
        6'h08: local_rdata = result_q[31:0];
        6'h09: local_rdata = result_q[63:32];
        6'h0a: local_rdata = result_q[95:64];
        6'h0b: local_rdata = result_q[127:96];
        default: local_rdata = '0;
      endcase
    end
  end

  // handshake toward the core
  prq_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  assign issue     = !issued_q && !crossing_rst && (acknowledge_sync == toggle_q) &&
                     ((start && core_access) || (state_q == CORE && !ack_q));
  assign core_done = (state_q == CORE) && issued_q && (acknowledge_sync == toggle_q);

  always_ff @(posedge gated_clk) begin
    if (crossing_rst) begin
      toggle_q <= 1'b0;
      issued_q <= 1'b0;
    end else if (issue) begin
      toggle_q <= !toggle_q;
      issued_q <= 1'b1;
    end else if (core_done) begin
      issued_q <= 1'b0;
    end
  end

  // access sequence
  always_ff @(posedge gated_clk) begin
    if (reg_rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_q)
            state_q <= core_access ? CORE : DONE;
        end
        CORE: begin
          if (ack_q)
            state_q <= DONE;
        end
        default: begin
          if (!req_q)
            state_q <= IDLE;
        end
      endcase
    end
  end

  // The core's reset reaches this side at once, so that no core register is
  // acknowledged from the edge on which it is seen. It decides only ack_q, and
  // the access sequence follows ack_q, because flops that read an asynchronous
  // reset on one edge can each take it a different way.
  always_ff @(posedge gated_clk) begin
    if (reg_rst) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= (start && !core_access) || (core_done && !core_rst_in_reg);
      if (start && !core_access)
        rdata_q <= write_q ? '0 : local_rdata;
      else if (core_done)
        rdata_q <= write_q ? '0 : access_result[31:0];
    end
  end

  // register file
  always_ff @(posedge gated_clk) begin
    if (reg_rst) begin
      scratch_q <= '0;
      operand_q <= '0;
      result_q  <= '0;
    end else begin
      if (local_write && (addr_q[7:2] == 6'h01))
        scratch_q <= wdata_q;
      if (local_write && (addr_q[7:2] == 6'h04))
        operand_q[31:0] <= wdata_q;
      if (local_write && (addr_q[7:2] == 6'h05))
        operand_q[63:32] <= wdata_q;
      if (local_write && (addr_q[7:2] == 6'h06))
        operand_q[95:64] <= wdata_q;
      if (local_write && (addr_q[7:2] == 6'h07))
        operand_q[127:96] <= wdata_q;
      if (core_done && write_q && table_read)
        result_q <= access_result;
    end
  end

  assign reg_ack        = ack_q;
  assign reg_rdata      = rdata_q;
  assign request_toggle = toggle_q;
  assign access_write   = write_q;
  assign access_offset  = addr_q[7:2];
  assign access_data    = wdata_q;
  assign access_operand = operand_q;

endmodule
