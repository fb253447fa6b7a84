Runs k0 to k3: clock structure, skew window and utilization
===========================================================

Runs r5 and f2 passed sign-off, but with little margin where it matters for
integration. The final drop's core_clk skew at SS was 80.0 ps in run f2,
exactly the limit, and the base's was 71.3 ps. The clock tree builder put a
BUFx12 behind 1,916 of the 1,924 fine clock gates, and the base's routed cells
took 68.4% of the core less macros against our own 65% bound. These runs look
for the causes. All were made in place on eight pinned threads, from the same
placement unless a synthesis setting changed, and timed on the flow's own
extraction unless the sign-off command is named.

Run k0 is the flow of commit e4a2c96 (that of run r5) rebuilt on the same
placement, as the reference. It gives run r5's layout again: 68.4% routed,
+47.7 ps setup at SS and +15.3 ps hold at FF in the flow, and a skew of
73.1 ps at SS on the flow's extraction (71.3 ps on sign-off's in run r5).

Why every fine gate had a buffer
--------------------------------

Synthesis had only ICGx1 for inferred gates, so it split every enable into
gates of five or six registers (1,623 of six, 299 of five). Placement then left
each gate beside its enable logic, often far from its registers, and the tree
builder, which aims at a slew of 37.5 ps at the leaves, put a BUFx12 beside
the registers of every gate. Two trials at the clock tree stage showed the
two parts of that cause:

- With every fine gate made a leaf of the tree in place, an ICGx1 driving its
  registers gave a slew at SS of 66 ps at the median, 170 ps at the 95th
  percentile and up to 562 ps, and the tree's skew was 102 ps. The gate is too
  weak for the wire.
- With the gates whose registers lie within 20 um sized to ICGx4 but left in
  place, the slew still reached 93 ps. That gate (``clockgate$_1071``) stood
  at x = 157 um and its six registers at x = 61 to 65 um.

The fix acts on both. Synthesis now infers ICGx4 for up to twelve registers
(997 fine gates), and the clock tree stage moves every fine gate whose
registers lie within 20 um to their middle and makes it a leaf, so the
builder puts no buffer behind it (691 of 997 gates in the base). The other
gates keep a buffer tree.

Skew by branch
--------------

Arrival at core_clk sinks by the last gate above them, from our own clock tree
check on sign-off's extraction (``scripts/clock_cells.py --arrivals``), in
run k0 (flow's extraction) and run k2:

.. list-table::
   :header-rows: 1

   * - Sinks
     - k0 at SS
     - k2 at SS
     - k0 at FF
     - k2 at FF
   * - No gate above (144, 200 in k2)
     - 345.3 to 365.9 ps
     - 351.6 to 376.2 ps
     - 196.0 to 215.6 ps
     - 205.3 to 216.5 ps
   * - Root gates only (2,449)
     - 350.7 to 382.2 ps
     - 346.4 to 401.1 ps
     - 202.6 to 223.0 ps
     - 199.4 to 226.2 ps
   * - Fine gates (11,157, 11,101 in k2)
     - 340.2 to 393.2 ps
     - 347.8 to 402.5 ps
     - 193.0 to 228.6 ps
     - 197.0 to 232.2 ps
   * - Macro clock pins (52)
     - 320.2 to 340.7 ps
     - 344.1 to 362.7 ps
     - 183.1 to 202.0 ps
     - 197.7 to 209.7 ps
   * - All, skew
     - 73.0 ps
     - 58.4 ps
     - 45.5 ps
     - 35.2 ps

The registers alone spread over 53 ps in run k0 and 56 ps in run k2. What set the skew in
run k0 was the macros, hung 30 ps ahead of their branch's mean but landing up
to 20 ps further ahead once routed, and a few groups of a fine gate at each
end of the registers' range. The tree is balanced on estimated wires and
routing moves it, so the fix is in the ECO stage on the extracted routed
database: every sink that arrives more than 55 ps before the latest one gets
BUFx2 delay cells behind its driver, one at a time until it is within 3 ps of
that floor. In front of a macro the cell goes before the macro's own driver.
The base needed 10 such cells and the final drop 9. The macros keep the lead
that the window leaves them, 2 to 21 ps ahead of the registers' median in run
k2.

Trials of the window on the base, routed with run k1's clock tree (skew
77.4 ps at SS before the window):

.. list-table::
   :header-rows: 1

   * - Window and delay cells
     - Skew at SS and FF
     - Macros at SS
     - Cells added by the ECO
   * - none
     - 77.4 and 46.0 ps
     - 334.8 to 379.7 ps
     - 1,680
   * - 50 ps, a count of BUFx4 from an assumed 18 ps each
     - 46.8 and 31.7 ps
     - 366.2 to 396.0 ps
     - 2,236
   * - 55 ps, BUFx2 one at a time to the floor
     - 55.3 and 35.1 ps
     - 355.0 to 379.7 ps
     - 1,766

The second overshot, since a BUFx4 in front of a macro driver came to about
25 ps: the macros lost their lead and the hold repair added 556 cells at
their inputs. The third was kept. The router's own evening of a routed tree
was tried on the same database and made the skew worse by its own measure,
so it undid its round. At first the window counted only registers as the
latest sink. In the final drop of run k3 one macro came 3.3 ps after the
latest register and set a skew of 61.0 ps, so the window now opens from the
latest sink of any kind (56.5 ps).

Before and after
----------------

