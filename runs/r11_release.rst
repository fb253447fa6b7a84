Run r11: release 1.2 from a clean checkout
==========================================

Run r11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0c5661d with an empty HOME, on 15 cores. It built the first stepping
of the base with its spare cells to GDS, made ``EVT_MASK`` on that routed
layout with spares and wires alone (``make metal-eco``), synthesized the
changed RTL, and signed the changed base off against the first stepping. It
then built the final drop with the change and its own spares from synthesis
to GDS and signed it off. It took 53 minutes 49 seconds, and its figures went
into commit 785c570. The layouts equal those built in place before it (the
same slack at every stage).

::

    SIGNOFF PASS prq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with status 2, from the final drop's two utilization
lines alone (61.1% and 78.4%), which stay in ``signoff/pending``. Every
other line of our own checks passed in both revisions. The first stepping's
own sign-off is run r10 (commit 598d008).

The metal-only change
---------------------

The base's sign-off holds the changed layout to the first stepping's final
DEF. Its frozen check found no change to the base layers, placement, ports,
pins, pin order or outline, with 0 cells added, removed, moved or resized and
105 nets routed again by its count. Equivalence with the synthesis of the
changed RTL and the comparison with the RTL passed, so both judged the
change.

The stage took 55 spares and routed again the 101 nets whose pins changed
(the new nets, the tie nets that lost inputs, the register outputs and D
nets joined, the nets of the core reset tree nearest the new reset terms and
three core_clk leaves). Their wire went
from 639.4 to 2,215.0 um, 1,575.6 um added. Spares used, by kind, from
``7_eco_summary.txt`` (each cell's spare and place are listed there):

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Left
     - For
   * - DFFHQNx1
     - 5
     - 201
     - The mask bits
   * - AOI22xp5
     - 5
     - 201
     - Load or hold of each bit
   * - AND2x2
     - 8
     - 198
     - Reset term of each bit, gating of the three event sources
   * - AO22x1
     - 8
     - 198
     - Read-back into ``result_q[4:0]``, the cause select of source 1
   * - INVx2
     - 12
     - 194
     - Selects, polarities
   * - NAND2xp5, NOR2xp33, NOR3xp33
     - 3, 3, 1
     - 203, 203, 102
     - Decode of offset 0x21 with busy and write
   * - BUFx2
     - 5
     - 98
     - Each mask bit to the event core, about 90 um away
   * - HB1xp67
     - 5
     - 98
     - Hold in front of each mask flop

Each cell of the change, with its spare and the spare's place (``7_eco_summary.txt``)::

    offset_high                        NAND2xp5_ASAP7_75t_R   spare_87_nand2xp5_0        (128.14, 63.85) um
    offset_low                         NAND2xp5_ASAP7_75t_R   spare_91_nand2xp5_1        (127.87, 48.20) um
    offset_zeros                       NOR2xp33_ASAP7_75t_R   spare_15_nor2xp33_0        (135.38, 56.30) um
    offset_ones                        NOR3xp33_ASAP7_75t_R   spare_19_nor3xp33_0        (136.70, 71.95) um
    mask_access_n                      NAND2xp5_ASAP7_75t_R   spare_15_nand2xp5_1        (136.30, 56.56) um
    mask_write_one                     NOR2xp33_ASAP7_75t_R   spare_87_nor2xp33_1        (128.25, 64.12) um
    mask_write_n                       INVx2_ASAP7_75t_R      spare_87_invx2_0           (128.36, 63.85) um
    mask_write                         INVx2_ASAP7_75t_R      spare_87_invx2_1           (128.09, 64.39) um
    table_valid                        INVx2_ASAP7_75t_R      spare_19_invx2_0           (135.22, 72.22) um
    mask_read_one                      NOR2xp33_ASAP7_75t_R   spare_19_nor2xp33_0        (135.38, 71.95) um
    mask_read_n                        INVx2_ASAP7_75t_R      spare_19_invx2_1           (135.54, 71.69) um
    mask_read                          INVx2_ASAP7_75t_R      spare_15_invx2_1           (135.22, 56.02) um
    mask_next_0                        AOI22xp5_ASAP7_75t_R   spare_80_aoi22xp5_0        (127.39, 82.75) um
    mask_reset_0                       AND2x2_ASAP7_75t_R     spare_80_and2x2_1          (127.06, 82.75) um
    mask_hold_0                        HB1xp67_ASAP7_75t_R    spare_80_hb1xp67_0         (127.60, 81.94) um
    mask_0                             DFFHQNx1_ASAP7_75t_R   spare_80_dffhqnx1_1        (127.60, 82.48) um
    mask_value_0                       INVx2_ASAP7_75t_R      spare_80_invx2_0           (128.36, 82.75) um
    d:u_csr.u_core.result_q[0]         AO22x1_ASAP7_75t_R     spare_91_ao22x1_1          (127.63, 48.47) um
    mask_out_0                         BUFx2_ASAP7_75t_R      spare_80_bufx2_0           (126.77, 82.75) um
    mask_next_1                        AOI22xp5_ASAP7_75t_R   spare_80_aoi22xp5_1        (127.87, 82.75) um
    mask_reset_1                       AND2x2_ASAP7_75t_R     spare_80_and2x2_0          (127.60, 83.30) um
    mask_hold_1                        HB1xp67_ASAP7_75t_R    spare_53_hb1xp67_0         (121.72, 94.09) um
    mask_1                             DFFHQNx1_ASAP7_75t_R   spare_80_dffhqnx1_0        (127.60, 83.03) um
    mask_value_1                       INVx2_ASAP7_75t_R      spare_80_invx2_1           (128.09, 83.30) um
    d:u_csr.u_core.result_q[1]         AO22x1_ASAP7_75t_R     spare_93_ao22x1_1          (127.63, 32.27) um
    mask_out_1                         BUFx2_ASAP7_75t_R      spare_19_bufx2_0           (136.05, 73.03) um
    mask_next_2                        AOI22xp5_ASAP7_75t_R   spare_19_aoi22xp5_0        (135.81, 72.22) um
    mask_reset_2                       AND2x2_ASAP7_75t_R     spare_19_and2x2_1          (135.49, 72.22) um
    mask_hold_2                        HB1xp67_ASAP7_75t_R    spare_19_hb1xp67_0         (135.70, 72.77) um
    mask_2                             DFFHQNx1_ASAP7_75t_R   spare_19_dffhqnx1_1        (136.03, 72.50) um
    mask_value_2                       INVx2_ASAP7_75t_R      spare_15_invx2_0           (136.78, 56.02) um
    d:u_csr.u_core.result_q[2]         AO22x1_ASAP7_75t_R     spare_91_ao22x1_0          (127.63, 47.12) um
    mask_out_2                         BUFx2_ASAP7_75t_R      spare_15_bufx2_0           (136.54, 56.56) um
    mask_next_3                        AOI22xp5_ASAP7_75t_R   spare_19_aoi22xp5_1        (136.30, 72.22) um
    mask_reset_3                       AND2x2_ASAP7_75t_R     spare_19_and2x2_0          (136.03, 71.69) um
    mask_hold_3                        HB1xp67_ASAP7_75t_R    spare_15_hb1xp67_0         (136.03, 55.22) um
    mask_3                             DFFHQNx1_ASAP7_75t_R   spare_15_dffhqnx1_0        (136.03, 56.30) um
    mask_value_3                       INVx2_ASAP7_75t_R      spare_91_invx2_1           (128.09, 48.20) um
    d:u_csr.u_core.result_q[3]         AO22x1_ASAP7_75t_R     spare_11_ao22x1_1          (136.05, 40.91) um
    mask_out_3                         BUFx2_ASAP7_75t_R      spare_11_bufx2_0           (136.70, 40.37) um
    mask_next_4                        AOI22xp5_ASAP7_75t_R   spare_38_aoi22xp5_1        (152.28, 136.22) um
    mask_reset_4                       AND2x2_ASAP7_75t_R     spare_38_and2x2_0          (152.01, 135.68) um
    mask_hold_4                        HB1xp67_ASAP7_75t_R    spare_38_hb1xp67_0         (151.52, 135.68) um
    mask_4                             DFFHQNx1_ASAP7_75t_R   spare_38_dffhqnx1_0        (152.01, 135.94) um
    mask_value_4                       INVx2_ASAP7_75t_R      spare_38_invx2_0           (151.20, 136.22) um
    d:u_csr.u_core.result_q[4]         AO22x1_ASAP7_75t_R     spare_15_ao22x1_0          (136.05, 55.48) um
    mask_out_4                         BUFx2_ASAP7_75t_R      spare_38_bufx2_0           (151.66, 136.75) um
    cause_low_n                        INVx2_ASAP7_75t_R      spare_39_invx2_1           (167.18, 136.22) um
    cause_high_n                       INVx2_ASAP7_75t_R      spare_39_invx2_0           (168.70, 135.94) um
    open_3_or_2                        AO22x1_ASAP7_75t_R     spare_39_ao22x1_1          (168.02, 135.41) um
    open_1_or_3                        AO22x1_ASAP7_75t_R     spare_39_ao22x1_0          (168.02, 136.75) um
    open_1                             AO22x1_ASAP7_75t_R     spare_38_ao22x1_1          (152.04, 135.41) um
    d:u_event.u_core.valid_q[0]        AND2x2_ASAP7_75t_R     spare_40_and2x2_1          (183.44, 136.22) um
    d:u_event.u_core.valid_q[1]        AND2x2_ASAP7_75t_R     spare_39_and2x2_0          (168.05, 135.68) um
    d:u_event.u_core.valid_q[2]        AND2x2_ASAP7_75t_R     spare_39_and2x2_1          (167.45, 136.22) um

Worst setup path through the new cells at SS, +70.3 ps, is the counter
read into ``u_csr.u_core.result_q[4]``, which now passes the read-back
AO22x1::

    u_ingest.sweep_active_q$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)   484.9
    ...
    _056932_/Y (OAI22x1_ASAP7_75t_R)                            1257.3
    spare_15_ao22x1_0/Y (AO22x1_ASAP7_75t_R)                    1317.4
    u_csr.u_core.result_q[4]$_DFFE_PP_/D                        1317.9
    70.3   slack (MET)

