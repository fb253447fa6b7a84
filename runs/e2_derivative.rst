Runs e0 to e2: the eight-bank derivative
========================================

The derivative is the base with ``EVT_MASK`` at ``TRACK_BANKS`` = 8, laid out
in an outline of its own (``make bank8-layout``, in ``build/bank8``). Each run
synthesized it and laid it out from scratch on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - e0
     - 089b645 with the outline setting
     - first trial at 183.816 x 147.150 um, through routing
   * - e1
     - 089b645 with the outline setting
     - trial at 183.924 x 147.150 um, to GDS; synthesis of the final drop at
       eight banks
   * - e2
     - 18b6bb9 (our own checks 996e775)
     - the layout of e1, byte for byte, with the eight-bank cases; whole
       sign-off, our own checks, views and read-back

Synthesis and outline
---------------------

Cells and area by unit of the synthesized netlists, with each unnamed cell in
the unit of the registers it drives (``scripts/unit_cells.py``, run e1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base (um2)
     - Derivative (um2)
     - Final drop (um2)
     - Final drop at eight banks (um2)
   * - ``u_tracker``
     - 2,937.3
     - 1,574.5
     - 3,276.7
     - 1,737.9
   * - ``u_resp``
     - 1,444.6
     - 1,431.2
     - 1,802.7
     - 1,773.6
   * - ``u_event``
     - 825.9
     - 844.0
     - 919.1
     - 933.3
   * - ``u_csr``
     - 600.2
     - 604.2
     - 633.2
     - 631.4
   * - ``u_ring``
     - 449.9
     - 450.8
     - 1,450.7
     - 1,450.5
   * - the rest
     - 1,049.2
     - 1,000.1
     - 1,063.7
     - 1,008.5
   * - Total
     - 7,307.1 (44,398 cells)
     - 5,904.8 (35,943 cells)
     - 9,146.1 (55,801 cells)
     - 7,535.2 (45,595 cells)

Only the tracker shrinks: 26 inferred clock gates and 319 flops go with each
bank. The outline was derived from these figures before the first layout
(Jablonec-PRQ floorplan, The eight-bank derivative): the four map pairs need
a row of 183.2 um, and 1.32 times the synthesized cells need 11,991 um2 of
rows at 65%, which a width of 183.79 um gives. Run e0 took the smallest width
on the site grid above it, 183.816 um (3,404 sites), and the router left 267
violations, all on M4 at x = 145.78 to 145.85 um::

    Violations left: 157 Metal Spacing on M4, 67 Short on M4, 43 Lef58EolKeepOut on M4.

That is the pin edge of the ring pointer macro, the right-hand macro of the
ring pair, which the macro script places at a fixed distance from the east
edge. At 183.816 um it stood 12 nm off the M5 track that its pins need. The
base's width puts every east-anchored macro on its track, so run e1 took the
width 39 steps of 0.432 um (8 sites, 9 tracks) below the base's, 183.924 um.
It routed with no violation. The cost is 0.108 um of width, 15.9 um2 of rows.

The final drop at eight banks takes 62.6% of the derivative's rows less
macros synthesized and would route to about 81%, so it is not laid out.

Trial
-----

Worst setup path of each class at SS after placement (ideal clocks, estimated
wires), after the clock tree (estimated wires) and routed on sign-off's
extraction (``make bank8-paths``, and ``path_ends.tcl`` on ``6_final`` with
the SS SPEF of run e2). The classes are the grade's (run record g0 to g2).

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Clock tree (ps)
     - Routed (ps)
     - Worst path, routed
   * - fw_ready
     - +73.7
     - -16.9 (2 ends)
     - +62.7
     - ``fw_ready`` to ``u_writer.unread_q``
   * - descriptor to the east edge
     - +245.2
     - +145.7
     - +161.7
     - ``u_writer.out_word_q[42]`` to ``fw_data[42]``
   * - other port inputs
     - +126.0
     - +81.2
     - +92.7
     - ``cq_valid`` to ``u_resp.skid_q[1][43]``
   * - port outputs
     - +220.4
     - +235.0
     - +299.8
     - ``u_ingest.pr_ready_q`` to ``pr_ready``
   * - macro read
     - +788.3
     - +768.4
     - +752.1
     - a forward map way to ``u_fmap.entry_q[0]``
   * - macro write
     - +267.2
     - +102.5
     - +171.1
     - ``u_resp.close_issue_q[2]`` to bank 0's ``raddr_in[3]``
   * - tracker bank
     - +259.1
     - +172.3
     - +181.7
     - bank 1's ``read_word_q[43]`` to its ``result_valid_q[0]``
   * - ring
     - +145.3
     - +126.8
     - +119.0
     - ``u_ring.take_result_q[2]`` to ``result_pointer_q[0][4]``
   * - crossbar
     - +264.6
     - +174.4
     - +178.6
     - ``u_tracker.req5_valid_q`` to bank 4's ``select_q[0]``
   * - other
     - +136.0
     - +72.9
     - +69.5
     - ``u_event.u_core.record_q[41]`` to ``tail_q[0]``

Only fw_ready failed after the tree, as in the grade's trial. ``fw_ready``
reaches the staging macros' read enable, which needs 50 ps of setup and
50 ps of hold, with its input budget counted from 0 ps for hold. The tree
stage's hold repair put three delay cells (about 280 ps at SS) on the shared
branch to the four macros, which left -16.9 ps of setup with the clock
tree's estimated wires::

    1286.0 v hold7732/Y (HB4xp67_ASAP7_75t_R)
    1364.3 v hold7733/Y (HB1xp67_ASAP7_75t_R)
    1364.9 v u_writer.g_staging[0].u_sram.u_macro/ren_in (fakeregfile_64x64)
    -16.9   slack (VIOLATED)

The routing stage's repair met it, and sign-off read +57.5 ps at SS on this
class. The crossbar class, which spans one row of eight banks here against
two rows of eight in the base, keeps 178.6 ps. No change was needed for
timing.

The global routes had 26.8% of the routing resources in use, and 2 gcell
edges over their capacity by one track before the routing stage's repair and
none after it. The tightest area was inside the first reverse-map channel, at
(37.6, 16.0) um, at 118% of what detailed routing can fill, and 3.2% of the
die was above 100%, all in map channels, which routed clean.

Sign-off (run e2)
-----------------

``signoff run signoff/prq_8bank.toml`` passed 29 checks, with antenna,
rebuilt, levels and faults not applicable, and failed only the record, which
had no row for the derivative yet (``runs/signoff.csv has no row for
prq_8bank``). Frozen passed 2 of 2 items (ports and pin order against the first
stepping). Mutants: 30 of 30 and 19 of 20 caught, with the same
survivor in the writer's reset as in the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e2
   * - Setup at SS, hold at FF
     - +57.5 ps (``fw_ready`` to ``u_writer.unread_q``), +9.2 ps (the scan link
       ``u_ring.stage6_pasid_q[12]`` to ``stage6_pasid_q[8]``)
   * - Outputs at SS and FF
     - +197.1 ps (``fw_data[42]``), +42.0 ps (``rp_data[50]``)
   * - Skew at SS and FF (our own, registers and macros)
     - 43.4, 28.1 ps
   * - Worst clock pin at SS, TT, FF
     - 56.4, 50.3, 48.1 ps at ``clkbuf_leaf_1__13528_/A``
   * - Hold buffers, SLVT share, idle share, gated flops
     - 1.84% (2,061 buffers), 1.5%, 3.6%, 96.5%
   * - IR drop VDD and VSS, power at TT
     - 1.17%, 1.70%, 96.1 mW
   * - Utilization synthesized and routed
     - 49.1%, 64.6%
   * - Spares
     - 1,881 in 99 clusters, 196.3 um2, 2.64%, farthest cell 16.6 um
   * - One-cycle loops at SS
     - bank loop +206.6 ps, ring loop +167.4 ps (``make loops``)
   * - Read-back of the views
     - READBACK PASS, 50 group rows

Our own checks passed on the derivative with its bounds (``make bank8-own``),
after the spare check had failed it at 2.64% against the base's 2.5%, which
the floorplan document now derives for the derivative (1.5% to 3%). The
floorplan check on the routed layout passed with the pins of each edge, 196,
420 and 219, at their layers and closest spacings. The ECO stage left one
clock net above the 54 ps aim (``_13728_``, 59.0 ps in the flow's own
extraction), and our own clock check reads every tree pin within 60 ps on
sign-off's extraction (56.4 ps at worst).

Not run here: the release bars, which need the record row, and a second
layout of the derivative to see how far its figures move between runs.

.. image:: prq_8bank.png
   :width: 900
