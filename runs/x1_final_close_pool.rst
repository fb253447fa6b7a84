Run x1: the 15-entry close pool, made on the final drop's routed layout
=======================================================================

The close pool of the final drop never uses entry 15 (Jablonec-PRQ design
review, H1), and the drop misses its utilization bounds, so release 1.6 makes
the pool 15 entries. The drop's layout was done, so the change was made on its
routed database as the final drop's RTL would be changed before its layout is
released (Jablonec-PRQ floorplan, Late changes). Run x1 is ``make final-late``
at commit 4c510cf: synthesis of the changed RTL, the change on the layout of
``build/final/flow``, and the stage's report. Run r16 rebuilt it from a clean
checkout and signed it off.

.. image:: prq_final.png
   :width: 900

The orange cells are the 477 that the change placed. They lie in the channels
between the reverse-map macros, around the response unit's close pool.

Synthesis
---------

``scripts/unit_cells.py`` on the netlist of run r14 and on the changed one:

.. list-table::
   :header-rows: 1

   * - Unit
     - 16 entries (run r14)
     - 15 entries
   * - ``u_resp``
     - 9,837 cells, 1,802.7 um2
     - 9,572 cells, 1,754.6 um2
   * - ``u_tracker``
     - 20,207 cells, 3,276.7 um2
     - 20,298 cells, 3,268.0 um2
   * - ``u_event``
     - 6,065 cells, 919.1 um2
     - 6,450 cells, 947.7 um2
   * - the rest
     - 19,692 cells, 3,147.6 um2
     - 19,599 cells, 3,141.8 um2
   * - Total
     - 55,801 cells, 9,146.1 um2
     - 55,919 cells, 9,112.1 um2

The pool loses the 88 flops of entry 15, its fields and flags and the 15 age
bits that pair it with the other entries, and their compares, and the response unit is 48.1 um2 smaller. Synthesis also moves
cells between other units where nothing changed, since it is a new run of the
whole netlist: the event unit takes 385 cells more, the tracker 91. The
change saves area, so it was made.

The netlist change
------------------

The changed netlist, written in the layout's terms, keeps the layout's cells
and scan order for every register that stays. 34 scan inputs were joined
round the 88 removed flops, 1,181 inferred clock gates took the layout's names
by the registers that they drive, and 6 gates went with their registers. Five
gates of the response skid buffer have no twin in the changed netlist, which
gates those 56 flops no more and keeps their hold multiplexers. They stay in
the tree with their own enable, ``cq_valid``. Run r15 had held them open with
a tied enable instead, and timing then found no clock arrival at the 56 flops,
so our own skew check failed there. The router's own counts of the change
are in the tool notes (Layout).

Placement, routing and repair
-----------------------------

From ``build/final_late/flow/reports/7_eco_report.txt``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells before and after (fill and taps apart)
     - 69,574 and 69,502
   * - Cells added
     - 477 (OA332 89, TIELO 77, TIEHI 70, INV 65, AO332 40, ...)
   * - Cells removed
     - 549 (SDFH 88, OA332 77, INV 59, AO332 50, ...)
   * - Cells resized, reconnected
     - 91, 238
   * - Cells moved, largest move
     - 255, 18.91 um
   * - Nets rerouted
     - 1,960 of 70,635 (2.77%)
   * - Clock nets
     - 18 removed, 12 with other pins, 53 of the 3,490 with the same pins
       rerouted in part or whole
   * - Setup at SS, hold at FF, before
     - +55.1, +3.2 ps
   * - After the change
     - -56.5, +3.3 ps
   * - After repair (setup to 50 ps)
     - +48.0, +3.3 ps
   * - Worst clock pin at SS, TT, FF, before and after
     - 52.5, 41.1, 38.6 ps, unchanged
   * - core_clk sinks without a clock arrival, after
     - 0 at SS and FF
   * - core_clk skew at SS and FF, before and after
     - 53.0, 34.3 ps and 52.8, 34.9 ps

The timing is the flow's extraction. The local way closed the change: it was
placed beside its connections, only the changed nets were routed, and the
repair resized 91 cells on the paths below the aim. The failing paths after
the change ran from the pool's valid bits through the new window pick into
the tracker's oldest number (``u_tracker.oldest_q``), which the new gates,
synthesized at x1 sizes, reached 56.5 ps late::

    -56.5 ps  u_resp.close_valid_q[13]$_DFFE_PP_ -> u_tracker.oldest_q[7]$_DFF_P_

After repair the worst setup path reads from a close entry into a tracker
clock gate's enable at +48.0 ps, and the worst hold path is the one of the
layout, ``cq_data[34]`` into the response skid buffer at +3.3 ps.

The 147 tie cells come from the router's change, which ties the inputs that
the smaller pool leaves constant on the gates that it keeps, one tie cell a
pin, rather than rebuilding those gates. They take about 7 um2.

Sign-off
--------

Run r16 rebuilt the drop's layout byte for byte as in run r14, made the
change again with the same result (DEF compared with this run's) and signed
it off with ``signoff/prq_final.toml``, whose frozen table holds it to the
first stepping's outline, ports, pins and pin order::

    figures: bench_requests_per_cycle=0.9989 bench_responses_per_cycle=0.5061 bench_issue_latency_cycles=10
      synth_cells=55919 cell_area_um2=11576 power_mw=129.11 setup_slack_ns=0.056787 hold_slack_ns=0.003852
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Run r16
   * - Setup at SS, hold at FF (sign-off's extraction)
     - +58.6, +4.1 ps
     - +56.8, +3.9 ps
   * - Placed cells, cell area
     - 69,544, 11,621 um2
     - 69,472, 11,576 um2
   * - Utilization synthesized and routed (our own bounds 52% to 56%, 65%)
     - 61.1%, 79.0%
     - 60.9%, 78.7%
   * - Worst clock pin at SS, TT, FF
     - 55.3, 47.7, 45.0 ps
     - 55.3, 47.7, 45.0 ps
   * - Skew at SS and FF
     - 50.5, 33.3 ps
     - 50.5, 33.7 ps
   * - Hold buffers
     - 1.35% (2,368)
     - 1.36% (2,367)
   * - Flops behind gates, idle share
     - 97.7%, 3.4%
     - 97.7%, 3.4%
   * - Static IR drop VDD, VSS
     - 2.47%, 1.54%
     - 2.47%, 1.54%
   * - Loops at SS: bank, ring, quota, refused group
     - +144.1, +134.2, +496.3, +568.7 ps
     - +144.1, +134.2, +496.3, +541.0 ps

Every check of our own passed but the two utilization lines, which stay
listed misses: ``utilization floorplan 60.9% limit 52 to 56% FAIL`` and
``utilization final 78.7% limit 45 to 65% FAIL``. The views were written from
the changed layout and read back at SS, TT and FF (READBACK PASS, 50 group
rows). The close pool bench passed on both drops and failed, as it must, on
the 14-entry copy (``make close-pool``, in the landing test)::

    PASS: final: 15 entries, peak 15 closes, entries 0-14 used, 708 pushes, run quota
    PASS: final_14: failed as required, 14 entries, peak 15 closes, entries 0-13 used, 81 pushes,
      run quota: ERROR at 15848.780 ns (core cycle 14253): close pushed into a full pool of 14
      entries, entry 0 overwritten

Unchecked
---------

The 53 clock nets that were rerouted in part kept their pins, and the clock
figures above moved by at most 0.6 ps, but their wires were not compared
beyond that. The dont_touch on the clock nets did not keep the detailed router
from rerouting them. The repair sized cells on paths that the change did not
touch where they met the same endpoints.
