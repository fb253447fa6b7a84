Run r13: release 1.4
====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
241d23e, with an empty ``build/`` and an empty HOME, on 15 cores. It took
98 minutes and ended with make's status 2 from the final drop's two
utilization lines alone (61.1% and 79.0%), which stay in
``signoff/pending``. Its record is commit 7e8285e, which added the
derivative's rows to ``runs/signoff.csv`` and left the other rows as they
were.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Frozen
     - Layout against earlier runs
     - Read-back of the views
   * - ``prq``, the base changed in metal
     - SIGNOFF PASS, 29 checks
     - 6 of 6 (base layers, placement, ports, pins, pin order, outline)
     - first stepping and changed base byte for byte as in r12
     - READBACK PASS, 50 rows
   * - ``prq_final``
     - SIGNOFF PASS, 29 checks
     - 4 of 4
     - byte for byte as in r12
     - READBACK PASS, 50 rows
   * - ``prq_1ghz``
     - SIGNOFF PASS, 29 checks
     - 4 of 4
     - byte for byte as in r12
     - READBACK PASS, 50 rows
   * - ``prq_8bank``
     - SIGNOFF PASS, 29 checks
     - 2 of 2 (ports, pin order)
     - byte for byte as in e2
     - READBACK PASS, 50 rows

Our own checks printed FAIL only on the final drop's two utilization lines::

    $ grep -h FAIL build/own*/lines/final/*.txt
    utilization floorplan  61.1%  limit 52 to 56%  FAIL  (synthesized cells 9146.1 um2 on 14971.5 um2 of core less macros)
    utilization final      79.0%  limit 45 to 65%  FAIL  (cells and taps 11822.7 um2 on 14971.5 um2 of core less macros)

The derivative
--------------

::

    utilization floorplan  49.1%  limit 47 to 51%  PASS  (synthesized cells 5904.8 um2 on 12033.6 um2 of core less macros)
    utilization final      64.6%  limit 45 to 65%  PASS  (cells and taps 7771.2 um2 on 12033.6 um2 of core less macros)
    gated flops            96.5%  limit >= 90%  PASS  (11391 of 11803 flops; macro clock pins gated: 36 of 36)
    hold buffers final      1.84%  limit < 10%  PASS  (2061 buffers, 140.6 of 7624.8 um2; on 3112 macro input pins 0.30 a pin, at most 3)
    core_clk skew SS final    43.4 ps  limit 80 ps  PASS  (11171 sinks, macros 324.8 to 355.2 ps, extracted (SS.spef))
    core_clk skew FF final    28.1 ps  limit 80 ps  PASS  (11171 sinks, macros 188.7 to 208.4 ps, extracted (FF.spef))
    clock pin slew final    56.4 ps  limit 60 ps  PASS  (worst at clkbuf_leaf_1__13528_/A, func SS; 0 pins over)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (11577 flops, 5095 bits compared, build/bank8/flow/6_final.v)
    idle power final        3.6%  limit 15%  PASS  (cells 0.670 mW idle, 18.400 mW traffic; macros 2.840 and 89.600 mW apart)
    spares final       2.64%  limit 1.5 to 3%, farthest 16.6 um  limit 20 um  PASS  (1881 spares of 11 kinds, 196.3 um2 of 7428.5 um2 of standard cells)
    pass  west edge: 196 pins on M4, M6, 0.576 um apart on one layer at the closest; 196 pins on M4, M6, 0.570 um or more expected
    pass  east edge: 420 pins on M4, M6, 0.128 um apart on one layer at the closest; 420 pins on M4, M6, 0.128 um or more expected
    pass  north edge: 219 pins on M5, M7, 1.600 um apart on one layer at the closest; 219 pins on M5, M7, 1.600 um or more expected

Sign-off's figures for the derivative equal run e2's: setup +57.5 ps at SS
(``fw_ready`` to ``u_writer.unread_q``), hold +9.2 ps at FF (the scan link
``u_ring.stage6_pasid_q[12]`` to ``stage6_pasid_q[8]``), 96.1 mW on the
workload at TT, drop 1.17% on VDD and 1.70% on VSS, 0.9989 requests and
0.5203 responses per cycle and an issue latency of 10 cycles.

Read-back at three corners
--------------------------

Largest difference of a port group between the model and the flat block
(model less plain, ps). Every row lies within its tolerance:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS, in / out
     - Setup TT, in / out
     - Hold TT, in / out
     - Hold FF, in / out
   * - Base
     - -13.9 / -1.0
     - -11.1 / -0.9
     - +9.2 / +0.2
     - +7.3 / +0.2
   * - Final drop
     - -10.2 / -0.9
     - -6.7 / -0.7
     - +4.8 / -0.2
     - +4.2 / -0.2
   * - 1.0 GHz grade
     - -11.6 / -0.9
     - -9.0 / -0.7
     - +7.5 / -0.2
     - +5.8 / -0.2
   * - Derivative
     - -11.9 / -0.9
     - -11.1 / -0.6
     - +5.0 / -0.1
     - +4.5 / -0.1

The largest input differences are on the scan inputs, whose tolerance is
widest, as in the earlier read-backs.

One-cycle loops
---------------

``make loop-table``, at SS on each sign-off's own extraction. Slack is the
worst path from the loop's registers back to them, and the last column the
worst path into the same registers from anywhere:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Loop
     - Registers
     - Slack (ps)
     - Clock pin to D (ps)
     - Into the registers from anywhere (ps)
   * - Base (1.111 ns)
     - tracker bank
     - 848
     - +136.9
     - 813.8
     - +104.3
   * - Base
     - ring
     - 34
     - +261.4
     - 672.2
     - +245.6
   * - Grade (1.000 ns)
     - tracker bank
     - 848
     - +120.7
     - 722.4
     - +116.7
   * - Grade
     - ring
     - 34
     - +226.3
     - 591.4
     - +194.5
   * - Derivative (1.111 ns)
     - tracker bank
     - 424
     - +206.6
     - 704.6
     - +181.7
   * - Derivative
     - ring
     - 34
     - +167.4
     - 746.3
     - +119.0

The bank loop's registers are each bank's newest result word and its valid
bit (53 a bank), and the ring loop's the newest pointer word. The layout
tool's timer reads these a few ps lower than OpenROAD's (tool notes). The
final drop's quota loop is not in the table.

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release`` on run r13's build after the
record commit, one at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Frozen
     - Record
     - Mutants, main bench alone
     - Time
   * - ``prq``
     - SIGNOFF PASS, 30 checks
     - 6 of 6
     - 20 of 20
     - 29 of 30, 19 of 20
     - 14 min 56 s
   * - ``prq_final``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20
     - 19 min 1 s
   * - ``prq_1ghz``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20
     - 14 min 44 s
   * - ``prq_8bank``
     - SIGNOFF PASS, 30 checks
     - 2 of 2
     - 20 of 20
     - 29 of 30, 19 of 20
     - 12 min 39 s

The records of the first three are run r12's rows, unchanged. ``signoff
lock`` passes. At a release the sign-off command counts the main bench alone,
where the ingest mutant that only the gates bench kills and the writer's
reset survive in every configuration.

Not run: a second clean checkout, and the final drop at eight banks beyond
its synthesis.
