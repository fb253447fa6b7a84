Run e3: the final drop on the eight-bank derivative's outline
=============================================================

The final drop at ``TRACK_BANKS`` = 8 was laid out on the derivative's
outline and pins with the derivative's floorplan, grid, spares and tree aim
(``make bank8-final-layout``, in ``build/bank8_final``), to decide whether
that outline holds both revisions before it is locked. Run e3 synthesized and
laid it out once from scratch on 8 threads at commit e307303 with the
drop's sources, cases and configuration as committed in 104efdc, ran the
whole sign-off of ``signoff/prq_8bank_final.toml``, our own checks with the
drop's bounds, the views with their read-back, the path classes and the loop
table. A second layout after the bank-count change (cca4c5e) gave the same
DEF and netlist byte for byte.

Synthesis
---------

Cells and area by unit of the synthesized netlists, each unnamed cell in the
unit of the registers it drives (``scripts/unit_cells.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Final drop, 16 banks (um2)
     - Final drop, 8 banks (um2)
     - Derivative, 8 banks (um2)
   * - ``u_tracker``
     - 3,276.7
     - 1,737.9
     - 1,574.5
   * - ``u_resp``
     - 1,802.7
     - 1,773.6
     - 1,431.2
   * - ``u_ring``
     - 1,450.7
     - 1,450.5
     - 450.8
   * - ``u_event``
     - 919.1
     - 933.3
     - 844.0
   * - ``u_csr``
     - 633.2
     - 631.4
     - 604.2
   * - the rest
     - 1,063.7
     - 1,008.5
     - 1,000.1
   * - Total
     - 9,146.1 (55,801 cells)
     - 7,535.2 (45,595 cells)
     - 5,904.8 (35,943 cells)

As in release 1.4, only the tracker shrinks with the bank count. The drop
adds the same 1,000 um2 to the ring stage and about 350 um2 to the response
path at either count. In the derivative's rows less macros (12,033.6 um2) the drop
takes 62.6%, and our own check's window for it is 51% to 55%.

Trial
-----

Worst setup path of each class at SS after placement (ideal clocks, estimated
wires), after the clock tree (estimated wires) and routed on sign-off's
extraction (``make bank8-final-paths``, and ``flow/path_ends.tcl`` on
``6_final`` with sign-off's SS SPEF):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Clock tree (ps)
     - Routed (ps)
     - Worst path, routed
   * - fw_ready
     - +69.1
     - -32.3 (4 ends)
     - +24.0
     - ``fw_ready`` to staging macro 3's ``ren_in``
   * - descriptor to the east edge
     - +227.2
     - +181.7
     - +176.3
     - ``u_writer.out_word_q[44]`` to ``fw_data[44]``
   * - other port inputs
     - +170.2
     - +79.4
     - +126.7
     - ``cq_valid`` to ``u_resp.cq_ready_q``
   * - port outputs
     - +154.9
     - +212.3
     - +216.0
     - ``u_ring.stage6_flags_q[0]`` to ``scan_out[15]``
   * - macro read
     - +785.3
     - +767.9
     - +757.4
     - a forward map way to ``u_fmap.entry_q[0]``
   * - macro write
     - +136.4
     - +62.1
     - +34.9
     - ``u_ingest.sweep_active_q`` to reverse map way 3's ``addr_in[2]``
   * - tracker bank
     - +189.1
     - +160.7
     - +173.7
     - bank 6's ``result_word_q[1][44]`` to its ``result_valid_q[0]``
   * - ring
     - +127.3
     - +65.9
     - +132.6
     - ``u_ring.stage5_guest_q[2]`` to ``u_ring.u_quota.over_q``
   * - crossbar
     - +167.4
     - +72.8
     - +174.7
     - ``u_tracker.req5_valid_q`` to bank 6's ``select_q[2]``
   * - other
     - +58.7
     - +19.6
     - +72.7
     - ``u_resp.close_q[5][55]`` to ``u_tracker.side5_group_q[3]``

Only fw_ready failed after the tree, as in the derivative (-16.9 ps in run
e2) and the grade. ``fw_ready`` reaches the staging macros' read enable, with
50 ps of setup and 50 ps of hold at the macro and an input budget counted
from 0 ps for hold, and the tree stage's hold repair left two delay cells on
the branch that the four macros share. Routed, sign-off reads::

    1.0714 v rebuffer5079/Y (INVx4_ASAP7_75t_SL)
    1.1774 v hold11660/Y (HB4xp67_ASAP7_75t_R)
    1.2644 v hold11661/Y (HB3xp67_ASAP7_75t_R)
    1.3279 v u_writer.g_staging[3].u_sram.u_macro/ren_in (fakeregfile_64x64)
    1.3592   data required time, +31.4 ps

The routing stage's repair met the class, as in run e2. The ring class's
worst path ends at ``over_q``, the quota loop's register, and the ring loop
itself is timed below.

The global routes used 32.0% of the routing resources (26.8% in the
derivative). Before the routing stage's repair, 5 gcell edges were over their
capacity by one track, and 3 after it, all at x = 154 um at the pin edge of
the third forward-map macro. Detailed routing began with 1,146 violations and
ended with none.

Changes
-------

None. The first layout routed clean and met setup at SS and hold at FF on
sign-off's extraction, with every check of our own passing but the two
utilization checks, so the outline stands for both revisions (Jablonec-PRQ
floorplan, The eight-bank final drop) and no smaller outline was derived.

Sign-off (run e3)
-----------------

``signoff run signoff/prq_8bank_final.toml`` passed 29 checks, with antenna,
rebuilt, levels and faults not applicable, and failed only the record, which
had no row for the configuration yet (``runs/signoff.csv has no row for
prq_8bank_final``). Frozen passed 4 of 4 items (ports, pins, pin order and
outline against the derivative). Mutants: 30 of 30 and 19 of 20 caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e3
   * - Setup at SS, hold at FF
     - +31.4 ps (``fw_ready`` to staging macro 3's ``ren_in``), +10.3 ps
       (``u_ingest.cmd_wdata_q[77]`` to reverse map way 0's ``wd_in[77]``,
       at the macro's 50 ps of hold)
   * - Skew at SS and FF (our own, registers and macros)
     - 41.1, 29.5 ps
   * - Worst clock pin at SS, TT, FF
     - 59.4 ps at ``clkbuf_leaf_1__016279_/A``, 42.6 and 38.7 ps
   * - Hold buffers, SLVT share, idle share, gated flops
     - 1.59% (2,225 buffers), 3.0%, 3.5%, 97.4%
   * - IR drop VDD and VSS, power at TT
     - 1.16%, 1.05%, 97.2 mW
   * - Requests and responses per cycle, latency
     - 0.9989, 0.5203, 10 cycles
   * - Utilization synthesized and routed
     - 62.6%, 80.4% (both listed misses)
   * - Spares
     - 1,881, 196.3 um2, 2.10%, farthest cell 17.1 um
   * - Read-back of the views
     - READBACK PASS, 50 group rows

Our own checks with the drop's bounds (``make bank8-final-own``) failed only
``utilization floorplan`` (62.6% against 51% to 55%) and ``utilization
final`` (80.4% against 65%), and the floorplan check on the routed layout
only its two utilization lines. The worst clock pin at SS keeps 0.6 ps under
the 60 ps limit. It is the input of a leaf buffer, which the ECO stage left
above the tree's 54 ps aim, as it left one net in run e2.

One-cycle loops
---------------

Each loop timed at SS from its own registers back to them on sign-off's
extraction (``make loops LOOP_SET=final``), against the base's final drop on
run r13's layout, which came out byte for byte in run e3's checkout:

.. list-table::
   :header-rows: 1

   * - Loop
     - Final drop, 16 banks (ps)
     - Final drop, 8 banks (ps)
   * - Tracker bank
     - +144.1
     - +181.8
   * - Ring
     - +134.2
     - +298.3
   * - Quota
     - +496.3
     - +494.8
   * - Refused group
     - +568.7
     - +621.5

The quota compare lengthens the ring loop in both drops. In the derivative's
drop the ring pointer registers stand in the forward-map channel below the
ring pair, and most of the quota counts 50 to 80 um above them (Jablonec-PRQ
floorplan, Quota counts).

Not run here: the release bars, which need the record row, and a second
layout on other settings to see how far the figures move.

.. image:: prq_8bank_final.png
   :width: 900
