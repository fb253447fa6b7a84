Run v1: read-back of the timing models on run r6's layouts
==========================================================

Until run v1 nothing checked the hand-off views beyond the sign-off of their
layout, and the timing models had never been read back into a top level.
``make views`` and ``make final-views`` now do that for the SS and FF models,
and fail when a model loses a port's arcs or reads a port group's worst slack
differently from the flat block.

For each corner a top session reads ``prq.lef`` and the corner's Liberty view,
with the block as the one instance of a generated netlist, and a flat session
reads ``6_final.odb`` and ``6_final.spef``. Both read
``constraints/prq_func.sdc``. At the top the budgets count from a virtual
clock per domain that carries the reference register's early and late arrival
from the flat session, because the models carry the clock tree in their arcs.
The flat block also credits its outputs with the clock path that the
reference register shares with the launching register (up to 41 ps at SS),
which the top cannot have, so the comparison takes the flat slack without that
credit. The tolerance and its reasons are in the integration notes, Read-back
of the timing models: 2 ps either way, the top driver's delay into each input
pin on the side it moves, 1% of the clock period on the pessimistic side, and
the spread of register arrivals for the resets. Everything was run on four
threads on cores 5 to 8.

The base is the layout in ``build/flow``, whose DEF is the one that the
sign-off in ``build/signoff/full`` passed with run r6's figures (setup
+53.3 ps, hold +12.6 ps). The final drop in ``build/final/flow`` turned out
to be run f2's layout (73,632 cells, and the sign-off in
``build/signoff/final`` gave f2's +80.3 and +10.6 ps), not run r6's. The
final drop was therefore laid out again from the current sources, whose RTL
patch is unchanged since 6f92bb1, with ``make final`` into
``build/readback/final_r6`` (4 minutes). That layout matches run r6's
own checks exactly::

    slvt share              1.4%  limit 35%  PASS  (1047 SLVT, 6156 LVT, 65277 RVT of 72480 cells in build/readback/final_r6/flow/6_final.def)
    utilization final      79.3%  limit 45 to 65%  FAIL  (cells and taps 11866.3 um2 on 14971.5 um2 of core less macros)

and its mean core_clk arrival at SS, 341.2 ps, lies within 0.4 ps of the
integration notes' 340.8 ps. The read-back passed on both::

    READBACK PASS: 25 group rows, 0 problems

Worst slack by group in ps, with the difference taken as model less flat
without the credit. The base, from ``make views`` into ``build/views``:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Model, setup at SS
     - Flat
     - Flat less credit
     - Difference
     - Model, hold at FF
     - Flat
     - Flat less credit
     - Difference
   * - west, in
     - 105
     - 220.4
     - 225.7
     - 225.7
     - -5.3
     - 24.1
     - 24.3
     - 24.3
     - -0.2
   * - west, out
     - 54
     - 365.4
     - 373.6
     - 365.7
     - -0.4
     - 28.0
     - 32.2
     - 27.9
     - +0.1
   * - fabric, in
     - 1
     - 50.5
     - 50.5
     - 50.5
     - +0.1
     - 27.9
     - 28.0
     - 28.0
     - -0.1
   * - fabric, out
     - 172
     - 197.3
     - 210.1
     - 197.8
     - -0.5
     - 17.4
     - 24.2
     - 17.5
     - -0.1
   * - queue, in
     - 57
     - 97.2
     - 97.3
     - 97.3
     - -0.1
     - 26.2
     - 26.1
     - 26.1
     - +0.0
   * - queue, out
     - 1
     - 260.5
     - 265.4
     - 261.0
     - -0.5
     - 72.6
     - 75.0
     - 72.7
     - -0.0
   * - core scan, in
     - 31
     - 224.3
     - 230.5
     - 230.5
     - -6.1
     - 31.7
     - 27.2
     - 27.2
     - +4.5
   * - core scan, out
     - 31
     - 191.4
     - 203.4
     - 191.2
     - +0.2
     - 44.6
     - 60.4
     - 44.5
     - +0.1
   * - register, in
     - 49
     - 2453.1
     - 2454.7
     - 2454.7
     - -1.5
     - 28.0
     - 25.4
     - 25.4
     - +2.6
   * - register, out
     - 70
     - 2386.9
     - 2424.7
     - 2387.5
     - -0.6
     - 36.3
     - 38.5
     - 36.2
     - +0.1
   * - reg scan, in
     - 1
     - 2673.4
     - 2682.6
     - 2682.6
     - -9.2
     - 69.8
     - 64.0
     - 64.0
     - +5.8
   * - reg scan, out
     - 1
     - 2573.0
     - 2581.0
     - 2573.1
     - -0.1
     - 119.4
     - 124.0
     - 119.7
     - -0.3
   * - reset, in
     - 2
     - 919.4
     - 916.2
     - 916.2
     - +3.2
     - 
     - 
     - 
     -

