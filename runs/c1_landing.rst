Run c1: landing checks on the sixteen-bank floorplan
====================================================

The landing test (``make test``) was run from a clean clone of commit ef1c0f6
with an empty home folder, as the landing script runs it. It took 6 minutes
on this machine: 4 minutes of sign-off on the sources, 25 seconds for
synthesis through global placement, 15 seconds for the equivalence check and
2 minutes for the early constraint check.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench, twelve runs
     - pass in 17 s; 0.9989 requests and 0.5061 responses per cycle, issue
       latency 10 cycles
   * - coverage
     - 99.8% of lines, 98.9% of branches
   * - mutants
     - 29 of 30 over all modules, 17 of 20 in control logic

The one survivor of the first draw is a clock-gate wake of ingest held at 1.
It only lets a table command start a cycle earlier, which the specification
leaves free, so no bench check can fairly catch it.

Placement
---------

The outline is 200.772 x 160.650 um. Synthesized cells (7,504 um2) fill
49.9% of the core less the macros, and the placed cells with scan flops, the
scan_en tree and repair buffers (9,022 um2) fill 60.0%. All 32 chains hold
416 to 444 flops. Setup slack at SS with scan, clock gates, 5% OCV and 30 ps
uncertainty is +72.9 ps with no negative endpoint. Hold is -6.9 ps before the
clock tree and hold repair.

The worst path starts at ``fw_ready`` (600 ps of outside budget) and ends at
the writer's unread-word flag after 12 levels::

    600.0 ^ input external delay
    606.1 ^ fw_ready (in)
    976.8 v u_writer.unread_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1049.7   data required time
     72.9   slack (MET)

The next is the tracker bank loop into the count register (+74 ps), through a
buffered fan-out of 35. Synthesis had estimated -300 ps before repair. No RTL
change was needed for placement timing.

The equivalence check proved the placed, scan-stitched netlist equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs left out. The early
sign-off check passed lock, taps, constraints, exceptions and the SDC limits.

Not run here: clock tree, routing, the whole sign-off, and the project's own
measurements of skew, hold buffers, SLVT share and idle power.
