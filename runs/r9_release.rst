Run r9: release 1.1 from a clean checkout
=========================================

Run r9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 7961ee4 with an empty HOME, on 15 cores. It built both revisions from
synthesis to GDS with the clock tree, scan and hold changes of runs t1 to t11,
ran the whole sign-off of each in both modes at every corner, our own checks
and the hold buffer breakdown, and took 50 minutes 23 seconds. The figures it
recorded went into commit ae29563. Its layouts are those of run t11, built in
place before it.

::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with status 2, from the final drop's two utilization
lines alone, which stay in ``signoff/pending``. Every other line of our own
checks passed in both revisions.

Run r8, the first clean-checkout run of the scripts of run t10, failed the
base's equivalence, RTL, gate-level simulation, power and IR checks, because
the scan regrouping had moved a buffer that also drove logic (the record of
runs t1 to t11). It was stopped in the final drop's layout, and commit 7961ee4 fixed
the cause.

Our own checks on the base::

    utilization final      62.6%  limit 45 to 65%  PASS  (cells and taps 9376.7 um2 on 14971.5 um2 of core less macros)
    hold buffers final      1.95%  limit < 10%  PASS  (2690 buffers, 178.8 of 9175.4 um2; on 4264 macro input pins 0.29 a pin, at most 3)
    core_clk skew SS final    48.8 ps  limit 80 ps  PASS  (13750 sinks, macros 351.7 to 381.7 ps, extracted (SS.spef))
    core_clk skew FF final    30.6 ps  limit 80 ps  PASS  (13750 sinks, macros 203.7 to 220.1 ps, extracted (FF.spef))
    clock pin slew func SS final    54.8 ps  limit 60 ps  PASS  (worst at macro_clock_20/Y, core_clk; 0 of 18894 pins over)
    clock pin slew func TT final    47.5 ps  limit 60 ps  PASS  (worst at clkbuf_2_0_0__016624_/A, core_clk; 0 of 18894 pins over)
    clock pin slew func FF final    45.3 ps  limit 60 ps  PASS  (worst at clkbuf_2_0_0__016624_/A, core_clk; 0 of 18894 pins over)
    clock pin slew final    54.8 ps  limit 60 ps  PASS  (worst at macro_clock_20/Y, func SS; 0 pins over)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14156 flops, 3284 bits compared, build/flow/6_final.v)
    idle power final        4.0%  limit 15%  PASS  (cells 0.850 mW idle, 21.000 mW traffic; macros 3.870 and 129.000 mW apart)

and on the final drop::

    utilization floorplan  61.0%  limit 52 to 56%  FAIL  (synthesized cells 9139.7 um2 on 14971.5 um2 of core less macros)
    utilization final      77.6%  limit 45 to 65%  FAIL  (cells and taps 11613.4 um2 on 14971.5 um2 of core less macros)
    hold buffers final      1.43%  limit < 10%  PASS  (2502 buffers, 163.1 of 11412.1 um2; on 4264 macro input pins 0.24 a pin, at most 3)
    core_clk skew SS final    49.8 ps  limit 80 ps  PASS  (16582 sinks, macros 356.9 to 378.9 ps, extracted (SS.spef))
    core_clk skew FF final    29.7 ps  limit 80 ps  PASS  (16582 sinks, macros 208.8 to 228.4 ps, extracted (FF.spef))
    clock pin slew func SS final    54.7 ps  limit 60 ps  PASS  (worst at macro_clock_19/Y, core_clk; 0 of 24320 pins over)
    clock pin slew func TT final    46.4 ps  limit 60 ps  PASS  (worst at clkbuf_3_0__f__019453_/A, core_clk; 0 of 24320 pins over)
    clock pin slew func FF final    43.9 ps  limit 60 ps  PASS  (worst at clkbuf_3_0__f__019453_/A, core_clk; 0 of 24320 pins over)
    clock pin slew final    54.7 ps  limit 60 ps  PASS  (worst at macro_clock_19/Y, func SS; 0 pins over)
    idle power final        3.2%  limit 15%  PASS  (cells 0.810 mW idle, 25.000 mW traffic; macros 3.870 and 129.000 mW apart)

