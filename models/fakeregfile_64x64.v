// Simulation model of the kit macro fakeregfile_64x64, written for this project.
module fakeregfile_64x64 (rdata_out, raddr_in, ren_in, rclk, waddr_in, wdata_in, wmask_in, wen_in, wclk);
  output [63:0]  rdata_out;
  input  [5:0]   raddr_in;
  input          ren_in;
  input          rclk;
  input  [5:0]   waddr_in;
  input  [63:0]  wdata_in;
  input  [63:0]  wmask_in;
  input          wen_in;
  input          wclk;

  reg [63:0] mem [0:63];
  reg [63:0] rd_q;

  // both ports update in the NBA region, so a read at the edge of a write to
  // the same address returns the old word
  always @(posedge rclk)
    if (ren_in)
      rd_q <= mem[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  assign rdata_out = rd_q;
endmodule
