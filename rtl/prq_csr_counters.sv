module prq_csr_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] increment,
  input  logic        clear,
  input  logic [3:0]  clear_select,
  input  logic [3:0]  read_select,
  output logic [31:0] value
);

  logic [9:0][31:0] count_q;
  logic [9:0][31:0] count_next;
  logic [9:0]       load;

  // saturating add
  // The carry into the upper bits is a prefix AND of the count, built as a
  // log-depth tree because the plain add ripples through 32 bits at the slow
  // corner.
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      logic        clear_this;
      logic [31:0] base;
      logic [2:0]  low;
      logic [29:0] ones;
      logic [29:0] prefix;

      clear_this = clear && (clear_select == 4'(k));
      base       = clear_this ? '0 : count_q[k];
      low        = {1'b0, base[1:0]} + {1'b0, increment[2*k +: 2]};

      ones = base[31:2];
      for (int level = 0; level < 5; level++) begin
        prefix = ones;
        for (int j = 0; j < 30; j++) begin
          if (((j >> level) & 1) == 1)
            prefix[j] = ones[j] & ones[((j >> level) << level) - 1];
        end
        ones = prefix;
      end

      count_next[k][1:0] = low[1:0];
      count_next[k][2]   = base[2] ^ low[2];
      for (int j = 1; j < 30; j++)
        count_next[k][j+2] = base[j+2] ^ (low[2] & ones[j-1]);
      if (low[2] && ones[29])
        count_next[k] = '1;
      load[k] = clear_this || (increment[2*k +: 2] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      if (rst)
        count_q[k] <= '0;
      else if (load[k])
        count_q[k] <= count_next[k];
    end
  end

  // read port
  always_comb begin
    value = '0;
    for (int k = 0; k < 10; k++) begin
      if (read_select == 4'(k))
        value = count_q[k];
    end
  end

endmodule
