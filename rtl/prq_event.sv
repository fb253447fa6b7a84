module prq_event (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        reg_rst,
  input  logic        core_rst_in_reg,
  input  logic        reg_rst_in_core,

  // event sources
  input  logic [2:0]  ev_valid,
  input  logic [11:0] ev_cause,
  input  logic [20:0] ev_guest,
  input  logic [47:0] ev_stream,
  input  logic [26:0] ev_group,

  // re-arm
  input  logic        rearm_valid,
  input  logic        rearm_all,
  input  logic [3:0]  rearm_cause,
  input  logic [6:0]  rearm_guest,

  output logic [1:0]  evt_dropped_inc,

  // event link
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready
);

  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [287:0] fifo_words;

  prq_event_core u_core (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .core_rst        (core_rst),
    .reg_rst_in_core (reg_rst_in_core),
    .ev_valid        (ev_valid),
    .ev_cause        (ev_cause),
    .ev_guest        (ev_guest),
    .ev_stream       (ev_stream),
    .ev_group        (ev_group),
    .rearm_valid     (rearm_valid),
    .rearm_all       (rearm_all),
    .rearm_cause     (rearm_cause),
    .rearm_guest     (rearm_guest),
    .evt_dropped_inc (evt_dropped_inc),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .fifo_words      (fifo_words)
  );

  prq_event_link u_link (
    .reg_clk         (reg_clk),
    .scan_en         (scan_en),
    .reg_rst         (reg_rst),
    .core_rst_in_reg (core_rst_in_reg),
    .write_gray      (write_gray),
    .fifo_words      (fifo_words),
    .read_gray       (read_gray),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready)
  );

endmodule
