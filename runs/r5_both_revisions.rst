Run r5: both revisions signed off from a clean checkout
========================================================

Run r5 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
f0a9e68, with an empty build folder and an empty HOME. It rebuilt the base
and the final drop from their sources to the GDS, ran the whole sign-off of
each in both modes at every corner, and our own checks after each. The
layouts came out identical to those of runs r4 and f1, so their figures are
the same. Both sets of figures are now recorded in ``runs/signoff.csv``.

::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final drop's frozen check compared its layout with the base's and found
no change of ports, pins, pin order or outline.

Our own checks passed on both revisions except utilization::

    base   utilization final      68.4%  limit 45 to 65%  FAIL  (cells and taps 10237.7 um2 on 14971.5 um2 of core less macros)
    final  utilization floorplan  61.8%  limit 52 to 56%  FAIL  (synthesized cells 9245.6 um2 on 14971.5 um2 of core less macros)
    final  utilization final      82.4%  limit 45 to 65%  FAIL  (cells and taps 12343.8 um2 on 14971.5 um2 of core less macros)
    final  idle power final        3.9%  limit 15%  PASS  (cells 1.140 mW idle, 29.000 mW traffic; macros 3.870 and 129.000 mW apart)

The three utilization misses stay in the pending list with their causes, so
neither revision is signed off in full yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final drop
   * - Setup at SS
     - +52.6 ps
     - +37.5 ps
   * - Hold at FF
     - +14.3 ps
     - +12.6 ps
   * - Static drop on VDD and VSS
     - 2.46% and 1.30%
     - 2.47% and 2.14%
   * - Power on the workload (TT)
     - 130.0 mW
     - 131.3 mW
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 98.9%
     - 99.8%, 99.0%

