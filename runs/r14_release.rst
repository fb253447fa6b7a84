Run r14: release 1.5
====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
104efdc, with an empty ``build/`` and an empty HOME, on 15 cores. It took
125 minutes and ended with make's status 2 from the utilization lines of the
two final drops alone, which stay in ``signoff/pending``. Its record is
commit 2281e92, which added the derivative's final drop's rows to
``runs/signoff.csv`` and left the other rows as they were.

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
     - first stepping and changed base byte for byte as in r13
     - READBACK PASS, 50 rows
   * - ``prq_final``
     - SIGNOFF PASS, 29 checks
     - 4 of 4
     - byte for byte as in r13
     - READBACK PASS, 50 rows
   * - ``prq_1ghz``
     - SIGNOFF PASS, 29 checks
     - 4 of 4
     - byte for byte as in r13
     - READBACK PASS, 50 rows
   * - ``prq_8bank``
     - SIGNOFF PASS, 29 checks
     - 2 of 2 (ports, pin order)
     - byte for byte as in r13
     - READBACK PASS, 50 rows
   * - ``prq_8bank_final``
     - SIGNOFF PASS, 29 checks
     - 4 of 4 (ports, pins, pin order, outline against the derivative)
     - byte for byte as in e3
     - READBACK PASS, 50 rows

The layouts were compared by their final DEF. The RTL change of findings N2
and N3 (commit cca4c5e) left every netlist and so every layout as it was.

Our own checks printed FAIL only on the utilization of the two final drops,
and the routed floorplan check of the derivative's drop on the same two
quantities::

    $ grep -h FAIL build/own*/lines/final/*.txt
    utilization floorplan  62.6%  limit 51 to 55%  FAIL  (synthesized cells 7535.2 um2 on 12033.6 um2 of core less macros)
    utilization final      80.4%  limit 45 to 65%  FAIL  (cells and taps 9673.5 um2 on 12033.6 um2 of core less macros)
    utilization floorplan  61.1%  limit 52 to 56%  FAIL  (synthesized cells 9146.1 um2 on 14971.5 um2 of core less macros)
    utilization final      79.0%  limit 45 to 65%  FAIL  (cells and taps 11822.7 um2 on 14971.5 um2 of core less macros)

    FAIL  synthesized cells (7535 um2) fill 62.4% of the core less macros (12083 um2), within 51 to 55%
    FAIL  placed cells with scan and buffers (9527 um2) fill 78.8% of it, at most 70%

The floorplan check counts the north row, which the own utilization check
leaves out, so its shares are a little lower.

The derivative's final drop
---------------------------

::

    core_clk skew SS final    41.1 ps  limit 80 ps  PASS  (13700 sinks, macros 340.4 to 367.4 ps, extracted (SS.spef))
    core_clk skew FF final    29.5 ps  limit 80 ps  PASS  (13700 sinks, macros 197.7 to 218.4 ps, extracted (FF.spef))
    clock pin slew final    59.4 ps  limit 60 ps  PASS  (worst at clkbuf_leaf_1__016279_/A, func SS; 0 pins over)
    gated flops            97.4%  limit >= 90%  PASS  (13955 of 14332 flops; macro clock pins gated: 36 of 36)
    hold buffers final      1.59%  limit < 10%  PASS  (2225 buffers, 151.5 of 9527.1 um2; on 3112 macro input pins 0.32 a pin, at most 3)
    idle power final        3.5%  limit 15%  PASS  (cells 0.740 mW idle, 21.400 mW traffic; macros 2.840 and 89.600 mW apart)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14106 flops, 3270 bits compared, build/bank8_final/flow/6_final.v)
    slvt share              3.0%  limit 35%  PASS  (1694 SLVT, 4402 LVT, 50482 RVT of 56578 cells in build/bank8_final/flow/6_final.def)
    spares final       2.10%  limit 1.5 to 3%, farthest 17.1 um  limit 20 um  PASS  (1881 spares of 11 kinds, 196.3 um2 of 9330.8 um2 of standard cells)

Sign-off's figures for the drop equal run e3's: setup +31.4 ps at SS
(``fw_ready`` to staging macro 3's ``ren_in``), hold +10.3 ps at FF
(``u_ingest.cmd_wdata_q[77]`` to reverse map way 0), 97.2 mW on the workload
at TT, drop 1.16% on VDD and 1.05% on VSS, 0.9989 requests and 0.5203
responses per cycle and an issue latency of 10 cycles.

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
   * - Derivative's final drop
     - -12.1 / -0.9
     - -10.0 / -0.7
     - +8.8 / +0.3
     - +6.9 / +0.2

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
   * - Final drop (1.111 ns)
     - tracker bank
     - 960
     - +144.1
     - 821.7
     - +112.6
   * - Final drop
     - ring
     - 46
     - +134.2
     - 794.9
     - +121.9
   * - Final drop
     - quota
     - 1
     - +496.3
     - 455.7
     - +129.9
   * - Final drop
     - refused group
     - 1
     - +568.7
     - 343.3
     - +155.5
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
   * - Derivative's final drop (1.111 ns)
     - tracker bank
     - 480
     - +181.8
     - 787.5
     - +173.7
   * - Derivative's final drop
     - ring
     - 46
     - +298.3
     - 644.6
     - +200.6
   * - Derivative's final drop
     - quota
     - 1
     - +494.8
     - 448.3
     - +132.6
   * - Derivative's final drop
     - refused group
     - 1
     - +621.5
     - 300.1
     - +183.5

The drops' ring loops hold the quota refusal and the wider pointer word (46
registers against 34). The refused-group loop's register ``u_ring.listed_q``
stands near the response path in both drops, and the loop keeps more than
half a cycle.

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release`` on run r14's build after the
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
     - about 14 min
   * - ``prq_final``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20
     - about 20 min
   * - ``prq_1ghz``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20
     - about 14 min
   * - ``prq_8bank``
     - SIGNOFF PASS, 30 checks
     - 2 of 2
     - 20 of 20
     - 29 of 30, 19 of 20
     - about 12 min
   * - ``prq_8bank_final``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20
     - about 16 min

The survivors are the same two in every configuration as in run r13: the
ingest stage 2 term stuck at 1 and the writer's reset stuck at 0. The lock
check passed (``signoff lock``).