The shift mode's slew lines equal the functional ones in both revisions.

Before and after
----------------

Before is release 1.0.1 (run r7, whose figures equal run r6's). The clock
slew before was read by this release's clock check on run r7's layouts, with
sign-off's extraction for the base and our own extraction for the final drop,
whose sign-off files were gone (runs t1 to t11). Run r6's record gives
103.4 ps at SS for the final drop on sign-off's extraction. Clock cells and power are from ``scripts/clock_cells.py``
and our own idle power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r7
     - Base r9
     - Final drop r7
     - Final drop r9
   * - Setup at SS, hold at FF (sign-off)
     - +53.3, +12.6 ps
     - +58.8, +8.3 ps
     - +52.9, +12.4 ps
     - +45.1, +9.7 ps
   * - Skew within core_clk at SS and FF
     - 58.3, 35.2 ps
     - 48.8, 30.6 ps
     - 57.6, 47.4 ps
     - 49.8, 29.7 ps
   * - Worst clock slew at SS, TT, FF
     - 82.3, 69.5, 64.0 ps
     - 54.8, 47.5, 45.3 ps
     - 108.1, 73.0, 68.3 ps
     - 54.7, 46.4, 43.9 ps
   * - Hold buffers: count, area, share of cell area
     - 7,834, 481.9 um2, 5.10%
     - 2,690, 178.8 um2, 1.95%
     - 7,636, 474.0 um2, 4.06%
     - 2,502, 163.1 um2, 1.43%
   * - Clock tree cells (gates included) and area
     - 2,545, 553.5 um2 (r6)
     - 2,328, 523.7 um2
     - 2,989, 661.8 um2
     - 3,625, 721.7 um2
   * - Standard-cell power on the workload and idle, at TT
     - 21.0, 0.820 mW
     - 21.0, 0.850 mW
     - 24.0, 0.780 mW
     - 25.0, 0.810 mW
   * - Clock power of the cells on the workload
     - 8.9 mW
     - 8.8 mW
     - 10.1 mW
     - 11.0 mW
   * - Idle share
     - 3.9%
     - 4.0%
     - 3.2%
     - 3.2%
   * - Flops behind a clock gate
     - 98.5%
     - 98.5%
     - 98.9%
     - 98.9%
   * - Cell area (sign-off)
     - 9,457.9 um2
     - 9,175.4 um2
     - 11,665.0 um2
     - 11,412.1 um2
   * - Utilization once routed
     - 64.5%
     - 62.6%
     - 79.3% (miss)
     - 77.6% (miss)
   * - Wire length (sign-off)
     - 555,073 um
     - 570,836 um
     - 664,658 um
     - 688,322 um

Setup moved +5.5 ps in the base and -7.8 ps in the final drop, both within
the 10 ps that the release holds. The final drop's worst path is still
``fw_ready`` into the writer's unread flag, whose register now comes 65 ps
before the port budget's reference register. Hold at FF is lower than
before, as intended, since the flow no longer pads it by 10 to 15 ps.

In the final drop the tree grew by 636 buffers and its clock power by 0.9 mW:
release 1.0.1's tree had long nets between its levels at up to 108 ps, and
the builder now cuts them to meet 60 ps. In the base, whose nets were shorter,
the tree shrank. Wire length grew 3 to 4%, partly from the regrouped scan
chains, which now jump between leaves.

Hold buffers
------------

``make hold-breakdown`` and ``make final-hold-breakdown`` ran at the end of
the run, on sign-off's extraction::

                                    base r9            final drop r9
    added at the clock tree stage   1,497              1,466
    added on global routes              8                 15
    added at the ECO stage          1,185              1,021
    a scan shift (into SI)            317 (19.3 um2)     382 (23.2 um2)
    b register to register, one leaf    0                  0
    c across leaves                   530 (31.0 um2)     644 (38.7 um2)
    d into a macro                  1,237 (83.4 um2)     976 (63.9 um2)
    e from or to a port               606 (45.1 um2)     500 (37.3 um2)
    needed at FF by its estimate    1,230              1,000
    needed at SS, TT or in shift only   0                  0

Each remaining class has a cause that the layout cannot remove:

- d, into a macro. The macros' Liberty asks 50 ps of hold at every corner,
  against 25 to 30 ps of clock-to-output at FF, and the macros now sit inside
  the registers' spread with only a small lead. The worst are address and
  write data bits straight from a register (``u_ingest.stage1_index_q`` into
  ``u_rmap.g_way[0]``, two buffers a bit).
- e, from or to a port. Inputs have a minimum delay of 0 from the reference
  register's early arrival (about 192 ps at FF), while the registers that take
  them are clocked about 30 ps later, 20 ps of it from the 5% derates, so the
  ``pr_data`` skid registers need a buffer or two a bit.
- c, across leaves. Past their last shared net the launch and capture paths
  take the early and late derates, which costs a tenth of their length, and
  the capture leaf comes 28 ps later (median) after the credit for the shared
  part.
- a, scan shift. What is left is the paths between leaves that the regrouping
  could not order to the earlier side, and the first flop of each chain, fed
  by ``scan_in`` under the same input rule as class e.

The estimate of need takes each buffer's own delay off its path's slack and
so overstates what a path would keep without it. The 8 and 15 cells named as
hold buffers that first appear on the global routes, where no hold repair
runs, were not traced.

The macros' hang
----------------

``scripts/macro_hang.py`` on the clock tree stage's summary and the clock
check's routed arrivals (``python3 scripts/macro_hang.py
build/flow/reports/4_cts_summary.txt --routed
build/own/final/clock/arrival_func_SS.tsv
build/own/final/clock/arrival_func_FF.tsv``, and the same under
``build/final`` and ``build/own_final``). Aim and Tree are at SS at the
clock tree stage, midway between early and late arrival; SS and FF are the
routed arrivals without derates, both clock pins of a register file where they
differ. Base::

    Registers once routed at SS: 346.5 to 395.3 ps
    Registers once routed at FF: 196.7 to 227.3 ps

    Macro                                             Aim     Tree   Error       SS       FF
    u_fmap.g_way[0].u_sram.u_macro                  358.4    363.7    +5.3    374.3    217.1
    u_fmap.g_way[1].u_sram.u_macro                  358.4    362.9    +4.5    374.0    216.7
    u_fmap.g_way[2].u_sram.u_macro                  358.4    356.7    -1.7    362.4    212.9
    u_fmap.g_way[3].u_sram.u_macro                  358.4    359.7    +1.3    366.0    215.6
    u_ring.u_base_sram.u_macro                      350.0    350.8    +0.8 351.7-352.3 203.8-204.4
    u_ring.u_pointer_sram.u_macro                   350.0    350.4    +0.4    352.6 203.7-203.8
    u_rmap.g_way[0].u_sram.u_macro                  355.4    368.1   +12.7    372.8    220.1
    u_rmap.g_way[1].u_sram.u_macro                  355.4    365.6   +10.2    370.5    218.5
    u_rmap.g_way[2].u_sram.u_macro                  355.4    362.2    +6.8    364.5    212.5
    u_rmap.g_way[3].u_sram.u_macro                  355.4    364.2    +8.8    366.4    214.0
    u_tracker.g_bank[0].u_bank.u_sram.u_macro       350.8    362.4   +11.6 364.5-364.6    210.2
    u_tracker.g_bank[10].u_bank.u_sram.u_macro      350.7    347.1    -3.6 356.5-356.9 207.5-207.9
    u_tracker.g_bank[11].u_bank.u_sram.u_macro      352.8    360.0    +7.2 365.6-366.3 210.0-210.6
    u_tracker.g_bank[12].u_bank.u_sram.u_macro      354.4    365.1   +10.7 378.3-378.9 217.7-218.3
    u_tracker.g_bank[13].u_bank.u_sram.u_macro      353.0    355.5    +2.5 359.5-360.1 208.6-209.2
    u_tracker.g_bank[14].u_bank.u_sram.u_macro      348.4    355.7    +7.3 361.0-361.7 208.0-208.5
    u_tracker.g_bank[15].u_bank.u_sram.u_macro      355.6    363.3    +7.7 367.1-367.7 211.2-211.8
    u_tracker.g_bank[1].u_bank.u_sram.u_macro       357.5    370.4   +12.9 381.6-381.7 220.0-220.1
    u_tracker.g_bank[2].u_bank.u_sram.u_macro       354.4    359.6    +5.2 367.1-367.7 210.6-211.1
    u_tracker.g_bank[3].u_bank.u_sram.u_macro       345.8    357.8   +12.0 366.4-367.1 213.1-213.7
    u_tracker.g_bank[4].u_bank.u_sram.u_macro       351.5    356.9    +5.4    369.0 212.6-212.7
    u_tracker.g_bank[5].u_bank.u_sram.u_macro       349.6    356.9    +7.3 364.5-365.2 212.3-212.9
    u_tracker.g_bank[6].u_bank.u_sram.u_macro       352.2    364.6   +12.4 372.1-372.7 214.5-215.1
    u_tracker.g_bank[7].u_bank.u_sram.u_macro       349.4    360.2   +10.8 367.9-368.6 212.3-212.9
    u_tracker.g_bank[8].u_bank.u_sram.u_macro       351.4    365.9   +14.5 367.5-368.1 214.1-214.6
    u_tracker.g_bank[9].u_bank.u_sram.u_macro       350.7    357.8    +7.1 366.7-366.8 209.7-209.8
    u_writer.g_staging[0].u_sram.u_macro            350.2    369.1   +18.9 370.3-370.9 212.5-213.1
    u_writer.g_staging[1].u_sram.u_macro            350.2    368.6   +18.4 370.9-371.0 213.1-213.2
    u_writer.g_staging[2].u_sram.u_macro            350.2    364.4   +14.2 367.4-368.0 212.8-213.3
    u_writer.g_staging[3].u_sram.u_macro            350.2    367.0   +16.8 368.5-368.6 212.7-212.8

    Error at the clock tree stage: -3.6 to +18.9 ps; macros outside the routed registers' spread: 0

