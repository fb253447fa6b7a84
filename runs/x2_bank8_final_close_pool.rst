Run x2: the 15-entry close pool, made on the eight-bank final drop's routed layout
==================================================================================

Run x2 is the change of run x1 on the derivative's final drop: ``make
bank8-final-late`` at commit 4c510cf, on the layout of
``build/bank8_final/flow`` as run e4 left it. The local way could not close
it, so the stage took it back and made it the second way. Run r16 rebuilt it
from a clean checkout and signed it off.

.. image:: prq_8bank_final.png
   :width: 900

The orange cells are the 885 that the change and its repair placed, most of
them in the channels beside the reverse-map macros, where the response unit
stands, and in the bank row.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - 16 entries (run r14)
     - 15 entries
   * - ``u_resp``
     - 9,618 cells, 1,773.6 um2
     - 9,344 cells, 1,718.4 um2
   * - ``u_tracker``
     - 10,676 cells, 1,737.9 um2
     - 10,768 cells, 1,735.1 um2
   * - ``u_event``
     - 6,246 cells, 933.3 um2
     - 6,077 cells, 916.6 um2
   * - the rest
     - 19,055 cells, 3,090.4 um2
     - 19,087 cells, 3,091.9 um2
   * - Total
     - 45,595 cells, 7,535.2 um2
     - 45,276 cells, 7,462.0 um2

The response unit is 55.2 um2 smaller, the whole netlist 73.2 um2. The
netlist change removed 87 flops and 6 clock gates and kept the skid buffer's
5 gates with their enable, as in run x1. The router's own counts of the change
are in the tool notes (Layout).

The local way
-------------

Placed and routed in place, the change left the window pick into the tracker's
oldest number at -573.6 ps at SS::

    -573.6 ps  u_resp.close_valid_q[14]$_DFFE_PP_ -> u_tracker.oldest_q[0]$_DFF_P_

The path runs through 20 cells, among them new x1 gates driving ten loads
over long wires (an OR5x1 at 216 ps of slew, an AND5x1 on 13.6 fF). In this
outline the close pool stands in the west channels of the map row and the
tracker's oldest number in the bank row above, so the new logic spans the
distance between them. Repair on the routed change gained 5.9 ps: the router
set these ends apart as far behind all others and closed the rest.
A trial that first placed each new cell at the centre of its connections
still read -431 ps on global routes. The stage therefore took the change
back.

The global way
--------------

Made again, the change was repaired on global routes before it was routed.
There the router sizes every cell whose end fails together, most of them on
paths that met, and the window pick closed at +26.8 ps on global routes.
From ``build/bank8_final_late/flow/reports/7_eco_report.txt``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells before and after (fill and taps apart)
     - 56,755 and 56,844
   * - Cells added
     - 885 (INV 193, HB1 164, OA332 157, TIELO 109, AO332 56, ...)
   * - Cells removed
     - 796 (OA332 138, SDFH 87, INV 77, BUF 71, AO332 49, ...)
   * - Cells resized, reconnected
     - 1,253, 1,417
   * - Cells moved, largest move
     - 1,157, 110.77 um
   * - Nets rerouted
     - 5,570 of 57,542 (9.68%)
   * - Clock nets
     - 9 removed, 12 with other pins, 231 of the 2,342 with the same pins
       rerouted in part or whole
   * - Setup at SS, hold at FF, before
     - +14.9, +10.4 ps
   * - On global routes, placed and then repaired
     - -560.3 ps, then +26.8 ps
   * - After the change, routed
     - +32.4, +1.2 ps
   * - After repair (setup to 50 ps, hold to 3 ps)
     - +37.8, +4.6 ps
   * - Worst clock pin at SS, TT, FF, before
     - 52.6, 41.5, 37.4 ps
   * - After
     - 53.3, 41.5, 37.4 ps
   * - core_clk sinks without a clock arrival, after
     - 0 at SS and FF
   * - core_clk skew at SS and FF, before and after
     - 41.2, 29.3 ps and 41.1, 28.5 ps

The largest move is a kept gate that the netlist change rewired and moved
beside its new connections. After repair the worst setup paths are the
layout's own, ``fw_ready`` into the staging macros at +37.8 ps, and the worst
hold path a scan shift between two close entries at +4.6 ps.

Sign-off
--------

Run r16 rebuilt the layout of run e4 and made the change again with the same
result (DEFs compared), and signed it off with
``signoff/prq_8bank_final.toml``, which holds it to the derivative's outline,
ports, pins and pin order and to the outline goal::

    figures: bench_requests_per_cycle=0.9989 bench_responses_per_cycle=0.5203 bench_issue_latency_cycles=10
      synth_cells=45276 cell_area_um2=9510.5 power_mw=97.24 setup_slack_ns=0.041376 hold_slack_ns=0.003932
    SIGNOFF PASS prq_8bank_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Run r16
   * - Setup at SS, hold at FF (sign-off's extraction)
     - +31.4, +10.3 ps
     - +41.4, +3.9 ps
   * - Placed cells, cell area
     - 56,578, 9,527 um2
     - 56,822, 9,510 um2
   * - Utilization synthesized and routed (our own bounds 51% to 55%, 65%)
     - 62.6%, 80.4%
     - 62.0%, 80.2%
   * - Worst clock pin at SS, TT, FF
     - 59.4, 42.6, 38.7 ps
     - 53.4, 42.6, 38.7 ps
   * - Skew at SS and FF
     - 41.1, 29.5 ps
     - 40.5, 31.3 ps
   * - Hold buffers, SLVT share
     - 1.59% (2,225), 3.0%
     - 1.65% (2,332), 4.7%
   * - Flops behind gates, idle share
     - 97.4%, 3.5%
     - 97.4%, 3.5%
   * - Static IR drop VDD, VSS
     - 1.16%, 1.05%
     - 1.16%, 1.05%
   * - Loops at SS: bank, ring, quota, refused group
     - +181.8, +298.3, +494.8, +621.5 ps
     - +198.5, +298.3, +494.6, +620.1 ps

Our own scan, reset and idle power checks could not run in run r16, because
the ECO stage's ICGx5 (run e4) had no simulation model of ours. With the model
added (commit 90d1fb1) they were run again on run r16's build and passed, and
every check of our own then passes but the two utilization lines, which stay
listed misses (``utilization floorplan 62.0%`` and ``utilization final
80.2%``), with the routed floorplan check's two lines on the same quantities.
The views were written from the changed layout and read back at SS, TT and
FF (READBACK PASS, 50 group rows). The SLVT share rose from 3.0% to 4.7%,
since the second way's repair took 1,253 cells to other sizes and thresholds.

Unchecked and weak
------------------

The global way is not the small change that the local way is: it resized 1,253
cells, moved 1,157 and rerouted 9.7% of the nets, most of them on paths that
the change did not reach. It was taken because the local way missed by
574 ps, and no way in between was found in this release. The 231 clock nets
rerouted in part kept their pins and the clock figures moved by at most
0.8 ps.
