module prq_csr_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] increment,
  input  logic        clear,
  input  logic [3:0]  select,
  output logic [31:0] value
);

  logic [9:0][31:0] count_q;
  logic [9:0][31:0] count_next;
  logic [9:0]       load;

  // saturating add
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      logic        clear_this;
      logic [31:0] base;
      logic [32:0] sum;

      clear_this    = clear && (select == 4'(k));
      base          = clear_this ? '0 : count_q[k];
      sum           = {1'b0, base} + {31'd0, increment[2*k +: 2]};
      count_next[k] = sum[32] ? '1 : sum[31:0];
      load[k]       = clear_this || (increment[2*k +: 2] != 2'd0);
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
      if (select == 4'(k))
        value = count_q[k];
    end
  end

endmodule
