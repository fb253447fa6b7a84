Run r4: the base signed off
===========================

Run r4 is ``make signoff`` in a fresh clone of commit ea7647e, with an empty
build folder and an empty HOME, the same way as run r3. It carries the two
changes that r3 called for: seven cuts a layer in the macro grid's via stacks,
and setup repaired to a 50 ps margin in the ECO stage. The sign-off command
gave its verdict on the whole design, both modes and every corner::

    PASS  slack        39 of 39 items passed, 166 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  drc          3 of 3 items passed, 758 s
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
            note: 71830 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 886 s
    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv`` by that run (``--record``).
Our own checks followed in the same ``make signoff``::

    utilization final      68.4%  limit 45 to 65%  FAIL  (cells and taps 10237.7 um2 on 14971.5 um2 of core less macros)
    slvt share              1.9%  limit 35%  PASS  (1160 SLVT, 6602 LVT, 54006 RVT of 61768 cells in build/flow/6_final.def)
    gated flops            98.9%  limit >= 90%  PASS  (14023 of 14184 flops; macro clock pins gated: 52 of 52)
    hold buffers final      4.38%  limit < 10%  PASS  (7039 buffers, 439.6 of 10036.4 um2; on 4264 macro input pins 0.12 a pin, at most 4)
    core_clk skew SS final    71.3 ps  limit 80 ps  PASS  (13750 sinks, macros 320.5 to 342.4 ps, extracted (SS.spef))
    core_clk skew FF final    45.5 ps  limit 80 ps  PASS  (13750 sinks, macros 183.5 to 204.9 ps, extracted (FF.spef))
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14156 flops, 3284 bits compared, build/flow/6_final.v)
    reset outputs final    unknown samples 0 allowed  PASS  (0 unknown samples in 400 cycles, ready after 259 core cycles)
    idle power final        3.3%  limit 15%  PASS  (cells 0.870 mW idle, 26.000 mW traffic; macros 3.870 and 129.000 mW apart)

The clock-pin slew check has nothing to judge, since neither mode's
constraints limit the slew on clock paths (72.4 ps worst at SS, for the
record). The routed utilization is the one miss, and stays in the pending
list with its cause.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Setup at SS
     - +61.1 ps
     - +52.6 ps (fw_ready to u_writer.unread_q)
   * - Hold at FF
     - +12.2 ps
     - +14.3 ps (a scan shift path in u_resp)
   * - Static drop on VDD
     - 2.86%
     - 2.46% (17.3 mV, at staging macro 3)
   * - Static drop on VSS
     - 1.54%
     - 1.30%
   * - Judged DRC markers
     - 0
     - 0
   * - Skew within core_clk, SS and FF
     - 72.3 and 49.4 ps
     - 71.3 and 45.5 ps
   * - Power on the workload (TT)
     - 130.0 mW
     - 130.0 mW, of which 118.1 mW in the macros
   * - Cell area
     - 10,024 um2
     - 10,036 um2 (61,768 cells)

The base revision is signed off on this run. The sign-off notes say what it
left out or estimated:

- The macros are black boxes taken as their LEF pins. Their power is only
  what Liberty and the per-macro estimates of the specification give, so the
  power and IR drop figures are estimates.
- The DRC deck ran on 72 of the die's 357 windows.
- The activity for power comes from a run without cell delays, so glitch
  power is left out.

Tried after r4
--------------

The tree builder starts every gated net with its root buffer, so each of the
1,943 fine clock gates drives a BUFx12 that drives 5 to 8 flops, 453 um2 in
all. A trial layout with BUFx4 in their place (0.10 instead of 0.23 um2)
routed to 66.4% utilization, but a BUFx4 with 8 flops is slower, the registers
spread further, and the core_clk skew at SS rose to 97.5 ps by the flow's
extraction. The change was not kept.

A second trial let the tree builder itself start every gated net with a BUFx4
(its root buffer), so that it balanced the branches with the smaller buffers.
That layout routed to 66.7% utilization and +50.4 ps of setup at SS, but the
registers still spread further (375 to 419 ps at SS before routing), and the
skew at SS was 85.5 ps. It was not kept either, and the utilization miss
stands with the figure of r4.