The final drop, from the same targets with ``FLOW_DIR`` and ``VIEWS_DIR`` in
``build/readback/final_r6``:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Model, setup at SS
     - Flat
     - Flat less credit
     - Difference
     - Model, hold at FF
     - Flat
     - Flat less credit
     - Difference
   * - west, in
     - 105
     - 166.6
     - 167.4
     - 167.4
     - -0.9
     - 29.6
     - 29.5
     - 29.5
     - +0.1
   * - west, out
     - 54
     - 359.4
     - 364.8
     - 359.8
     - -0.4
     - 24.3
     - 26.7
     - 24.2
     - +0.1
   * - fabric, in
     - 1
     - 43.0
     - 42.9
     - 42.9
     - +0.0
     - 38.8
     - 38.9
     - 38.9
     - -0.1
   * - fabric, out
     - 172
     - 199.0
     - 215.9
     - 199.4
     - -0.5
     - 22.8
     - 31.2
     - 22.8
     - +0.0
   * - queue, in
     - 57
     - 71.6
     - 74.7
     - 74.7
     - -3.2
     - 30.3
     - 29.5
     - 29.5
     - +0.8
   * - queue, out
     - 1
     - 367.4
     - 372.8
     - 367.8
     - -0.4
     - 30.4
     - 34.0
     - 31.5
     - -1.1
   * - core scan, in
     - 31
     - 211.8
     - 214.3
     - 214.3
     - -2.5
     - 32.4
     - 27.6
     - 27.6
     - +4.8
   * - core scan, out
     - 31
     - 164.6
     - 173.8
     - 164.9
     - -0.3
     - 38.9
     - 44.5
     - 38.8
     - +0.1
   * - register, in
     - 49
     - 2344.6
     - 2359.5
     - 2359.5
     - -14.9
     - 19.5
     - 16.1
     - 16.1
     - +3.4
   * - register, out
     - 70
     - 2434.5
     - 2464.4
     - 2434.8
     - -0.4
     - 35.3
     - 37.9
     - 35.3
     - -0.0
   * - reg scan, in
     - 1
     - 2669.1
     - 2679.4
     - 2679.4
     - -10.3
     - 76.4
     - 70.6
     - 70.6
     - +5.9
   * - reg scan, out
     - 1
     - 2542.4
     - 2547.3
     - 2542.3
     - +0.1
     - 133.3
     - 136.5
     - 133.9
     - -0.7
   * - reset, in
     - 2
     - 908.1
     - 911.0
     - 911.0
     - -2.8
     - 
     - 
     - 
     -

Inputs on long wires read low for setup and high for hold, because the top's
BUFx4 drives the model's whole pin capacitance (up to 25 fF on the scan
inputs and ``reg_req``), where the flat block's driver sees part of it behind
the wire. Outputs agree within 1.1 ps once the credit is taken off. The base's
``pr_valid`` has a rising setup arc 20 ps above the flat rising path, which
makes the west inputs read 5.3 ps low. Its cause inside the model writer was
not traced. The resets read +3.2 and -2.8 ps, the gap between the
synchronizers' clock arrival and the reference register's.

The read-back fails on a copy of the base's SS view without ``fw_ready``'s
arcs, made by a scratch edit in ``build/readback/bad_arcs`` and not
committed::

    make -o build/readback/flow/6_final.gds FLOW_DIR=build/readback/flow \
        REPORTS_DIR=build/readback/bad_arcs/reports VIEWS_DIR=build/readback/bad_arcs \
        build/readback/bad_arcs/prq_readback.txt

    setup  fabric     in       1       inf      50.5      50.5       +inf   -16.5    +2.0
    FAIL: SS setup: fw_ready is timed in the block but has no arc in the model
    FAIL: SS hold: fw_ready is timed in the block but has no arc in the model
    FAIL: setup fabric in: the model reads +inf ps from the flat block, outside -16.5 to +2.0 ps
    READBACK FAIL: 25 group rows, 3 problems
    make: *** [flow/flow.mk:140: build/readback/bad_arcs/prq_readback.txt] Error 1

and on a copy whose ``cq_ready`` delays were made 5 ps shorter
(``build/readback/bad_shift``, the same command)::

    setup  queue      out      1     265.8     265.4     261.0       +4.8   -13.1    +2.0
    FAIL: setup queue out: the model reads +4.8 ps from the flat block, outside -13.1 to +2.0 ps
    READBACK FAIL: 25 group rows, 1 problem

Note that the second model reads above the flat slack less the credit but
still below the flat slack as signed off, which a comparison with the
signed-off figure would have passed.

.. list-table::
   :header-rows: 1

   * - Run time
     - Base
     - Final drop
   * - Read-back, four sessions and the comparison
     - 6.7 s
     - 7.0 s
   * - ``make views`` with the read-back
     - 22 s
     - 26 s

Not checked
-----------

- The TT model and the shift mode. The models cover the functional mode
  only.
- Arcs that are off but not the worst of their group. Only a port that loses
  its arcs is caught one by one.
- ``build/final/views``. It still holds views older than the f2 layout in
  ``build/final/flow``, and ``make final-views`` in this checkout would lay
  the final drop out again in place, since its sources are newer than that
  build. It was left alone, and the final drop's read-back ran on the copy in
  ``build/readback/final_r6``. On the f2 layout in place it also passed
  (largest differences -7.4 ps for setup and +5.0 ps for hold).
- The flat sessions use the layout's own SPEF. The sign-off extracts afresh
  and read the final drop's worst setup 10 ps higher (+52.9 ps against
  +42.9 ps on ``fw_ready``).
