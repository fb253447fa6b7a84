// Root clock gate check around the main testbench
`timescale 1ns/1ps

module prq_gates_tb;
  prq_tb tb ();

  // The enables are read through a probe bound into every root gate cell, because no port shows
  // whether a gate is open. The main testbench also runs on flat netlists, so the check stays out of
  // it, and the bind finds the cells both in the RTL and in the flat netlist that mutants are drawn on.
  localparam int ROOT_GATES = 27;

  // A guest response dropped at its match (stage 8) raises its event a stage later, and the event is
  // written into the FIFO three cycles after that.
  localparam int SETTLE_CORE_CYCLES = 12;
  // Two synchronizer stages for the FIFO write pointer, a cycle of phase, and the link's enable flop
  localparam int SETTLE_REG_CYCLES = 4;

  bind ICGx1_ASAP7_75t_R prq_gate_probe u_probe (.ENA(ENA));

  int gates_found = 0;
  logic root_enable [ROOT_GATES];
  string root_gate [ROOT_GATES];

  function automatic bit any_open();
    for (int gate = 0; gate < ROOT_GATES; gate++)
      if (root_enable[gate] !== 1'b0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string open_gates();
    string names = "";
    for (int gate = 0; gate < ROOT_GATES; gate++)
      if (root_enable[gate] !== 1'b0)
        names = {names, names == "" ? "" : ", ", root_gate[gate], root_enable[gate] === 1'b1 ? "" : " (x)"};
    return names;
  endfunction

  // reg_clk period
  realtime reg_edge = 0;
  realtime reg_period = 0;

  always @(posedge tb.reg_clk) begin
    reg_period = $realtime - reg_edge;
    reg_edge = $realtime;
  end

  // Idle stretches
  realtime last_activity = 0;
  realtime last_open = 0;
  realtime latest_close = 0;
  bit gates_reported = 1'b0;
  int idle_checked = 0;

  task automatic note_activity();
    last_activity = $realtime;
    last_open = $realtime;
    gates_reported = 1'b0;
  endtask

  // The register port and evt_ are sampled on reg_clk too, because at a core period above 5 ns an evt_
  // beat can fall between two core_clk edges.
  always @(posedge tb.reg_clk)
    if (tb.loaded && !tb.finished && (!tb.reg_rst_n || tb.reg_req || tb.evt_valid !== 1'b0))
      note_activity();

  // The sweep holds pr_ready and cq_ready low, so it counts as activity.
  always @(posedge tb.core_clk) begin
    realtime quiet, settle;
    if (tb.loaded && !tb.finished) begin
      if (!tb.core_rst_n || !tb.reg_rst_n || tb.pr_valid || tb.cq_valid || tb.reg_req || tb.fw_valid !== 1'b0
          || tb.rp_valid !== 1'b0 || tb.evt_valid !== 1'b0 || tb.pr_ready !== 1'b1 || tb.cq_ready !== 1'b1)
        note_activity();
      if (any_open())
        last_open = $realtime;

      quiet = $realtime - last_activity;
      settle = SETTLE_CORE_CYCLES * tb.period_ns + SETTLE_REG_CYCLES * reg_period;
      // An enable that falls at the edge where the settle time ends still reads 1 there, so the check
      // starts after that edge.
      if (quiet > settle) begin
        idle_checked++;
        if (last_open - last_activity > latest_close)
          latest_close = last_open - last_activity;
        if (any_open() && !gates_reported) begin
          gates_reported = 1'b1;
          tb.fail($sformatf("root clock gates open %0d cycles after the last activity: %s",
                            int'(quiet / tb.period_ns), open_gates()));
        end
      end
    end
  end

  // The main testbench ends the run itself, so the summary comes after its verdict.
  final begin
    $display("root clock gates checked closed in %0d idle cycles, the latest closed %0d cycles after the last activity",
             idle_checked, int'(latest_close / tb.period_ns));
    if (gates_found != ROOT_GATES)
      $error("%0d root clock gates found, %0d expected", gates_found, ROOT_GATES);
    if (idle_checked == 0)
      $error("root clock gates never checked: no idle stretch");
  end
endmodule

// Probe in a root gate cell
// Each probe takes the next place in the wrapper's list and keeps its enable there.
module prq_gate_probe (input wire ENA);
  int place = -1;
  string name;

  initial begin
    name = $sformatf("%m");
    place = prq_gates_tb.gates_found;
    prq_gates_tb.gates_found++;
    if (place < prq_gates_tb.ROOT_GATES) begin
      prq_gates_tb.root_gate[place] = name;
      prq_gates_tb.root_enable[place] = ENA;
    end
  end

  always @(ENA)
    if (place >= 0 && place < prq_gates_tb.ROOT_GATES)
      prq_gates_tb.root_enable[place] = ENA;
endmodule
