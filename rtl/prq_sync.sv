module prq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= d;
    sync_stage2_q <= sync_stage1_q;
  end

  assign q = sync_stage2_q;

endmodule
