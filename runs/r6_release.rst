Run r6: both revisions from a clean checkout, and release 1.0
=============================================================

Run r6 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
6f92bb1 with an empty HOME. It built the base and the final drop, with the
fixes of review findings R17 to R20, from synthesis to GDS, ran the whole
sign-off of each in both modes at every corner, and ran our own checks on
both. The layouts came out the same as those of runs k2 and k3 in place. The
figures it recorded went into commit 92f28ec, and the release runs
(``signoff run --release`` on both configurations) then judged the same
build against that record. ``make views`` and ``make final-views`` wrote the
hand-off views of both from the same build.

::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run took 51 minutes on 15 cores. The record kept no exit status,
but the final drop's two utilization checks below fail after its sign-off,
and ``make signoff`` exits non-zero whenever one of our own checks fails.
These two lines are the final drop's listed misses. Every other line of our
own checks passed, and both sign-off runs printed SIGNOFF PASS.

Our own checks on the base::

    utilization floorplan  48.8%  limit 48 to 52%  PASS  (synthesized cells 7305.7 um2 on 14971.5 um2 of core less macros)
    utilization final      64.5%  limit 45 to 65%  PASS  (cells and taps 9659.2 um2 on 14971.5 um2 of core less macros)
    slvt share              2.5%  limit 35%  PASS  (1499 SLVT, 5430 LVT, 52748 RVT of 59677 cells in build/flow/6_final.def)
    gated flops            98.5%  limit >= 90%  PASS  (13967 of 14184 flops; macro clock pins gated: 52 of 52)
    hold buffers final      5.10%  limit < 10%  PASS  (7834 buffers, 481.9 of 9457.9 um2; on 4264 macro input pins 0.18 a pin, at most 4)
    core_clk skew SS final    58.3 ps  limit 80 ps  PASS  (13750 sinks, macros 344.1 to 362.7 ps, extracted (SS.spef))
    core_clk skew FF final    35.2 ps  limit 80 ps  PASS  (13750 sinks, macros 197.7 to 209.7 ps, extracted (FF.spef))
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14156 flops, 3284 bits compared, build/flow/6_final.v)
    reset outputs final    unknown samples 0 allowed  PASS  (0 unknown samples in 400 cycles, ready after 259 core cycles)
    idle power final        3.9%  limit 15%  PASS  (cells 0.820 mW idle, 21.000 mW traffic; macros 3.870 and 129.000 mW apart)

and on the final drop::

    utilization floorplan  61.0%  limit 52 to 56%  FAIL  (synthesized cells 9139.7 um2 on 14971.5 um2 of core less macros)
    utilization final      79.3%  limit 45 to 65%  FAIL  (cells and taps 11866.3 um2 on 14971.5 um2 of core less macros)
    slvt share              1.4%  limit 35%  PASS  (1047 SLVT, 6156 LVT, 65277 RVT of 72480 cells in build/final/flow/6_final.def)
    gated flops            98.9%  limit >= 90%  PASS  (16835 of 17016 flops; macro clock pins gated: 52 of 52)
    hold buffers final      4.06%  limit < 10%  PASS  (7636 buffers, 474.0 of 11665.0 um2; on 4264 macro input pins 0.24 a pin, at most 5)
    core_clk skew SS final    57.6 ps  limit 80 ps  PASS  (16582 sinks, macros 318.7 to 376.3 ps, extracted (SS.spef))
    core_clk skew FF final    47.4 ps  limit 80 ps  PASS  (16582 sinks, macros 176.5 to 223.9 ps, extracted (FF.spef))
    scan shift final       0 of 32 chains broken  limit 0  PASS  (16988 flops, 3364 bits compared, build/final/flow/6_final.v)
    reset outputs final    unknown samples 0 allowed  PASS  (0 unknown samples in 400 cycles, ready after 259 core cycles)
    idle power final        3.2%  limit 15%  PASS  (cells 0.780 mW idle, 24.000 mW traffic; macros 3.870 and 129.000 mW apart)

Every own check of the base passes, so the base is signed off. The final
drop's two utilization figures stay listed misses with their attempts
(runs k1 to k3), so the final drop passes the sign-off command but is not
signed off in full.