Final drop::

    Registers once routed at SS: 347.4 to 397.2 ps
    Registers once routed at FF: 199.1 to 228.8 ps

    Macro                                             Aim     Tree   Error       SS       FF
    u_fmap.g_way[0].u_sram.u_macro                  364.2    368.2    +4.0    368.4    220.3
    u_fmap.g_way[1].u_sram.u_macro                  364.2    368.4    +4.2    370.7    222.0
    u_fmap.g_way[2].u_sram.u_macro                  364.2    376.2   +12.0    378.9    228.4
    u_fmap.g_way[3].u_sram.u_macro                  364.2    375.8   +11.6    378.0    227.3
    u_ring.u_base_sram.u_macro                      360.7    354.5    -6.2 359.3-359.9 210.6-211.2
    u_ring.u_pointer_sram.u_macro                   360.7    355.0    -5.7 356.9-357.6 208.9-209.6
    u_rmap.g_way[0].u_sram.u_macro                  360.7    368.3    +7.6    371.4    222.1
    u_rmap.g_way[1].u_sram.u_macro                  360.7    367.6    +6.9    369.6    220.7
    u_rmap.g_way[2].u_sram.u_macro                  360.7    367.6    +6.9    378.6    227.8
    u_rmap.g_way[3].u_sram.u_macro                  360.7    366.3    +5.6    373.7    225.0
    u_tracker.g_bank[0].u_bank.u_sram.u_macro       361.0    368.2    +7.2 370.0-370.6 213.8-214.3
    u_tracker.g_bank[10].u_bank.u_sram.u_macro      360.6    364.2    +3.6 377.2-377.8 217.7-218.2
    u_tracker.g_bank[11].u_bank.u_sram.u_macro      358.0    358.4    +0.4 371.7-372.4 213.1-213.8
    u_tracker.g_bank[12].u_bank.u_sram.u_macro      361.6    360.9    -0.7 371.0-371.6 211.3-211.9
    u_tracker.g_bank[13].u_bank.u_sram.u_macro      356.0    370.3   +14.3 375.2-375.9 213.3-213.9
    u_tracker.g_bank[14].u_bank.u_sram.u_macro      359.1    362.3    +3.2 366.1-366.6 211.6-212.0
    u_tracker.g_bank[15].u_bank.u_sram.u_macro      359.5    359.5    +0.0 363.7-364.3 209.5-210.1
    u_tracker.g_bank[1].u_bank.u_sram.u_macro       361.7    357.4    -4.3 368.2-368.3 216.5-216.6
    u_tracker.g_bank[2].u_bank.u_sram.u_macro       357.9    358.4    +0.5 367.6-368.3 209.5-210.0
    u_tracker.g_bank[3].u_bank.u_sram.u_macro       354.8    363.0    +8.2    371.8 214.1-214.2
    u_tracker.g_bank[4].u_bank.u_sram.u_macro       359.7    359.1    -0.6 370.3-370.9 209.8-210.4
    u_tracker.g_bank[5].u_bank.u_sram.u_macro       358.5    359.6    +1.1 370.1-370.8 211.8-212.4
    u_tracker.g_bank[6].u_bank.u_sram.u_macro       361.0    365.1    +4.1 368.4-369.0 208.8-209.4
    u_tracker.g_bank[7].u_bank.u_sram.u_macro       359.0    362.0    +3.0 366.8-367.5 211.9-212.5
    u_tracker.g_bank[8].u_bank.u_sram.u_macro       357.2    368.7   +11.5 376.6-377.2 219.1-219.6
    u_tracker.g_bank[9].u_bank.u_sram.u_macro       353.2    354.0    +0.8 365.6-366.2 211.2-211.8
    u_writer.g_staging[0].u_sram.u_macro            361.0    362.8    +1.8 361.0-361.6 209.8-210.3
    u_writer.g_staging[1].u_sram.u_macro            361.0    361.7    +0.7 360.8-360.9 209.9-210.0
    u_writer.g_staging[2].u_sram.u_macro            361.0    359.5    -1.5 361.0-361.6 210.7-211.2
    u_writer.g_staging[3].u_sram.u_macro            361.0    358.5    -2.5 360.8-360.9 210.5-210.6

    Error at the clock tree stage: -6.2 to +14.3 ps; macros outside the routed registers' spread: 0

