// Close pool occupancy check around the main testbench
`timescale 1ns/1ps

module prq_close_pool_tb;
  prq_tb tb ();

  // The probe is bound into the response unit, so it sees the pool at any CLOSE_DEPTH.
  bind prq_resp prq_close_pool_probe #(.DEPTH(CLOSE_DEPTH)) u_close_pool_probe (
    .clk        (gated_clk),
    .rst        (rst),
    .push       (close_push),
    .push_entry (push_entry),
    .valid      (close_valid_q)
  );

  int probes = 0;

  final
    if (probes != 1) begin
      $display("CLOSE POOL FAIL: %0d close pools found, 1 expected", probes);
      $error("close pool check failed");
    end
endmodule

// Probe in the response unit
// Requests hold at most 15 root-port places and every queued close holds one, so a run that queues
// 15 closes at once has reached the bound that sizes the pool.
module prq_close_pool_probe #(
  parameter int DEPTH = 16,
  parameter int CLOSES_MAX = 15
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     push,
  input logic [$clog2(DEPTH)-1:0] push_entry,
  input logic [DEPTH-1:0]         valid
);
  int peak = 0;
  int pushes = 0;
  bit overflow = 1'b0;
  bit above_bound = 1'b0;
  bit summarized = 1'b0;
  bit passed = 1'b0;
  logic [DEPTH-1:0] used = '0;

  initial prq_close_pool_tb.probes++;

  function automatic string entry_ranges(logic [DEPTH-1:0] entries);
    string text = "";
    int first;
    for (int entry = 0; entry < DEPTH; entry++)
      if (entries[entry] && (entry == 0 || !entries[entry - 1])) begin
        first = entry;
        while (entry + 1 < DEPTH && entries[entry + 1])
          entry++;
        text = {text, text == "" ? "" : ",", first == entry ? $sformatf("%0d", entry) : $sformatf("%0d-%0d", first, entry)};
      end
    return text == "" ? "none" : text;
  endfunction

  // The bench ends on its first $error, before final blocks run, so a failure prints the summary first.
  task automatic summary();
    string figures, why;
    if (summarized)
      return;
    summarized = 1'b1;
    figures = $sformatf("%0d entries, peak %0d closes, entries %s used, %0d pushes, run %s", DEPTH, peak,
                        entry_ranges(used), pushes, prq_close_pool_tb.tb.test_name);
    why = overflow ? "pushed into a full pool"
        : above_bound ? $sformatf("more than %0d closes queued", CLOSES_MAX)
        : peak < CLOSES_MAX ? $sformatf("never %0d closes queued at once", CLOSES_MAX)
        : "";
    passed = why == "";
    if (passed)
      $display("CLOSE POOL PASS: %s", figures);
    else
      $display("CLOSE POOL FAIL: %s (%s)", figures, why);
  endtask

  task automatic stop(string message);
    prq_close_pool_tb.tb.fail(message);
    summary();
    prq_close_pool_tb.tb.finish_bench("close pool");
  endtask

  // Occupancy counts the close being pushed, because the free entry is chosen before any
  // entry that finishes in the same cycle is released.
  always @(posedge clk)
    if (!rst && push) begin
      int held;
      held = $countones(valid) + 1;
      pushes++;
      used[push_entry] = 1'b1;
      if (held > peak)
        peak = held;

      full_push: assert (!(&valid)) else begin
        overflow = 1'b1;
        stop($sformatf("close pushed into a full pool of %0d entries, entry %0d overwritten", DEPTH, push_entry));
      end

      if (held > CLOSES_MAX && !overflow) begin
        above_bound = 1'b1;
        stop($sformatf("%0d closes queued, more than the %0d root-port places that requests can hold", held, CLOSES_MAX));
      end
    end

  final begin
    summary();
    if (!passed)
      $error("close pool check failed");
  end
endmodule
