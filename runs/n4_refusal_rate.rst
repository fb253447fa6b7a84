Run n4: tracker refusal rate at half capacity
=============================================

The specification estimated that about 8.8% of new groups would be refused at
eight tracker banks, against 4.4% at sixteen, with 90 groups live, and no
bench run measured it, because the bench's workload picks free slots
(Jablonec-PRQ design review, D6). Run n4 measures the rate on the RTL of both
counts with a testbench of its own, ``tb/own/prq_refusal_tb.sv``, run by
``make refusal-rate`` (``scripts/refusal.mk``, verdict by
``scripts/refusal_rate.py``). It was made on e307303 with those three files
added, on four cores.

The sixteen-bank sources are those of ``build/evt/design.json``, the base with
``EVT_MASK``, and the eight-bank sources those of ``build/bank8/design.json``.
The run copies them into its own folder before it simulates them. The copies
in ``build/evt/rtl`` were checked to equal ``rtl/`` with
``eco/evt_mask_rtl.patch`` applied, and the eight-bank copies differ from them
only in the default of the top's ``TRACK_BANKS``. The testbench reads the bank
count from the instance, so each result line names the count that it
simulated.

Method
------

The testbench programs 256 host streams into both maps, mapped to four guests
whose rings hold 65,536 descriptors, so no ring fills. The streams are dealt
evenly over stream bits 10:9, which set the slot bits above the nine-bit group
index at both counts. In every cycle a new group is offered with probability
0.45. It is one last request of a random stream, with a random group index on
which that stream has no group waiting, as a device never reuses a group index
before its response. A group whose request opens an entry posts a descriptor,
and its guest answers it 200 cycles after the request was taken. A refused
group gets its automatic response with reason 3 at once. ``fw_ready``,
``rp_ready`` and ``evt_ready`` stay at 1.

A group is live from the pr\_ handshake of its request to the cq\_ handshake
of its guest response. The counts cover a window of 100,000 cycles that starts
1,000 cycles after the first offer. After the window the traffic drains, and
the testbench fails unless ``CNT_REQUESTS``, ``CNT_POSTED``, ``CNT_REFUSED``,
``CNT_RESPONSES`` and ``CNT_AUTO`` agree with what it saw at the ports, and
``CNT_RING_FULL``, ``CNT_UNMAPPED`` and ``CNT_UNEXPECTED`` read 0. It also
computes every group's slot and fails on a refusal with no opened group on its
slot, or on a group opened over one. The verdict then takes the estimate as
the mean live groups over the entries, n/1,024 or n/2,048, and passes when the
refused share lies within three binomial sigma of it, with sigma taken from
the number of groups offered. It also fails on an offer rate more than five
sigma from 0.45, and on a live mean more than 5% from Little's law for the
opened groups and their 200 cycles.

Figures
-------

Seed 1, the runner's pinned seed::

    PASS: 16 banks, 1842 of 45035 new groups refused, 4.09% against 4.24% (86.81 live over 2048 entries), band 3.95% to 4.52% (3 sigma), -1.57 sigma
    PASS: 8 banks, 3668 of 45037 new groups refused, 8.14% against 8.12% (83.15 live over 1024 entries), band 7.73% to 8.51% (3 sigma), +0.19 sigma

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 16 banks
     - 8 banks
   * - Specification's estimate, 90 live
     - 4.4%
     - 8.8%
   * - Live groups, mean (run n4)
     - 86.81
     - 83.15
   * - Live groups over entries (run n4)
     - 4.24%
     - 8.12%
   * - Band (run n4)
     - 3.95% to 4.52%
     - 7.73% to 8.51%
   * - Refused share, seed 1 (run n4)
     - 4.09%
     - 8.14%
   * - Refused share, seeds 1 to 20 pooled (run n4)
     - 4.20%
     - 8.16%
   * - Seeds 1 to 20, largest deviation
     - -2.70 sigma
     - +2.68 sigma

The figures lie below the specification's 4.4% and 8.8% because a refused
group holds no entry, so fewer than 90 groups are live. With r refused,
n = 0.45 x 200 x (1 - r), and n/entries gives r = 90/(entries + 90), which is
4.2% and 8.1%. Measured against the live groups that the run itself counts,
the rate matches n/entries. Pooled over seeds 1 to 20 (about 900,000 offers at
each count) it is 0.8% of itself below the estimate at sixteen banks and 0.6%
above it at eight, which is 1.5 and 1.6 pooled sigma. Two effects of about
that size pull against each other:

- A new group never meets a live group of its own stream, because distinct
  group indices of one stream take distinct slots. With 256 streams over four
  (or two) slot regions, that lowers the estimate to 4.18% and 8.06% at
  seed 1, by 1.6% and 0.8% of itself, as the verdict's second line prints.
  With fewer streams it grows.
- An entry stays held for up to 4 cycles after its guest response's cq\_
  handshake, while the response passes the stages before the tracker match.
  The slot check counts those refusals (635 of 38,222 at sixteen banks and
  1,165 of 74,223 at eight over the 20 seeds, warm-up and drain included), so
  the tracker holds each entry about 1.6% longer than the live count assumes,
  and the rate rises by as much.

Each simulation took about 1.3 s for 145,000 core cycles, of which 44,245
write the tables, and ``make refusal-rate`` took 4.2 s for both counts. Built
for the two-state simulator that sign-off runs the testbench in, the
testbench printed the same result lines at both counts.

Seen to fail
------------

Each of these ended ``make refusal-rate`` with exit status 2, or the verdict
alone with exit status 1:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Verdict
   * - The eight-bank count run on the sixteen-bank sources
       (``REFUSAL_DESIGN_8=build/evt/design.json``)
     - ``FAIL: refusal: the run has 16 tracker banks, 8 expected``, while the
       sixteen-bank count still passed
   * - The eight-bank result line edited to read 16 banks and 2,048 entries,
       through the verdict alone
     - ``FAIL: 16 banks, 3668 of 45037 new groups refused, 8.14% against
       4.06% (83.15 live over 2048 entries), band 3.78% to 4.34% (3 sigma),
       +43.92 sigma``
   * - A band of one sigma (``REFUSAL_SIGMAS=1``)
     - ``FAIL: 16 banks, ... band 4.14% to 4.33% (1 sigma), -1.57 sigma``
   * - No cell or macro models (``REFUSAL_MODELS=``), so neither simulation
       can run
     - ``error: no module, interface, program or primitive is named
       ICGx1_ASAP7_75t_R``, then ``FAIL: 16 banks, the simulation ended in
       error`` and the same at eight banks
   * - The sixteen-bank result line with its rate written as ``4.09%``,
       through the verdict alone
     - ``FAIL: refusal: result line not understood``

Not checked
-----------

Only the RTL was simulated, not a netlist, and neither the final drop nor the
derivative's final drop was measured. Every group is a single last request, so
groups of several requests, whose later requests can open an entry that was
freed after the first was refused, were not exercised. The band covers the
binomial spread only. Over the 20 seeds the deviations spread by 1.14 sigma at
sixteen banks and 0.94 at eight, so the live count's own fluctuation adds
little to it.
