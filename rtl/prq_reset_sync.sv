module prq_reset_sync (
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

  assign rst_out = ~sync_stage2_q;

endmodule
