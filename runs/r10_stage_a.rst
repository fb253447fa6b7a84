Run r10: the first stepping with spare cells, from a clean checkout
===================================================================

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 598d008 with an empty HOME, on 15 cores. That commit is the RTL of
release 1.1 laid out with the spare cells of the floorplan document (Spare
cells) and with every output port buffered so that it is the only load of its
net. Its base layout is the start of the metal-only change that adds
``EVT_MASK`` (run r11), so this run records that layout's sign-off before the
change. It took 54 minutes 4 seconds, and its figures went into
``runs/signoff.csv`` with this record.

::

    SIGNOFF PASS prq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +56.4 ps at SS and hold +7.6 ps at FF in the base
(+64.4 and +6.5 ps in the final drop), VDD drop 2.47% (2.46%), 44,256 and
55,626 logic cells.

Every one of our own checks passed on the base::

    utilization final      63.7%  limit 45 to 65%  PASS  (cells and taps 9539.2 um2 on 14971.5 um2 of core less macros)
    hold buffers final      1.88%  limit < 10%  PASS  (2658 buffers, 175.7 of 9337.9 um2; on 4264 macro input pins 0.29 a pin, at most 4)
    core_clk skew SS final    47.1 ps  limit 80 ps  PASS  (13750 sinks, macros 354.9 to 389.7 ps, extracted (SS.spef))
    core_clk skew FF final    33.1 ps  limit 80 ps  PASS  (13750 sinks, macros 206.5 to 232.5 ps, extracted (FF.spef))
    clock pin slew final    53.7 ps  limit 60 ps  PASS  (worst at macro_clock_16/Y, func SS; 0 pins over)
    idle power final        4.1%  limit 15%  PASS  (cells 0.870 mW idle, 21.000 mW traffic; macros 3.870 and 129.000 mW apart)
    spares final       2.07%  limit 1.5 to 2.5%, farthest 17.5 um  limit 20 um  PASS  (1957 spares of 11 kinds, 189.2 um2 of 9148.7 um2 of standard cells)
    output ports          0 of 518 with other loads  PASS  (each port is its net's only load)

The scan shift, reset, gated-flop (97.1%, the 206 unclocked spare flops count
as ungated) and SLVT checks passed as well.

The final drop of this commit, which is release 1.1's final drop with spares,
failed three of our own checks. Its two utilization lines (61.0% and 78.6%)
are the listed misses. Its clock pin slew at SS read 61.6 ps at four clock
pins of ``u_rmap.entry_q[2]`` (60 ps limit), a miss that no earlier run of
the final drop had. This final drop is not handed off, since the final drop
of release 1.2 carries ``EVT_MASK`` and is laid out anew (run r11).

The first clean build of the spares (commit fdadcde) was stopped after the
base's own checks, because its clock pin slew at SS read 62.8 ps at the input
of the first BUFx12 behind one root gate. A spare cluster in the crowded rows
under the clock ports had pushed that buffer 18 um from its ICGx1. Commit
598d008 keeps spares out of that band, makes the root gates ICGx4 and puts a
BUFx12 beside any root gate whose first loads lie farther than 30 um.