Against the last clean-checkout run
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r5
     - Base r6
     - Final drop f2
     - Final drop r6
   * - Setup at SS, hold at FF
     - +52.6, +14.3 ps
     - +53.3, +12.6 ps
     - +80.3, +10.6 ps
     - +52.9, +12.4 ps
   * - Skew within core_clk at SS and FF
     - 71.3 and 45.5 ps
     - 58.3 and 35.2 ps
     - 80.0 and 45.6 ps
     - 57.6 and 47.4 ps
   * - Clock cells and their area
     - 5,141, 1,137.6 um2 (run k0)
     - 2,545, 553.5 um2
     - 6,109, 1,370.4 um2
     - 2,989, 661.8 um2
   * - Clock power of cells on the workload at TT
     - 13.5 of 26.0 mW (run k0)
     - 8.9 of 21.0 mW
     - 15.0 of 29.0 mW
     - 10.1 of 24.0 mW
   * - Synthesized cells
     - 45,279
     - 44,479
     - 57,141
     - 55,924
   * - Utilization, synthesized and routed
     - 50.1% and 68.4%
     - 48.8% and 64.5%
     - 62.2% and 82.8%
     - 61.0% and 79.3%
   * - Static drop on VDD and VSS
     - 2.46% and 1.30%
     - 2.47% and 1.73%
     - 2.47% and 1.55%
     - 2.46% and 1.22%
   * - Power on the workload at TT
     - 130.0 mW
     - 127.9 mW
     - 131.2 mW
     - 128.8 mW
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The final drop's worst setup path is ``fw_ready`` into the writer's
unread-word flag, as in the base. The quota loop of ``prq_quota`` (the
registered over-quota result back through the increment, the 12-bit add and
the compare) takes 488 ps from the register's clock pin to its input and keeps
574 ps at SS, timed on the final drop's layout with sign-off's extraction.

Final drop, skew by branch
--------------------------

.. list-table::
   :header-rows: 1

   * - Sinks
     - f2 at SS
     - r6 at SS
     - r6 at FF
   * - No gate above
     - 358.4 to 380.3 ps
     - 332.2 to 345.3 ps
     - 194.1 to 204.6 ps
   * - Root gates only
     - 360.0 to 404.7 ps
     - 333.0 to 373.2 ps
     - 186.4 to 217.4 ps
   * - Fine gates
     - 358.2 to 406.6 ps
     - 326.5 to 374.3 ps
     - 182.8 to 220.7 ps
   * - Macro clock pins
     - 326.6 to 360.0 ps
     - 318.7 to 376.3 ps
     - 176.5 to 223.9 ps
   * - All, skew
     - 80.0 ps
     - 57.6 ps
     - 47.4 ps

In the final drop the macros now set both ends: one macro comes 2 ps after
the latest register, and the window brings the earliest to its floor. At the
clock tree stage their hang on the tree missed its aim by -10 to +60 ps there
(two macros about 60 ps late), against -9 to +30 ps in the base, because the
tree nets near some macros come late. The skew keeps 12 ps of margin to
70 ps at SS, and a closer hang of the macros is where the next gain lies.

Release
-------

Release runs on the same build, against the record of commit 92f28ec:

::

    signoff run signoff/prq.toml -j 8 --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/prq_final.toml -j 8 --release
    PASS  frozen       4 of 4 items passed, 171 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 15 and 20 minutes. With the release bars every check of the
command ran, and the figures of both revisions lay within 2% of the record.

Hand-off views
--------------

``make views`` and ``make final-views`` wrote, for each revision from its own
final layout, the GDS, the abstract LEF, Liberty models at SS, TT and FF (each
in a session of its own), the netlist, the SPEF and the constraints of both
modes, with each port budget's reference register written out, in
``build/views`` and ``build/final/views``. Nothing checks the views against
the layout beyond the sign-off of the layout itself, and the timing models
were not read back into a top level.

Not checked
-----------

The release runs judged the build of run r6, not a second build. The
pictures ``runs/prq_route.png`` and ``runs/prq_final_route.png`` are this
run's routed layouts.
