// Register side of the event path on reg_clk. The read side of the event FIFO
// compares its Gray read pointer with the synchronized write pointer and loads
// the evt_ output register, whose load enable is evt_ready, with the next record.
module prq_event_link (
  input  logic         reg_clk,
  input  logic         scan_en,
  input  logic         reg_rst,
  input  logic         core_rst_in_reg,

  input  logic [3:0]   write_gray,
  input  logic [287:0] fifo_words,
  output logic [3:0]   read_gray,

  output logic         evt_valid,
  output logic [63:0]  evt_data,
  input  logic         evt_ready
);

  logic                crossing_rst;
  logic                root_en_d;
  logic                root_en_q;
  logic                gated_clk;

  logic [3:0]          write_sync;
  logic [3:0]          read_q;
  logic [3:0]          read_gray_q;
  logic                empty;
  logic                load;
  logic [7:0][35:0]    words;

  logic                valid_q;
  logic [35:0]         record_q;

  assign crossing_rst = reg_rst | core_rst_in_reg;

  // root gate
  assign root_en_d = !empty | valid_q;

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

  // FIFO read side
  prq_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (reg_clk),
    .d   (write_gray),
    .q   (write_sync)
  );

  assign words = fifo_words;
  assign empty = read_gray_q == write_sync;
  assign load  = evt_ready || !valid_q;

  always_ff @(posedge gated_clk) begin
    logic [3:0] read_next;
    read_next = read_q + 4'd1;
    if (crossing_rst) begin
      read_q      <= '0;
      read_gray_q <= '0;
    end else if (load && !empty) begin
      read_q      <= read_next;
      read_gray_q <= read_next ^ (read_next >> 1);
    end
  end

  // output register
  always_ff @(posedge gated_clk) begin
    if (crossing_rst)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= !empty;
  end

  always_ff @(posedge gated_clk) begin
    if (load && !empty)
      record_q <= words[read_q[2:0]];
  end

  assign read_gray = read_gray_q;
  assign evt_valid = valid_q;
  assign evt_data  = {28'd0, record_q};

endmodule
