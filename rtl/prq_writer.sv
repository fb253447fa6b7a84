// Descriptor writer. Staging words from the ring stage go into a 64-entry FIFO of four
// two-port macros side by side (stage 8). The head is read when the output register is
// free or being emptied (stage 9), and the macro holds that word on its pins until the
// output register takes it (stage 10), so fw_ready reaches only load enables and the
// read enable. The writer also broadcasts the oldest issue number it still holds.
module prq_writer
  import prq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sweep_active,
  input  logic             wake,

  // tracker result, stage 6
  input  logic             trk_res_valid,
  input  logic             trk_res_accepted,
  input  logic [9:0]       trk_res_seq,

  // staging word, stage 7
  input  logic             stage_valid,
  input  logic [STG_W-1:0] stage_word,

  // descriptor writes
  output logic             fw_valid,
  output logic [63:0]      fw_addr,
  output logic [255:0]     fw_data,
  input  logic             fw_ready,

  // posted descriptors
  output logic [1:0]       cnt_posted_inc,
  output logic             wr_release,
  output logic             evt_valid,
  output logic [3:0]       evt_cause,
  output logic [6:0]       evt_guest,
  output logic [15:0]      evt_stream,
  output logic [8:0]       evt_group,

  // in-flight window
  output logic             wr_oldest_valid,
  output logic [9:0]       wr_oldest_seq
);

  localparam int MACROS = 4;
  localparam int POINTER_W = $clog2(STAGING_DEPTH) + 1;

  logic gated_clk;
  logic root_en_q;

  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_pointer_d;
  logic [POINTER_W-1:0] read_pointer_d;
  logic                 unread_q;
  logic                 held_valid_q;
  logic                 out_valid_q;
  logic [STG_W-1:0]     out_word_q;
  logic [SEQ_W-1:0]     written_seq_q;
  logic                 load;
  logic                 staging_read;

  logic [MACROS*64-1:0] staging_wdata;
  logic [MACROS*64-1:0] staging_rdata;
  logic [STG_W-1:0]     held_word;

  logic                 posted_q;
  logic [GUEST_W-1:0]   event_guest_q;
  logic [STREAM_W-1:0]  event_stream_q;
  logic [GROUP_W-1:0]   event_group_q;

  logic                 oldest_valid_q;
  logic [SEQ_W-1:0]     oldest_seq_q;

  // Root clock gate
  always_ff @(posedge clk)
    root_en_q <= rst || sweep_active || wake || trk_res_valid && trk_res_accepted || stage_valid ||
                 unread_q || held_valid_q || out_valid_q || posted_q || oldest_valid_q;

  prq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Staging FIFO
  // The output register loads whenever it is empty or being emptied. The head word is
  // read for it in the same cycle, or earlier if the macro pins hold no word yet.
  assign load         = !out_valid_q || fw_ready;
  assign staging_read = unread_q && (load || !held_valid_q);

  assign write_pointer_d = write_pointer_q + POINTER_W'(stage_valid);
  assign read_pointer_d  = read_pointer_q + POINTER_W'(staging_read);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      unread_q        <= 1'b0;
      held_valid_q    <= 1'b0;
      out_valid_q     <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_d;
      read_pointer_q  <= read_pointer_d;
      unread_q        <= write_pointer_d != read_pointer_d;
      held_valid_q    <= staging_read || held_valid_q && !load;
      if (load)
        out_valid_q <= held_valid_q;
    end
  end

  assign staging_wdata = {{(MACROS * 64 - STG_W){1'b0}}, stage_word};
  assign held_word     = staging_rdata[STG_W-1:0];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_staging
    prq_sram_2p_64x64 u_sram (
      .clk   (gated_clk),
      .read  (staging_read),
      .raddr (read_pointer_q[POINTER_W-2:0]),
      .rdata (staging_rdata[macro*64 +: 64]),
      .write (stage_valid),
      .waddr (write_pointer_q[POINTER_W-2:0]),
      .wdata (staging_wdata[macro*64 +: 64])
    );
  end

  // Output register
  always_ff @(posedge gated_clk)
    if (load && held_valid_q)
      out_word_q <= held_word;

  assign fw_valid = out_valid_q;
  assign fw_addr  = {out_word_q[STG_ADDR_LSB +: FW_ADDR_W], 5'b0};

  always_comb begin
    fw_data = '0;
    fw_data[DESC_LOW_W-1:0]          = out_word_q[DESC_LOW_W-1:0];
    fw_data[DESC_PAGE_LSB +: PAGE_W] = out_word_q[STG_PAGE_LSB +: PAGE_W];
  end

  // Handshake: count, event and staging release
  always_ff @(posedge gated_clk) begin
    if (rst)
      posted_q <= 1'b0;
    else
      posted_q <= out_valid_q && fw_ready;
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid_q && fw_ready) begin
      event_guest_q  <= out_word_q[STG_GUEST_LSB +: GUEST_W];
      event_stream_q <= out_word_q[STG_STREAM_LSB +: STREAM_W];
      event_group_q  <= out_word_q[DESC_GROUP_LSB +: GROUP_W];
    end
  end

  assign cnt_posted_inc = {1'b0, posted_q};
  assign wr_release     = posted_q;
  assign evt_valid      = posted_q;
  assign evt_cause      = CAUSE_POSTED;
  assign evt_guest      = posted_q ? event_guest_q : '0;
  assign evt_stream     = posted_q ? event_stream_q : '0;
  assign evt_group      = posted_q ? event_group_q : '0;

  // Oldest issue number
  // The words are in issue order, so the oldest is the first one present, from the
  // output register back to the request in the ring loop. The broadcast is a cycle old,
  // which only widens the window. A word with no copy outside the macro is the one
  // written at the last edge, since the head is read as soon as the pins are free.
  always_ff @(posedge gated_clk)
    if (stage_valid)
      written_seq_q <= stage_word[STG_SEQ_LSB +: SEQ_W];

  always_ff @(posedge gated_clk) begin
    if (rst)
      oldest_valid_q <= 1'b0;
    else
      oldest_valid_q <= out_valid_q || held_valid_q || unread_q || stage_valid ||
                        trk_res_valid && trk_res_accepted;
  end

  always_ff @(posedge gated_clk) begin
    if (out_valid_q)
      oldest_seq_q <= out_word_q[STG_SEQ_LSB +: SEQ_W];
    else if (held_valid_q)
      oldest_seq_q <= held_word[STG_SEQ_LSB +: SEQ_W];
    else if (unread_q)
      oldest_seq_q <= written_seq_q;
    else if (stage_valid)
      oldest_seq_q <= stage_word[STG_SEQ_LSB +: SEQ_W];
    else if (trk_res_valid && trk_res_accepted)
      oldest_seq_q <= trk_res_seq;
  end

  assign wr_oldest_valid = oldest_valid_q;
  assign wr_oldest_seq   = oldest_seq_q;

  // The padding above the staging word is written as zero and never read.
  logic unused_padding;
  assign unused_padding = ^staging_rdata[MACROS*64-1:STG_W];

endmodule
