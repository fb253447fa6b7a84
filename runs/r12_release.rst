Run r12: release 1.3 from a clean checkout
==========================================

Run r12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit a1c268d with an empty HOME, on 15 cores. It built the first stepping
to GDS, made ``EVT_MASK`` on it in metal and signed the changed base off
against it, then built and signed off the final drop and the 1.0 GHz grade,
each followed by our own checks and the hold breakdown. It took 75 minutes
2 seconds, and its figures went into commit 82db267.

::

    SIGNOFF PASS prq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with a non-zero status from the final drop's two
utilization lines alone (61.1% and 79.0%), which stay in ``signoff/pending``.
Every other line of our own checks passed in all three.

Layouts
-------

The final DEF of each layout is byte for byte the one built in place before
the run: the first stepping's equals the in-place build from release 1.2's
sources, the changed base's equals run r11's (its sign-off figures are run
r11's record to the last digit, so ``--record`` left the base's rows as they
were), the final drop's equals run f3's and the grade's run g2's. The changed
base's frozen check found no change against the first stepping in base
layers, placement, ports, pins, pin order and outline (6 of 6 items), and the
final drop's and the grade's outline, ports, pins and pin order match the
first stepping's (4 of 4 items each).

The final drop was laid out again with its tree aimed at 54 ps and the ECO
stage's clock buffer sizing, which found no pin above the aim:

.. list-table::
   :header-rows: 1

   * - Final drop
     - r11
     - r12
   * - Setup at SS, hold at FF
     - +64.6, +7.8 ps
     - +58.6, +4.1 ps
   * - Skew at SS and FF
     - 44.8, 38.4 ps
     - 50.5, 33.3 ps
   * - Worst clock pin at SS, TT, FF
     - 55.3, 49.4, 47.2 ps
     - 55.3, 47.7, 45.0 ps
   * - Placed cell area, routed utilization
     - 11,539 um2, 78.4%
     - 11,621 um2, 79.0%
   * - Hold buffers, SLVT share, idle share
     - 1.41%, 2.9%, 3.3%
     - 1.35%, 1.1%, 3.4%
   * - IR drop VDD and VSS, power at TT
     - 2.47%, 1.43%, 128.7 mW
     - 2.47%, 1.54%, 129.1 mW

Its worst clock pin is now a macro's clock driver (``macro_clock_23``), which
the tree builder does not place and the aim does not move. The worst pin at
TT went from 49.4 to 47.7 ps.

Our own checks of the grade
---------------------------

::

    utilization floorplan  48.9%  limit 48 to 52%  PASS
    utilization final      64.4%  limit 45 to 65%  PASS
    slvt share              2.4%  limit 35%  PASS
    gated flops            97.0%  limit >= 90%  PASS
    hold buffers final      1.81%  limit < 10%  PASS  (2592 buffers, 170.7 of 9446.0 um2)
    core_clk skew SS final    48.9 ps  limit 80 ps  PASS
    core_clk skew FF final    36.4 ps  limit 80 ps  PASS
    clock pin slew final    55.8 ps  limit 60 ps  PASS  (worst at macro_clock_15/Y, func SS; 0 pins over)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14161 flops, 3279 bits compared)
    idle power final        4.0%  limit 15%  PASS
    spares final       2.21%  limit 1.5 to 2.5%, farthest 17.7 um  limit 20 um  PASS
    output ports          0 of 518 with other loads  PASS

The grade's run record (g2) has its paths by class, the causes and the
changes that got it there.

Views
-----

On run r12's build, ``make grade-views`` and ``make final-views`` wrote the
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' constraints
of the grade and of the final drop, and read the SS and FF models back at a
one-instance top: READBACK PASS for both (25 group rows each). The grade's
read-back equals run g2's line for line. The changed base's layout is run
r11's, so its views are release 1.2's. ``make base-image`` and ``make
grade-image`` on this build drew ``runs/prq_base.png`` and
``runs/prq_1ghz.png`` equal to the committed pictures.

Release runs
------------

After committing the record, ``signoff run --release`` on the same build, one
configuration at a time::

    SIGNOFF PASS prq: 30 passed; not applicable: antenna, rebuilt, levels, faults        (13 min 47 s)
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults  (18 min 2 s)
    SIGNOFF PASS prq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults   (13 min 43 s)

Each passed its frozen check (6 of 6 for the base, 4 of 4 for the others) and
its record (20 of 20, the base against run r11's rows). A release counts the
main bench alone, which catches 29 of 30 mutants and 19 of 20 control mutants
in each. The survivors are mutant 5 in the base and the grade, mutant 8 in
the final drop and control 99 in all three, as in release 1.2.