Worst hold path through the new cells at FF, +34.0 ps, runs from the mask
flop of bit 0 (clocked at 194.9 ps) through its INVx2 and AO22x1 into
``result_q[0]`` (clocked at 227.0 ps). The whole block read +52.2 ps of setup
at SS and +7.7 ps of hold at FF on the stage's own extraction, against
+54.8 ps and +7.7 ps before the change. The worst path, ``fw_ready`` into
``u_writer.unread_q``, lost 2.6 ps there; it touches no new cell, and its
port budget counts from a reference register picked by the mean clock
arrival, which the five new sinks shift, but that was not traced. Sign-off
reads +58.6 ps and +7.6 ps.

Two tries of the stage failed before this one. In the first, a NOR2xp33 drove
the write select to five bits up to 60 um apart and missed setup by 214.6 ps
at SS, and the mask flops, hooked to free-running leaves about 40 ps later
than the register agent's gated leaf at FF, missed hold by 5.2 ps. The weak
gates now drive one load each through INVx2, and every mask flop has an
HB1xp67. In the second, sign-off's electrical check failed on 332 ps of slew
at the cause select of the event core, driven straight from a spare flop,
and each bit now goes there through a BUFx2.

The new bench case ``evt_mask`` failed on the RTL of release 1.1, with the
patch left out::

    ERROR at 440.000 ns (core cycle 396): read 0184: expected 0000001f (mask ffffffff), seen 00000000
    ERROR at 6787.500 ns (core cycle 6104): event not expected, or seen twice: evt_data 0000000260080010
    BENCH FAIL

