// Simulation model of the kit macro fakeram_256x128, written for this project.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  reg [127:0] mem [0:255];
  reg [127:0] rd_q;

  // read-first: a write cycle returns the old word
  always @(posedge clk)
    if (ce_in) begin
      rd_q <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end

  assign rd_out = rd_q;
endmodule
