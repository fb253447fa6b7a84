Run r7: release 1.0.1 from a clean checkout
===========================================

Run r7 is ``make signoff`` from a clean clone of commit c92c633 with an empty
HOME, followed by ``make views`` and ``make final-views`` on the same build
and then ``signoff run --release`` on both configurations, one after the
other. Release 1.0.1 changes the benches, the read-back of the timing models,
the build's dependencies and the documents, and no RTL, constraint or layout
script, so the figures were checked against the record of run r6
(``runs/signoff.csv`` of 92f28ec) without recording anew.

::

    SIGNOFF PASS prq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

``make signoff`` took 54 minutes 17 seconds on 15 cores and ended with
make's status 2. The only FAIL lines of our own checks were the final drop's
two listed utilization misses, which run after its sign-off::

    utilization floorplan  61.0%  limit 52 to 56%  FAIL  (synthesized cells 9139.7 um2 on 14971.5 um2 of core less macros)
    utilization final      79.3%  limit 45 to 65%  FAIL  (cells and taps 11866.3 um2 on 14971.5 um2 of core less macros)

Every other line of our own checks, on both revisions, is the same as in
run r6, to the last digit: utilization 48.8% and 64.5% in the base, skew
58.3 and 35.2 ps (base) and 57.6 and 47.4 ps (final drop) at SS and FF, hold
buffers 5.10% and 4.06%, SLVT 2.5% and 1.4%, gated flops 98.5% and 98.9%,
idle power 3.9% and 3.2%, no broken scan chain and no unknown control output
after reset. The sign-off figures are r6's too (setup +53.3 and +52.9 ps at
SS, hold +12.6 and +12.4 ps at FF, 44,479 and 55,924 synthesized cells,
127.9 and 128.8 mW), so the layouts came out as in run r6, and the routed
pictures committed with that run stand for this one.

Benches
-------

The mutants check now also runs the root gate bench, ``prq_gates_tb``, as an
extra bench of both revisions, and the final drop's ``quota`` run fills the
close pool.

.. list-table::
   :header-rows: 1

   * - Revision
     - Both benches
     - Main bench alone (what a release counts)
     - Survivor
   * - Base
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 99 (answered as equivalent)
   * - Final drop
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 99 (answered as equivalent)

Mutant 5 of the base and mutant 8 of the final drop were caught by the root
gate bench's ``workload`` run, and mutants 27 and 28 of the final drop by
``quota``. Line and branch coverage by the main bench alone stayed at 99.8%
and 98.9% (base) and 99.8% and 99.0% (final drop).

Hand-off views
--------------

``make views`` and ``make final-views`` wrote the views of both revisions and
read the SS and FF timing models back at a one-instance top::

    READBACK PASS: 25 group rows, 0 problems

Both reports are the same as run v1's, line for line, apart from the final
drop's title, which names the folders. The largest differences, model less flat
without the credit, were -9.2 ps (input setup) and -0.6 ps (outputs) in the
base and -14.9 and -1.1 ps in the final drop, within the tolerance that the
integration notes derive.

Release runs
------------

::

    signoff run signoff/prq.toml -j 8 --release
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/prq_final.toml -j 8 --release
    PASS  frozen       4 of 4 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 1113 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 13 minutes 21 seconds and 18 minutes 50 seconds. At a release the
command counts the main bench alone, so it names mutant 5 (base) and mutant 8
(final drop) as survivors beside mutant 99, and both revisions keep 29 of 30
and 19 of 20 there.

Not checked
-----------

The TT timing model and the shift mode are not read back. The read-back
compares the worst slack of each port group only. The release runs judged
the build of run r7, not a second build.