Our own checks
--------------

On the changed base::

    utilization final      63.7%  limit 45 to 65%  PASS  (cells and taps 9539.2 um2 on 14971.5 um2 of core less macros)
    gated flops            97.1%  limit >= 90%  PASS  (13967 of 14390 flops; macro clock pins gated: 52 of 52)
    hold buffers final      1.88%  limit < 10%  PASS  (2658 buffers, 175.7 of 9337.9 um2; on 4264 macro input pins 0.29 a pin, at most 4)
    core_clk skew SS final    47.0 ps  limit 80 ps  PASS  (13755 sinks, macros 355.0 to 389.7 ps, extracted (SS.spef))
    core_clk skew FF final    33.0 ps  limit 80 ps  PASS  (13755 sinks, macros 206.5 to 232.5 ps, extracted (FF.spef))
    clock pin slew final    53.7 ps  limit 60 ps  PASS  (worst at macro_clock_16/Y, func SS; 0 pins over)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14156 flops, 3284 bits compared, build/evt/flow/6_final.v)
    idle power final        4.2%  limit 15%  PASS  (cells 0.880 mW idle, 21.000 mW traffic; macros 3.870 and 129.000 mW apart)
    spares final       2.07%  limit 1.5 to 2.5%, farthest 31.6 um  not judged  PASS  (1957 spares of 11 kinds, 189.2 um2 of 9148.7 um2 of standard cells)
    output ports          0 of 518 with other loads  PASS  (each port is its net's only load)

The spares' reach is judged on the first stepping (17.5 um in run r10), since
the change moves no cell. After the change the nearest free INVx2 is 31.6 um
from some cells of the register agent, and the nearest free AND2x2, AOI22xp5,
HB1xp67 and BUFx2 24 to 25 um (integration notes, Metal-only changes). The
five mask flops are plain flops outside the scan chains, so the scan test
neither loads nor observes them.

On the final drop::

    utilization floorplan  61.1%  limit 52 to 56%  FAIL  (synthesized cells 9146.1 um2 on 14971.5 um2 of core less macros)
    utilization final      78.4%  limit 45 to 65%  FAIL  (cells and taps 11740.5 um2 on 14971.5 um2 of core less macros)
    gated flops            97.7%  limit >= 90%  PASS  (16835 of 17228 flops; macro clock pins gated: 52 of 52)
    hold buffers final      1.41%  limit < 10%  PASS  (2458 buffers, 162.9 of 11539.2 um2; on 4264 macro input pins 0.28 a pin, at most 3)
    core_clk skew SS final    44.8 ps  limit 80 ps  PASS  (16588 sinks, macros 338.3 to 375.0 ps, extracted (SS.spef))
    core_clk skew FF final    38.4 ps  limit 80 ps  PASS  (16588 sinks, macros 195.7 to 227.0 ps, extracted (FF.spef))
    clock pin slew final    55.3 ps  limit 60 ps  PASS  (worst at macro_clock_17/Y, func SS; 0 pins over)
    idle power final        3.3%  limit 15%  PASS  (cells 0.800 mW idle, 24.000 mW traffic; macros 3.870 and 129.000 mW apart)
    spares final       1.67%  limit 1.5 to 2.5%, farthest 17.3 um  limit 20 um  PASS  (1957 spares of 11 kinds, 189.2 um2 of 11350.0 um2 of standard cells)
    output ports          0 of 518 with other loads  PASS  (each port is its net's only load)

The spare check was seen to fail on damaged copies of the layout (a kind
removed, a spare unfixed, a spare moved 25.6 um away, a free spare wired into
logic, an input left open), and the outputs check on release 1.1's layout,
which had 13 outputs with other loads (``scan_out[14]`` besides the twelve
named in the design review).

Release runs
------------

After the record was committed, ``signoff run --release`` judged run r11's
build in the same clone against it::

    SIGNOFF PASS prq: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's took 13 minutes 44 seconds, with its frozen check 6 of 6 and its
record 20 of 20. The final drop's took 18 minutes 29 seconds, with its frozen
check (ports, pins, pin order and outline against the first stepping) 4 of 4
and its record 20 of 20. At a release the sign-off command counts the main
bench alone for mutants. Mutant 5 survives in the base and 8 in the final
drop (the same stuck-at in ``u_ingest.stage2_active``), and control mutant 99
in both, as in release 1.1.

Views
-----

``make metal-views`` and ``make final-views`` on run r11's layouts both
ended in READBACK PASS, 25 group rows and 0 problems. The base's west inputs
read 219.2 ps for setup at SS in the model against 219.0 ps flat (+0.2 ps,
from -12.8 ps in run r9), and the final drop's 178.8 against 178.5 ps. The
TT model is written but not read back.

Findings K3 and K4
------------------

K3. The base's west inputs lost 70 ps of setup at SS from run r7 to run r9 on
``pr_valid`` into ``u_ingest.skid_count_q[1]`` (225.4 to 157.5 ps on the
flow's extraction). Only 1.6 ps of that is clock. The rest is two hold
buffers that became HB2xp67 (+42 ps) and a heavier NAND2 (+14 ps) at the
clock tree stage, and an OR3 that the setup repair on the global routes made
RVT (+26 ps), less an XNOR2 made LVT (-15 ps). The clock-path slew limit of
release 1.1 builds a tree in which the trunk registers behind ``pr_valid``
arrive about 5 ps later against the port budget's reference register at FF,
so ``pr_valid`` into ``skid_write_q`` missed hold at the tree (-7.2 ps) and
its shared net was buffered. Layouts rebuilt from copied placements read 151
to 175 ps with the limit and 206 to 225 ps without it, and r7's hold margins
gave 174.5 ps. The read-back gap of 12.8 ps was ``pr_ready``'s load alone:
with 41.6 fF on it the flat block read 143.0 ps against the model's 143.4 ps.
It grew because the port's worst edge, falling, now carried that slow slew
through the RVT OR3. The limit stays, and the slack was left as it is
(219.0 ps in this run). K1's buffer on ``pr_ready`` removed the gap.

K4. The 8 (base) and 15 (final drop) hold buffers that first appeared on the
global routes in run r9 come from ``repair_timing -setup`` in the routing
script. The layout tool's setup repair ends with a hold repair of the ends
that its own resizing breaks, and names those buffers like any hold repair.
In the base that resizing took hold at FF from -0.2 ps at one end to
-26.7 ps at 17 ends. The breakdown's count and stage match the tool's own
totals, so they are right, and the routing script's comment now says so. In
this run the base has 2 such buffers left in the final layout.

Both were traced on rebuilds of runs r7 and r9, which came out equal to the
recorded runs, and on four trials from copied placements. No figure of this
paragraph comes from sign-off.

Before and after
----------------

Release 1.1 is run r9 (its base's gated-flop and SLVT figures were read on a
rebuild of its commit in place). The first stepping is run r10, and the
changed base and the final drop are run r11. Slack and IR drop are sign-off's,
skew, clock slew and the rest our own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r9
     - First stepping r10
     - Changed base r11
     - Final drop r9
     - Final drop r11
   * - Setup at SS (ps)
     - +58.8
     - +56.4
     - +58.6
     - +45.1
     - +64.6
   * - Hold at FF (ps)
     - +8.3
     - +7.6
     - +7.6
     - +9.7
     - +7.8
   * - Skew at SS and FF (ps)
     - 48.8, 30.6
     - 47.1, 33.1
     - 47.0, 33.0
     - 49.8, 29.7
     - 44.8, 38.4
   * - Worst clock pin slew at SS (ps)
     - 54.8
     - 53.7
     - 53.7
     - 54.7
     - 55.3
   * - Hold buffers
     - 2,690 (1.95%)
     - 2,658 (1.88%)
     - 2,658 (1.88%)
     - 2,502 (1.43%)
     - 2,458 (1.41%)
   * - Spares (cells, um2, share)
     - none
     - 1,957, 189.2, 2.07%
     - 1,957 (55 used), 189.2, 2.07%
     - none
     - 1,957, 189.2, 1.67%
   * - Utilization, routed
     - 62.6%
     - 63.7%
     - 63.7%
     - 77.6%
     - 78.4%
   * - Idle power share
     - 4.0%
     - 4.1%
     - 4.2%
     - 3.2%
     - 3.3%
   * - Gated flops
     - 98.5%
     - 97.1%
     - 97.1%
     - not read
     - 97.7%
   * - VDD drop
     - 2.47%
     - 2.47%
     - 2.47%
     - 2.46%
     - 2.47%

The 206 spare flops, unclocked, count as ungated, which takes the gated share
down by about 1.4 points. The final drop's setup rose by 19.5 ps. Run r10's
final drop, without ``EVT_MASK`` but with the spares and the clock root
changes, already read +64.4 ps, so the rise came with the layout changes, not
with the mask; the paths were not compared further.

What failed or went unchecked
-----------------------------

- Run r10's final drop, which is release 1.1's final drop with spares and is
  not handed off, read 61.6 ps of clock pin slew at SS at four pins of
  ``u_rmap.entry_q[2]``. Leaf slew at SS sits within a few ps of the limit in
  the final drop and moves from layout to layout; nothing in the flow keeps a
  margin there.
- The base's unit benches are not patched for the changed base and are not
  run on it; the top-level ``evt_mask`` run covers the mask.
- The mask flops are outside the scan chains.
- The TT timing model is not read back.

Pictures
--------

``runs/prq_route.png`` is the changed base and ``runs/prq_final_route.png``
the final drop, drawn by ``make metal-route-image`` and
``make final-route-image`` from the build of this commit in place, whose
stages read the same slack as run r11's.