Every macro lies inside the registers' spread at SS and FF in both
revisions, so registers set both ends of the skew: in the base
``u_ring.stage6_valid_q`` (346.5 ps) and ``u_fmap.hit_q`` (395.3 ps) at SS,
``u_ring.stage4_stream_q[11]`` and ``u_fmap.hit_q`` at FF; in the final drop
``u_resp.close_q[4][65]`` at both corners, and
``u_tracker.g_bank[5].u_bank.read_word_q[32]`` at SS and ``u_fmap.done_q`` at
FF. The hang still lands up to 19 ps late in the base, where the nearest
measured source with a pad lay that far off, and early macros counting twice
pushed the choice to the late side. Routing added 2 to 13 ps to the macros'
arrival at SS.

Hand-off views
--------------

``make views`` and ``make final-views`` on the same build wrote both
revisions' views and read the SS and FF models back::

    base        READBACK PASS: 25 group rows, 0 problems  (largest: setup west in -12.8 ps, reg_scan in -9.0 ps)
    final drop  READBACK PASS: 25 group rows, 0 problems  (largest: setup reg_scan in -14.6 ps, core_scan in -10.3 ps)

The base's west inputs now read 12.8 ps low, against 5.3 ps in run v1, and
that larger gap was not traced. Their flat setup slack at SS is 156.1 ps,
against 225.7 ps in run r7.

Release
-------

Release runs on the same build, against the record of commit ae29563::

    signoff run signoff/prq.toml -j 8 --release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/prq_final.toml -j 8 --release
    PASS  frozen       4 of 4 items passed, 144 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS prq_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 13 min 18 s and 17 min 52 s. At a release the command counts the
main bench alone for mutants, and names mutants 5 (base) and 8 (final drop)
as survivors there, as in release 1.0.1. With the root gate bench the whole
run caught 30 of 30 in both revisions.

Not checked
-----------

The TT model of the views was not read back.
Our breakdown's shift-mode sessions see no clock behind the clock gates,
because the timer passes no edge through a gate whose test enable is held at
1, so a buffer that shift alone needs behind a gate would not show. Sign-off
times shift mode itself, and passed. The pictures ``runs/prq_route.png`` and
``runs/prq_final_route.png`` are this run's routed layouts.
