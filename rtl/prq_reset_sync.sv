module prq_reset_sync #(
  parameter bit CROSSING = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // the only asynchronous reset in the design: assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // The other domain's copy also asserts on an edge of clk. It gates loads of flops
  // that it does not reset, and one register makes all of them see it change together.
  if (CROSSING) begin : g_crossing
    logic crossing_q;

    always_ff @(posedge clk)
      crossing_q <= ~sync_stage2_q;

    assign rst_out = crossing_q;
  end else begin : g_local
    assign rst_out = ~sync_stage2_q;
  end

endmodule
