// Core side of the event path on core_clk. Events from the three sources are
// registered, checked against the armed bits of their cause and guest, and
// written in source order into a four-entry queue while it has room. An armed
// event that finds no room, or arrives while the register side is in reset, is
// dropped and counted, and its pair stays armed. The queue feeds the write side
// of an eight-entry asynchronous FIFO whose storage sits here and whose Gray
// write pointer the register side synchronizes.
module prq_event_core (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         reg_rst_in_core,

  input  logic [2:0]   ev_valid,
  input  logic [11:0]  ev_cause,
  input  logic [20:0]  ev_guest,
  input  logic [47:0]  ev_stream,
  input  logic [26:0]  ev_group,

  input  logic         rearm_valid,
  input  logic         rearm_all,
  input  logic [3:0]   rearm_cause,
  input  logic [6:0]   rearm_guest,

  output logic [1:0]   evt_dropped_inc,

  output logic [3:0]   write_gray,
  input  logic [3:0]   read_gray,
  output logic [287:0] fifo_words
);

  localparam int RECORD_BITS = 36;

  logic                        crossing_rst;
  logic                        root_en_d;
  logic                        root_en_q;
  logic                        gated_clk;

  logic [2:0]                  valid_q;
  logic [2:0][RECORD_BITS-1:0] record_q;
  logic [2:0][6:0]             guest;
  logic [1:0]                  cause;

  logic                        rearm_valid_q;
  logic                        rearm_all_q;
  logic [3:0]                  rearm_cause_q;
  logic [6:0]                  rearm_guest_q;

  logic [4:0][127:0]           armed_q;
  logic [2:0]                  hit;
  logic [2:0]                  take;
  logic                        admit;
  logic [3:1]                  room_q;
  logic [2:0]                  count_base;
  logic [2:0]                  count_next;
  logic [1:0]                  tail_next;
  logic [1:0]                  drops;
  logic [1:0]                  drops_q;

  logic [3:0][RECORD_BITS-1:0] queue_q;
  logic [1:0]                  head_q;
  logic [1:0]                  tail_q;
  logic [2:0]                  count_q;
  logic [3:0]                  queue_load;
  logic [3:0][RECORD_BITS-1:0] queue_word;
  logic                        dequeue;

  logic [7:0][RECORD_BITS-1:0] fifo_q;
  logic [3:0]                  write_q;
  logic [3:0]                  write_gray_q;
  logic [3:0]                  read_sync;
  logic                        full;

  assign crossing_rst = core_rst | reg_rst_in_core;

  // root gate
  assign root_en_d = core_rst | reg_rst_in_core | (|ev_valid) | (|valid_q) | (count_q != 3'd0) |
                     rearm_valid;

  always_ff @(posedge core_clk)
    root_en_q <= root_en_d;

  prq_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_en_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input registers
  // These stay on the free-running clock because an event comes without notice,
  // and the root gate opens for the cycle after it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_q       <= '0;
      rearm_valid_q <= 1'b0;
    end else begin
      valid_q       <= ev_valid;
      rearm_valid_q <= rearm_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (ev_valid[k]) begin
        record_q[k][3:0]   <= ev_cause[4*k +: 4];
        record_q[k][10:4]  <= (ev_cause[4*k +: 4] == 4'd2) ? 7'd0 : ev_guest[7*k +: 7];
        record_q[k][26:11] <= ev_stream[16*k +: 16];
        record_q[k][35:27] <= ev_group[9*k +: 9];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rearm_valid) begin
      rearm_all_q   <= rearm_all;
      rearm_cause_q <= rearm_cause;
      rearm_guest_q <= rearm_guest;
    end
  end

  // armed check
  // Source 0 only raises cause 0, source 1 causes 1 to 3 and source 2 cause 4,
  // so each source reads its own rows and no two sources meet on one pair.
  always_comb begin
    for (int k = 0; k < 3; k++)
      guest[k] = record_q[k][10:4];
    cause = record_q[1][1:0];

    hit[0] = valid_q[0] && armed_q[0][guest[0]];
    case (cause)
      2'd1:    hit[1] = valid_q[1] && armed_q[1][guest[1]];
      2'd2:    hit[1] = valid_q[1] && armed_q[2][guest[1]];
      default: hit[1] = valid_q[1] && armed_q[3][guest[1]];
    endcase
    hit[2] = valid_q[2] && armed_q[4][guest[2]];
  end

  // queue admission, in source order
  // The room flags are registered, so that an event's take follows its armed
  // bit through a few gates only.
  assign admit = !crossing_rst;

  always_comb begin
    take[0] = hit[0] && admit && room_q[1];
    take[1] = hit[1] && admit && (hit[0] ? room_q[2] : room_q[1]);
    take[2] = hit[2] && admit && ((hit[0] && hit[1]) ? room_q[3] : (hit[0] || hit[1]) ? room_q[2] : room_q[1]);
  end

  assign drops = 2'({1'b0, hit[0] && !take[0]} + {1'b0, hit[1] && !take[1]} + {1'b0, hit[2] && !take[2]});

  always_ff @(posedge gated_clk) begin
    if (core_rst)
      drops_q <= '0;
    else
      drops_q <= drops;
  end

  // armed bits, a re-arm wins over a clear on the same pair
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 5; c++) begin
      for (int g = 0; g < 128; g++) begin
        logic set;
        logic clear;
        set = rearm_valid_q && (rearm_all_q || ((rearm_cause_q == 4'(c)) && (rearm_guest_q == 7'(g))));
        case (c)
          0:       clear = take[0] && (guest[0] == 7'(g));
          4:       clear = take[2] && (guest[2] == 7'(g));
          default: clear = take[1] && (cause == 2'(c)) && (guest[1] == 7'(g));
        endcase
        if (core_rst || set)
          armed_q[c][g] <= 1'b1;
        else if (clear)
          armed_q[c][g] <= 1'b0;
      end
    end
  end

  // queue write
  always_comb begin
    logic [1:0] slot;
    queue_load = '0;
    queue_word = '0;
    slot = tail_q;
    for (int k = 0; k < 3; k++) begin
      if (take[k]) begin
        queue_load[slot] = 1'b1;
        queue_word[slot] = record_q[k];
        slot = slot + 2'd1;
      end
    end
  end

  assign dequeue = (count_q != 3'd0) && !full && !crossing_rst;

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (queue_load[e])
        queue_q[e] <= queue_word[e];
    end
  end

  // Every pattern of hits maps to a known number of takes, so the new count
  // and tail are picked by the hit bits from sums formed early in the cycle.
  assign count_base = count_q - {2'd0, dequeue};

  always_comb begin
    logic [2:0] free;
    logic [2:0] hits;
    logic [2:0] takes;
    free = 3'd4 - count_q;
    count_next = count_base;
    tail_next = tail_q;
    for (int pattern = 0; pattern < 8; pattern++) begin
      hits  = 3'(pattern[0]) + 3'(pattern[1]) + 3'(pattern[2]);
      takes = !admit ? 3'd0 : (hits < free) ? hits : free;
      if (hit == 3'(pattern)) begin
        count_next = count_base + takes;
        tail_next  = tail_q + takes[1:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (crossing_rst) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
      room_q  <= '1;
    end else begin
      tail_q    <= tail_next;
      count_q   <= count_next;
      room_q[1] <= count_next <= 3'd3;
      room_q[2] <= count_next <= 3'd2;
      room_q[3] <= count_next <= 3'd1;
      if (dequeue)
        head_q <= head_q + 2'd1;
    end
  end

  // FIFO write side
  prq_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_sync)
  );

  assign full = write_gray_q == {~read_sync[3:2], read_sync[1:0]};

  always_ff @(posedge gated_clk) begin
    if (dequeue)
      fifo_q[write_q[2:0]] <= queue_q[head_q];
  end

  always_ff @(posedge gated_clk) begin
    logic [3:0] write_next;
    write_next = write_q + 4'd1;
    if (crossing_rst) begin
      write_q      <= '0;
      write_gray_q <= '0;
    end else if (dequeue) begin
      write_q      <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
    end
  end

  assign evt_dropped_inc = drops_q;
  assign write_gray      = write_gray_q;
  assign fifo_words      = fifo_q;

endmodule
