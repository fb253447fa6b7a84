// Simulation model of the kit's integrated clock gate, written for this project.
module ICGx5_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
