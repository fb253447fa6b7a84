Runs t1 to t10: clock slew, the macros' hang and the hold buffers
==================================================================

Runs t1 to t10 rebuilt the base (and from t5 the final drop) in place from
the placed database, each with one or more changes to the clock tree stage,
the routing stage or the ECO stage, on 8 pinned threads. Each took about 2 to
3 minutes a revision. The figures are the flow's own (its extraction at the
ECO stage), except where sign-off is named. Run r9 then built the kept
scripts from a clean checkout.

What release 1.0.1 had
----------------------

The clock tree was held to a slew only at the register pins, by the tree
builder's own sink limit. Our clock check on run r7's layouts (sign-off's
extraction for the base, our own for the final drop, whose sign-off files
were gone) found these pins over 60 ps::

    base        func SS  82.3 ps at macro_pad_2/A, 60 pins over; TT 69.5 ps, 4 over; FF 64.0 ps, 2 over
    final drop  func SS 108.1 ps at clkbuf_0__019450_/A, 78 pins over; TT 73.0 ps, 9 over; FF 68.3 ps, 4 over

None was a flop or macro clock pin. They were inputs of buffers between the
tree's levels (nets of 125 to 235 um at a fanout of 4 to 10), pads in front of
the macros' buffers hung on such nets, a root gate driving a BUFx12 15 um
away, and the macros' own BUFx12, which drove a register file's 50 fF at 63 to
65 ps.

The hold buffers, broken down by ``make hold-breakdown`` on run r7's layouts::

                                    base          final drop
    added at the clock tree stage   3,058         2,997
    added on global routes          3,022         3,502
    added at the ECO stage          1,754         1,137
    a scan shift (into SI)          4,516 (273.1 um2)  4,743 (288.3 um2)
    b register to register, one leaf   27            2
    c across leaves                 1,700         1,120
    d into a macro                    752           963
    e from or to a port               839           808
    needed at FF by its estimate    2,517         2,648
    needed at SS, TT or in shift only   0             0

The estimate takes each buffer's own delay off its path's slack, which
overstates what the path would keep without it. Even so, two thirds of the
buffers left a path with slack at every corner and mode, so the margins that
the flow stacked on the constraints' 8 ps (15 ps at the clock tree stage,
10 on global routes and at the ECO stage) called for them. The scan shift
class was the largest. A shift path between two flops of one leaf never had a
hold buffer (7,777 such links in t2), while 1,611 of the 6,347 links between
leaves had 2,989. Those links needed them even where the capturing leaf came
up to 10 ps earlier than the launching one, because past their last shared
net the two clock paths take the early and the late derate.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers, base / final
     - Setup SS, hold FF after the ECO (ps)
     - Worst clock slew at SS (ps)
   * - t1
     - Clock-path limit of 60 ps in both SDCs
     - 6,615 / -
     - +52.9, +14.7
     - 64.8 (macro buffers only)
   * - t2
     - Hold margins 3 ps at all three stages
     - 5,223 / -
     - +72.4, +8.0
     - not read
   * - t3
     - BUFx16f per macro, measured hang, aim 10 ps before the mean, scan chains
       made contiguous by leaf
     - 4,859 / -
     - +58.0, +7.9
     - not read
   * - t4
     - Pad picked with the source
     - 4,427 / -
     - +58.1, +7.7
     - not read
   * - t5
     - Next leaf in a chain priced by the foretold hold, with the derates
     - 3,652 / 4,469
     - +64.3, +11.2 / +48.6, +5.0
     - 76.6 / 110.6
   * - t6
     - Taps within 45 um only (dropped: macros up to 76 ps late, 1,009 and
       2,118 skew pads)
     - 4,219 / 5,011
     - +54.3, +7.8 / +15.8, -1.5
     - not read
   * - t7
     - Far taps through a BUFx4, skew pads before the sink's driver
     - 3,415 / 4,054
     - +54.1, +11.9 / +49.4, +9.6
     - not read
   * - t8
     - No hold repair on global routes, none of its own at the tree
     - 2,182 / 2,225
     - +59.8, +11.2 / +56.0, +6.2
     - 63.1 / 61.9 (tap buffer)
   * - t9
     - Tap BUFx12, early macros count twice
     - 2,357 / 2,378
     - +68.7, +9.1 / +48.5, +7.7
     - 57.0 / 56.3
   * - t10
     - Aim 5 ps before the mean
     - 2,699 / 2,466
     - +50.2, +11.4 / +50.9, +8.2
     - 55.3 / 55.6

   * - t11
     - Scan chain's output port moved itself to the new last flop
     - 2,690 / 2,502
     - +55.7, +8.4 / +42.2, +9.9
     - not read