Base, with the clock cells counted from the final netlist by
``scripts/clock_cells.py``. Skew, slack, hold buffers, gated flops and idle
power are from sign-off and our own checks, in run r5 for the flow of k0 and
in place for run k2. Clock power is the clock group of our own power check on
the workload window at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - k0 (run r5's flow)
     - k1
     - k2
   * - Fine gates
     - 1,924 ICGx1
     - 1,924 ICGx4
     - 997 ICGx4
   * - Clock buffers and inverters
     - 3,190
     - 1,626
     - 1,521
   * - Clock cells and their area
     - 5,141, 1,137.6 um2
     - 3,577, 838.5 um2
     - 2,545, 553.5 um2
   * - Clock power on the workload at TT
     - 13.5 mW of 26.0 mW
     - not run
     - 8.9 mW of 21.0 mW
   * - Skew at SS and FF (sign-off's extraction)
     - 71.3 and 45.5 ps
     - 54.5 and 32.6 ps (flow's)
     - 58.3 and 35.2 ps
   * - Setup at SS, hold at FF (sign-off)
     - +52.6, +14.3 ps
     - +57.7, +14.8 ps
     - +53.3, +12.6 ps
   * - Hold buffers
     - 4.38%
     - not run
     - 5.10%
   * - Gated flops
     - 98.9%
     - 98.9%
     - 98.5%
   * - Idle power
     - 3.3%
     - not run
     - 3.9%
   * - Synthesized and routed utilization
     - 50.1% and 68.4%
     - 50.1% and 66.3%
     - 48.8% and 64.5%

Run k1 is the base with the leaf gates and the skew window on the ICGx1
netlist (commit 72a6709), and run k2 adds the ICGx4 gates of up to twelve
registers (commit 72a1210, whole sign-off in place, every check passing but
the record of the last figures). The hold buffers grew by 0.7 points, since
the macros keep less lead, and the idle share by 0.6 points, since the
traffic power fell by more than the idle power.

Utilization
-----------

The base now meets our own 65% bound once routed (64.5% in run k2), and its
synthesized cells take 48.8% against the floorplan's 50%.

The final drop's synthesized cells took 62.2% in run f2. A study of the drop
by unit, synthesized with every module kept (about 1,300 cells more than flat
synthesis), split the 1,804 um2 that it adds to the base:

.. list-table::
   :header-rows: 1

   * - Addition
     - um2
     - Flops
     - Serves at the ports
   * - Counts of 128 guests (prq_quota)
     - 981
     - 1,560
     - The quota compare, the count in a ring read
   * - Opener's guest in the tracker banks
     - 264
     - 584
     - The count falls for the guest that opened the group
   * - Event cause 5 armed per guest
     - 112
     - 128
     - One cause 5 event per refused guest until re-armed
   * - Refused-group logic in the banks
     - 135
     - 32
     - Marks, reason 3 responses
   * - Wider root-port queue
     - 81
     - 152
     - Quota closes held like ring-full closes
   * - Mark-list and R17 compares
     - 144
     - 32
     - Refused groups stay refused, R17
   * - Limit in the ring pointer word
     - 55
     - 99
     - The limit in a ring read and in the compare
   * - Close kinds, CNT_QUOTA, operation 8
     - 66
     - 75
     - Counters, the quota write

Most of it is the 1,536 count flops (448 um2), their decrement port and the
inferred gates that every count needs, which the specification asks for. The
study ruled out sharing one adder or read multiplexer between increment and
decrement, because both can happen in every cycle at full rate, narrowing the
count or the limit, and comparing the 11-bit slot instead of the 25-bit tag,
which is not exact once an entry has been freed. The one smaller structure
that gives the same behaviour at the ports, the close-queue compare shared
between the mark list and the R17 check through a register, is now in the
drop (61 um2 and 844 cells less). The fix of review finding R20 then added
100 um2 for the close pool. With ICGx4 gates of up to twelve registers, run
k3 synthesized the drop at 9,140 um2, 61.0% of the core less macros, and
routed it at 79.3%. Both stay listed misses.

Worst setup path
----------------

The worst setup path of both revisions at SS is still ``fw_ready`` into the
writer's unread-word flag, twelve cells behind the input buffer. Sign-off's
report from run k2::

    Startpoint: fw_ready (input port clocked by core_clk)
    Endpoint: u_writer.unread_q$_DFF_P_
                                  0.6000    0.9835 v input external delay
         2    2.5138    0.0194    0.0452    1.0320 v input_buffer_fw_ready/Y (BUFx4_ASAP7_75t_R)
         ...
         1    0.7321    0.0128    0.0219    1.3267 v _068076_/Y (AND2x2_ASAP7_75t_SL)
                                            1.3268   data arrival time
         3    1.3984    0.0132    0.0258    1.4331 ^ clkbuf_leaf_17__016625_/Y (BUFx4_ASAP7_75t_L)
                                 -0.0300    1.4032   clock uncertainty
                                 -0.0231    1.3801   library setup time
    slack 0.053 ns

The port's budget of 600 ps outside leaves 481 ps inside once the
uncertainty is taken off, from the mean register arrival at 383.5 ps to a
capture flop that the tree reaches 50 ps earlier. The logic takes 343 ps. The
path keeps 53 ps at SS in run k2 against 52.6 ps in run r5, so the clock work
cost it nothing, and the ECO stage repairs setup to a 50 ps margin. It stays
as it is, because the frozen RTL would have to change for it, and that is
kept for a failing report.

Not checked
-----------

Run k1's clock power, hold buffers and idle power were not measured, since
its own checks were not run. Runs k0 and k1 had no whole sign-off. The
figures of runs k2 and k3 were made in place, and the clean-checkout run r6
repeats them for the release.
