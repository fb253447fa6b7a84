Run r17: release 1.7
====================

The window bound and the reset copies (Jablonec-PRQ design review, W1 and W2)
change ``rtl/``, so every configuration was laid out again from it. The
checkout was cloned clean at commit 6108f1f with an empty ``build/`` and an
empty HOME, on 15 cores, and moved to later commits as the fixes below
landed, with make rebuilding what each touched. The layouts were built by
their own make targets, two at a time, and ``make signoff
SIGNOFF_FLAGS=--record`` at commit 2d1e42f then found them up to date and ran
every sign-off, our own checks, the views and the loop table in 120 minutes.
After the slew stage (commits 4f0067e and 8b6c223) the grade's and the
derivative's layouts were finished by it and ``make grade-signoff
bank8-signoff SIGNOFF_FLAGS=--record``, their views and the loop table ran
again at commit c8ab79a. The record is commit 633a414, which rewrites the rows of all five configurations.

First tries of the late change
------------------------------

The final drop's late change stopped in the netlist step::

    Error: late_eco.tcl, 57 eco_netlist.py: clock gate clockgate$_30 has no twin in the layout

Synthesis keeps an enable that it judges late on its multiplexer, and the
judgement moved: the drop's layout had the cq\_ skid buffer ungated and the
late synthesis gave it five gates enabled by ``cq_valid``. The change can add
registers to the clock tree but not gates to it. Excepting every register
that the layout's synthesis left ungated (788) took every gate out of the late
synthesis, and the stage then found 1,180 layout gates without a twin. The
late synthesis now runs twice, and the second build excepts only what the
first gated and the layout has ungated: ``u_resp.skid_q`` on the final drop,
nothing on the eight-bank drop (commits d783872, d8a15b3 and 2d1e42f, which
also fixed the list's reading of gate names with ``$`` in them). The
eight-bank drop's stage stopped on ``scan_out[14] is not driven in the
layout``, a chain end that a hold buffer drives directly, which the netlist
step now follows through that buffer (2d1e42f).

Both late changes then took the local way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final drop
     - Eight-bank final drop
   * - Cells added, removed, moved (largest move)
     - 521, 565, 269 (2.7 um)
     - 425, 496, 149 (11.2 um)
   * - Nets rerouted
     - 2,055 of 71,257 (2.9%)
     - 1,540 of 56,558 (2.7%)
   * - Setup at SS before, after the change, after repair (stage's extraction)
     - +66.2, -117.9, +50.5 ps
     - +49.1, -72.6, +43.6 ps
   * - Clock nets with unchanged pins rerouted in part
     - 67 of 3,215
     - 33 of 2,193
   * - Worst clock pin at SS before and after
     - 55.5, 55.5 ps
     - 52.6, 52.6 ps

Misses of the first sign-off and the slew stage
-----------------------------------------------

``make signoff`` ended with status 2. Apart from the listed utilization lines
of both final drops, two checks failed:

::

    prq_8bank   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold9727/A 0.3242 ns (at most 0.32)
    prq_1ghz    clock pin slew func SS final    60.5 ps  limit 60 ps  FAIL  (worst at u_ring.stage6_pasid_q\[18\]$_DFFE_PP_/CLK, core_clk; 1 of 19907 pins over)

Both pins sit on nets whose final wires read higher than the ECO stage had
sized their drivers for. The grade's leaf net drives two flops 74 um apart on
the south rows and was routed again after the ECO stage had made its buffer
a BUFx16f, with a detour over M6 and M7: 56.8 ps on the layout's own final
extraction. The derivative's pin is a hold buffer on the forward map's write
data, 317.4 ps on the layout's extraction and 324.2 ps on sign-off's. The slew
stage reads the final wires and gives each driver above its aim (54 ps for
clock pins, 300 ps for the cells' data pins) a faster flavour of the same
cell, so no cell moves and no wire changes:

::

    grade       clknet_leaf_0__016759_  clkbuf_leaf_0__016759_  BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL  56.8 -> 54.9 ps
    derivative  _14888_                 _38115_                 AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L      316.6 -> 262.1 ps
                and three more AND2x2 of the same bus, 301.8 to 312.4 ps before

After the stage both pass. The grade's own check reads 58.6, 54.3 and
52.4 ps at SS, TT and FF at the same pin (0 of 19,907 pins over), its setup
and hold stay at +30.5 and +7.6 ps, and the derivative's sign-off passes its
electrical check with setup +42.7 ps and hold +9.7 ps.

Results
-------

Sign-off of the shipped layouts, each followed by our own checks and its
views, read back at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout signed off
     - Sign-off
     - Read-back of the views
   * - ``prq``, the base changed in metal
     - ``build/evt/flow``
     - SIGNOFF PASS, 29 checks, frozen 6 of 6
     - READBACK PASS, 50 rows
   * - ``prq_final``
     - ``build/final_late/flow``
     - SIGNOFF PASS, 29 checks
     - READBACK PASS, 50 rows
   * - ``prq_1ghz``
     - ``build/grade_slew/flow``
     - SIGNOFF PASS, 29 checks
     - READBACK PASS, 50 rows
   * - ``prq_8bank``
     - ``build/bank8_slew/flow``
     - SIGNOFF PASS, 29 checks
     - READBACK PASS, 50 rows
   * - ``prq_8bank_final``
     - ``build/bank8_final_late/flow``
     - SIGNOFF PASS, 29 checks
     - READBACK PASS, 50 rows

The figures of all five are in the README's Release 1.7 table. The metal
change of the base used 55 spares, as before, and its stage read setup
+62.9 ps and hold +7.8 ps on its own extraction. Our own checks print FAIL
only on the utilization of the two final drops, and the routed floorplan
check of the derivative's drop on the same quantities::

    $ grep -h FAIL build/own*/lines/final/*.txt
    utilization floorplan  62.1%  limit 51 to 55%  FAIL  (synthesized cells 7468.2 um2 on 12033.6 um2 of core less macros)
    utilization final      79.9%  limit 45 to 65%  FAIL  (cells and taps 9612.0 um2 on 12033.6 um2 of core less macros)
    utilization floorplan  60.9%  limit 52 to 56%  FAIL  (synthesized cells 9116.4 um2 on 14971.5 um2 of core less macros)
    utilization final      78.9%  limit 45 to 65%  FAIL  (cells and taps 11809.3 um2 on 14971.5 um2 of core less macros)

    FAIL  synthesized cells (7468 um2) fill 61.8% of the core less macros (12083 um2), within 51 to 55%
    FAIL  placed cells with scan and buffers (9466 um2) fill 78.3% of it, at most 70%

The base's worst skew at SS rose from 47.0 ps (run r12) to 64.6 ps, inside
the 80 ps limit, and its routed utilization from 63.7% to 64.1%, inside our
own 65% bound. The spares are judged on the first stepping, where every cell
lies within 17.4 um of a free spare of each kind (``make own-spares`` on
``build/flow``, 2.06% of the standard-cell area). On the base, after the
metal change used 55 of them, the farthest reads 31.4 um, which is measured
and not judged.


Release runs
------------

``signoff run signoff/NAME.toml --release`` on run r17's build after the
record, one at a time, in the order prq, prq_final, prq_8bank_final, prq_1ghz
and prq_8bank:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Frozen
     - Record
     - Mutants caught by the main bench alone
   * - ``prq``
     - SIGNOFF PASS, 30 checks
     - 6 of 6
     - 20 of 20
     - 29 of 30, 19 of 20 control
   * - ``prq_final``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20 control
   * - ``prq_1ghz``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20 control
   * - ``prq_8bank``
     - SIGNOFF PASS, 30 checks
     - 2 of 2
     - 20 of 20
     - 29 of 30, 19 of 20 control
   * - ``prq_8bank_final``
     - SIGNOFF PASS, 30 checks
     - 4 of 4
     - 20 of 20
     - 29 of 30, 19 of 20 control

Goals 5 of 5 in each. The survivors are those of earlier releases: the ingest
mutant on ``stage2_active`` and the writer's reset of ``oldest_valid_q``.

What was not run
----------------

The grade and the derivative were signed off again after the slew stage,
so their first sign-offs of this run stand only as the misses above. Every
layout came from the committed scripts, but not in one ``make signoff`` from
one clean checkout: the layouts were built before it, the late stage's three
fixes and the slew stage were made while the run was under way, and make
rebuilt what each touched. Run r16's layouts were not compared, since every
netlist changed.