Sign-off's timing checks on run t10 (``--only timing``) passed in both
revisions: setup +56.1 and +57.0 ps at SS, hold +10.9 and +7.1 ps at FF. The
first clean-checkout run of t10's scripts, run r8, then failed sign-off's
equivalence and RTL checks on the base: 150 registers and 3 macro inputs had
other next states than the synthesized netlist, and the workload failed on the
final netlist. The scan regrouping had moved each chain's end by reconnecting
the input of the first buffer on the way to the ``scan_out`` port, and where
that buffer also drove logic, the logic then read the new last flop. Run r8
was stopped in the final drop's layout. From t11 the port itself moves, and
the buffers that then drive nothing are removed. Sign-off's equivalence check
passed on t11 in both revisions, with setup +45.1 ps at SS and hold +9.7 ps
at FF in the final drop (``--only equiv,slack``). Run t11 is what was kept.

Causes and fixes
----------------

The clock slew limit went into both modes' constraints, and the tree builder
takes it as its aim for the whole tree (t1), which took every pin but the
macros' buffers under 60 ps. Each macro got a BUFx16f (t3). Taps on far nets
then showed up as the worst pins, 77 ps at a macro buffer's input over 118 um
(t5), and in the final drop skew pads that drove whole leaves read 110 ps.
A tap buffer beside the source's driver (t7, a BUFx12 from t9) and pads put
before the sink's driver (t7) cleared both.

Our clock check fails where a pin is over the limit. Besides run r7's layouts
above, it was run on run t10's base with both SDCs' limit lowered to 50 ps, in
copies under ``build/slew_bad``, and exited with 1::

    clock pin slew func SS final    56.0 ps  limit 50 ps  FAIL  (worst at macro_clock_10/Y, core_clk; 35 of 18894 pins over)
    clock pin slew final    56.0 ps  limit 50 ps  FAIL  (worst at macro_clock_10/Y, func SS; 35 pins over)

It also fails with the limit line taken out of an SDC ("sets no
set_max_transition -clock_path"), with a limit it cannot read, with a SPEF
that does not match the layout and with a session that times out.

The macros missed their aim for three reasons in the hang. Its foretelling of
a far tap ran 10 to 30 ps short, it kept the first source that it foretold
nearest rather than one it had measured, and its pads (an HB1xp67 of about
38 ps at SS for any shortfall over 10 ps) overshot. Each trial is now measured
(t3) and the last step picks a measured source and a pad together (t4). The
aim itself, 30 ps before the branch's mean, lay outside the registers' spread,
which at SS reaches about 15 ps below the mean, so it moved to 10 ps (t3) and
then 5 ps (t10). The lead still eases the macros' 50 ps hold time, and each
step of it costs macro input buffers (1,188 in t10's base at 5 ps against 750
in t8's at 10 ps).

Limiting the taps to 45 um (t6) made things worse: where no net lay within
reach the macro took a far late net, came up to 76 ps late and pulled its
branch's registers with it, and the skew window then padded a thousand sinks.

For the scan chains, regrouping each chain by leaf cut the links between
leaves from 6,347 to 2,775 (t3), and choosing the next leaf by distance plus a
price on the foretold hold, counting the derates past the shared net, cut the
links that needed buffers from 829 to 332 (t5).

The margins were cut in two steps. At 3 ps everywhere (t2) they saved 1,400
buffers. Dropping hold repair on global routes and the tree stage's own margin
(t8) saved another 1,200 in the base, because the global routes' estimated
wires read hold shorter than the extracted ones, and the ECO stage repaired
what was left with 3 ps on the extracted wires.

After, on run t10
-----------------

::

                                    base          final drop
    added at the clock tree stage   1,457         1,585
    added on global routes              0            20
    added at the ECO stage          1,242           861
    a scan shift (into SI)            331 (20.1 um2)     394 (23.9 um2)
    c across leaves                   505 (29.7 um2)     516 (31.3 um2)
    d into a macro                  1,188 (79.8 um2)   1,083 (70.0 um2)
    e from or to a port               675 (47.8 um2)     473 (35.9 um2)
    needed at FF by its estimate    1,139           897

Twenty cells named as hold buffers first appear in the final drop's
global-route database, where no hold repair runs any more. Which repair there
made them was not traced.

Run r9's record has the breakdown of the kept scripts built from a clean
checkout, for both revisions.

Not checked
-----------

Runs t1 to t10 were judged on the flow's own extraction, and only t10 was
timed by sign-off, for timing alone. The clock slew of t2 to t4, t6 and t7 was
not read. Our breakdown's shift-mode sessions see no clock behind the gates,
because the timer passes no edge through a clock gate whose test enable is held
at 1, so they cannot show a buffer that shift alone needs behind a gate.
Sign-off times those registers in shift mode itself.
