Run f1: the final drop's first layout and sign-off
==================================================

Run f1 is the first layout of the final drop, built in place at commit
b85642b: ``make final-layout`` on the frozen base with the quota patches of
``eco/``, then ``make final-signoff``. The floorplan, power grid, clock tree
and repair scripts are the base's, with no change.

Synthesis gave 56,227 cells and 9,246 um2, 24% more than the base, against the
8% that the plan expected. The 128 counts of 12 bits take about 6,300 cells
(1,536 of them flops), and the opener field in the sixteen tracker banks, the
tag compare over the close queue and the wider root-port queue most of the
other 4,700. On the same outline that is 61.8% of the core less macros at the
floorplan, and 82.4% once routed.

The layout still routed with no overflow and no violation. Setup at SS went
from +60.8 ps at placement to -14.9 ps after the clock tree, +3.5 ps after
detailed routing and +30.1 ps after the ECO stage (1,298 cells resized), by
the flow's extraction.

The sign-off command passed every check but one::

    PASS  frozen       4 of 4 items passed, 141 s
    PASS  slack        39 of 39 items passed, 205 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1107 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prq_final: run once with --record, and commit it
    SIGNOFF FAIL prq_final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change of ports, pins, pin order or outline against
the base's final layout. The record error only says that the final drop had
no recorded figures yet; run r5 records them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r4
     - Final drop, f1
   * - Setup at SS
     - +52.6 ps
     - +37.5 ps (fw_ready to u_writer.unread_q)
   * - Hold at FF
     - +14.3 ps
     - +12.6 ps
   * - Static drop on VDD and VSS
     - 2.46% and 1.30%
     - 2.47% and 2.14%
   * - Skew within core_clk, SS and FF
     - 71.3 and 45.5 ps
     - 72.9 and 47.9 ps
   * - Hold buffers
     - 4.38%
     - 3.25%
   * - Flops behind a clock gate
     - 98.9%
     - 98.7%
   * - Idle standard-cell power
     - 3.3%
     - 3.9%
   * - Power on the workload (TT)
     - 130.0 mW
     - 131.3 mW
   * - Cells placed and routed
     - 61,768
     - 73,529
   * - Utilization, synthesized and routed
     - 50.1% and 68.4%
     - 61.8% and 82.4%

Our own checks passed except the two utilization figures, which are listed as
pending. In this run the idle power check failed to run at first, because it
replayed the base's workload case on the final netlist, and the utilization
check stopped after its floorplan figure. Both were fixed in our scripts
before run r5, and the idle power figure above is from the fixed script on the
same layout.
