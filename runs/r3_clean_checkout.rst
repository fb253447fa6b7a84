Run r3: the first whole sign-off from a clean checkout
======================================================

Run r3 is ``make signoff`` in a fresh clone of commit ba35cfe, with an empty
build folder and an empty HOME: synthesis, the layout to the GDS, the whole
sign-off in both modes at every corner, and our own checks. It was the first
pass in one go after three fixes to the layout of r1 and r2:

- The macro grid's M5 to M8 via stacks were limited to four cuts a layer. A
  stack as tall as the 1.6 um M8 strap left M6 pads 1.6 um tall, which the
  kit's deck flags as M6.W.2 (at most 0.64 um). With four cuts the pads are
  0.29 um tall.
- The clock tree stage now buffers every switching output that a register or
  gate drives straight. This put buffers on scan_out[24] and scan_out[27],
  which came from the last flops of their chains.
- The repairs on extracted wires moved out of the route stage into an ECO
  stage on the routed database (``make eco``), which legalizes only new and
  resized cells.

A whole sign-off of the same layout built in place, before r3, had shown one
more miss in our own checks: the core_clk skew at SS was 84.3 ps, because the
routed registers spread over 46 ps (344 to 390 ps) and the macros were clocked
40 ps ahead of them. The macro lead is now 30 ps (commit 2041d40).

Result
------

::

    PASS  slack        39 of 39 items passed, 194 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  drc          3 of 3 items passed, 824 s
            note: the deck ran on 72 of the die's 357 windows; --seed draws others
            note: 71830 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 917 s
    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed except the routed utilization (68.3% against the 65%
that the floorplan expected), which stays in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r3
   * - Setup at SS
     - +20.9 ps
     - +61.1 ps (fw_ready to u_writer.unread_q)
   * - Hold at FF
     - +12.6 ps
     - +12.2 ps (u_writer.read_pointer_q[5] to a staging macro)
   * - Static drop on VDD
     - 7.2%
     - 2.86% (20.0 mV, at staging macro 3)
   * - Static drop on VSS
     - within 3%
     - 1.54%
   * - Judged DRC markers
     - 123 (M6.W.2)
     - 0
   * - Skew within core_clk, SS and FF
     - 77.8 and 56.3 ps
     - 72.3 and 49.4 ps
   * - Hold buffers
     - 4.1% of cell area
     - 4.38% (7,116 cells)
   * - Power on the workload
     - 129.9 mW
     - 130.0 mW
   * - Cell area
     - 10,052 um2
     - 10,024 um2

What followed
-------------

The VDD drop passed with little to spare. Run r2 had 2.0% on the same grid
with stacks of twenty cuts, so the four-cut stacks under the staging macros
added about 6 mV. The stacks now have seven cuts, which keeps the M6 pads at
0.53 um.

Rebuilt with seven-cut stacks, the layout routed to +18.1 ps of setup at SS
by the flow's extraction, where r3 had +54.8 ps. The worst path is the same
(fw_ready through twelve levels into the writer's unread flag), but the hold
repair of the clock tree stage had put a delay cell at the fw_ready port,
which later repairs made unnecessary (the path has 42 ps of hold at FF). The
ECO stage now repairs setup to a 50 ps margin instead of 5 ps, which took
that layout to +47.7 ps (386 cells resized, hold +15.3 ps at FF). Both
changes are checked in run r4.
