Run r1: first route and first whole sign-off
============================================

The flow was taken from global placement through the clock tree, global and
detailed routing, fill and the GDS with ``make signoff`` on commit a435157,
and sign-off then ran whole on the result (both modes, every corner, eight
jobs). Every stage reads the database of the one before and runs in its own
session on eight pinned cores. The layout took about four minutes from the
placed database to the GDS, and sign-off took 20 minutes in up to 11 GB.
Three more runs followed on the fixes that the first one called for; they are
described under Sign-off.

Results
-------

Slack is in ps, from the flow's own timer with both corners loaded. The clock
tree and global route rows price wires by estimate, the last two by the
router's extraction. These are the figures of the first run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Hold cells added
   * - Placement, ideal clocks
     - +67.4
     - -6.8
     -
     -
     -
   * - Clock tree, repaired
     - +33.7
     - +34.3
     - +255.5
     - +15.0
     - 2,547 (169 um2)
   * - Global route, repaired
     - +40.4
     - +33.5
     - +245.9
     - +11.6
     - 3,170
   * - Detailed route, extracted
     - +33.6
     - +29.5
     - +241.0
     - +9.2
     - 1,038
   * - Final, extracted
     - +33.5
     - +34.2
     - +240.9
     - +11.2
     -

TNS is 0 at every stage after placement. The global route has no overflow, and
the router and the final check leave no violation. The layout has 61,402
cells of 10,067 um2 besides fill and taps, against 45,279 cells of 7,504 um2
from synthesis. The 6,777 hold cells take 423 um2, 5.6% of the synthesized
area, well inside the 10% that the specification allows. Design area is
27,497 um2, 85% of the core with the macros.

The clock tree has 350 to 370 ps of insertion on core_clk at SS by its own
estimate and 5 to 19 ps of skew per tree. The 27 root gates stand in two rows
under the clock pins, and the tree builder brought every gated branch within
20 ps of the latest one, so no branch needed a pad after its gate. Each macro
has a BUFx12 of its own, fed from the branch net that brings it nearest 40 ps
ahead of the branch's registers. On extracted wires at SS (midway between
early and late) the registers arrive at 336 to 388 ps and the macros at 307
to 342 ps, a spread of 81 ps. At FF the spread is 60 ps.

The worst setup path at SS runs from cq_valid to a response skid flop. It
carries four hold cells (180 ps), which the port's zero minimum delay against
the mean clock arrival asked for, and meets by 33.5 ps. The other late paths
start at ports too (fw_ready into the writer). Hold at FF is worst at the
scan inputs.

Causes and fixes
----------------

The first detailed route found no access to 3,156 pins of the 22 register
file macros: their rows stood 12 nm off the M4 track pitch. The macro rows
now rise to the next multiple of 48 nm. The route that followed left 1,655
violations, 780 of them where vias on M5 tracks inside the pins of four
mirrored tracker columns crowded the macros' M4 obstruction. Each tracker
pair now moves right until an M5 track runs along its pin edge, and those
violations went away.

The congestion report put 9% of the die above what detailed routing can fill,
at worst 135% at the forward map's pin channel, and the violations that were
left (1,313) lay over the map macros on M6 and in the western tracker
channels. Keeping a tenth of every layer free in global routing spread the
routes. Of the 100 gcell edges that still pass the reduced capacity, all have
free tracks and most lie in the western tracker channels. The router ends a
call after four rounds that leave violations, so the route takes a second
call, which goes on from the first one's wires.

.. list-table::
   :header-rows: 1

   * - Global route
     - Die above 100%
     - Violations after the first call
     - After the second
   * - Full capacity
     - 9%
     - 1,313
     - not run
   * - A tenth of each layer kept free
     - 8%
     - 550
     - 0

The routed clock spreads further than its estimate, so the hold repair is run
once more on extracted wires, with the constraints read again so that the port
budgets follow the routed tree. That took 1,038 hold cells and one more
incremental route. The first final report showed -53 ps of hold at the
ports, which was false: the router's extraction reaches the timer only through
a SPEF, so the timer had no wires at all. The routing and final stages now
write and read the SPEF and read the constraints after it.

.. image:: prq_route.png
   :width: 360

The picture is the routed layout of run r1 without the supply grid and the
fill. M5 wires crowd the map channels and run on over the map macros, which
shows where the congestion came from.

Sign-off
--------

The run ended in SIGNOFF FAIL, with these lines among others::

    PASS  slack        39 of 39 items passed, 207 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  clocks       16 of 16 items passed, 722 s
    FAIL  electrical   10 of 13 items passed, 203 s
            fail slew/func/SS: 35 pins over; worst u_csr.u_regs.wdata_q[12]$_DFFE_PP_/SE 0.3451 ns (at most 0.32), ...
            fail port_buffers: 7 ports meet logic with no buffer or pad between: core_rst_n, evt_ready, fw_ready, pr_valid, reg_req and 2 more
    FAIL  ir           1 of 2 items passed, 757 s
            fail drop/VDD: 7.1379 % (at most 3), 50 mV at hold15032 (189.108, 160.65)
    FAIL  drc          3 of 4 items passed, 921 s
            fail rule/M6.W.2: 116 of 'Max. vertical width of M6 : 640nm' at (172.29, 141.40) in prq, ...
    SIGNOFF FAIL prq (not signed off): 24 passed; failed: structure, ir, drc, electrical, record; ...

Sign-off's own timing agrees with the flow's to 6 ps: setup +39.3 ps at SS
and hold +11.6 ps at FF, with 356 ps of mean insertion on core_clk at SS,
55 ps of clock skew, 17 ps of port skew and 35 ps of clock slew. Power is
130 mW on the bench workload, 118 mW of it in the macros.

Five checks failed. The final netlist has 189 constant outputs and 67 unread
inputs (the upper evt_data and cq_data bits among them), and none is listed
as allowed yet. The VDD grid drops 7.1% at the north edge, against 3%. The
DRC deck, run on 72 of the 357 windows, marks 116 M6 shapes taller than
640 nm; they are the M6 pads of the macro grid's stacks from M5 to M8, as
tall as the M8 straps. No figures are recorded in runs/signoff.csv yet. The
slew misses are on the scan_en tree, which the flow's repairs passed over
because the constraints hold scan_en at 0, and the seven inputs had lost
their buffers in the repairs at placement.

After the run the clock tree stage puts a buffer back at each input that
meets logic and repairs the scan_en tree with its case analysis lifted. Two
more runs were stopped once their electrical check had failed, since the rest
stood as in the first. In the second, 21 pins behind three hold cells on long
wires broke the slew limit (up to 0.53 ns at SS), so the routing stage now
repairs slew and load after each hold repair. In the third, the scan_en tree
was over the limit again (18 pins, 0.348 ns), because the repairs in routing
still ran with scan_en held at 0. They now lift its case analysis too, and
the flow's final report lifts it as well, so that it shows these pins. That
costs setup on the port paths: +13.6 ps at SS by the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Electrical
   * - First
     - a435157
     - 35 scan_en pins over the slew limit, 7 inputs without a buffer
   * - Second, stopped
     - df7f657
     - 21 pins behind hold cells over the slew limit
   * - Third, stopped
     - 6b781aa
     - 18 scan_en pins over the slew limit
   * - Fourth
     - 2a574d5
     - passed

The fourth run passed every check but structure, ir and drc, whose items
stand as in the first::

    PASS  electrical   13 of 13 items passed, 185 s
    PASS  slack        39 of 39 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 558 s
    FAIL  ir           1 of 2 items passed, 808 s
            fail drop/VDD: 7.165 % (at most 3), 50.2 mV at hold15236 (189.108, 160.65)
    FAIL  drc          3 of 4 items passed, 808 s
            fail rule/M6.W.2: 123 of 'Max. vertical width of M6 : 640nm' at (172.29, 141.40) in prq, ...
    SIGNOFF FAIL prq (not signed off): 25 passed; failed: structure, ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read +20.9 ps of setup at SS and +12.6 ps of hold at FF there, with
44 ps of clock skew, 18 ps of port skew and 27 ps of clock slew. The layout
has 61,266 cells of 10,052 um2, of which 6,573 hold cells take 411 um2, and the
clock spread at SS on the flow's extraction is 71 ps. The run was made with
``--record``, and its figures are now the committed record. The 189 constant
outputs and 67 unread inputs are the reserved bits of the interface and are
listed as allowed since commit 8b0c174, after which the structure check
passed on its own. The ir and drc items stand in the pending list. The whole
run was not repeated after these entries.

Own checks
----------

Our own checks ran on this layout at commit 5e201de, after the final stage had
been run again to write its netlist, with sign-off's extraction of each
corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - core_clk skew with macros, SS and FF
     - 77.8 ps, 56.3 ps
     - 80 ps
   * - Hold cells
     - 6,573 cells, 4.1% of cell area, 0.08 a macro input pin
     - 10%
   * - SLVT share
     - 1.0%
     - 35%
   * - Flops behind a clock gate
     - 98.9%, all 52 macro clock pins gated
     - 90%
   * - Scan shift, 32 chains
     - no chain broken
     - none
   * - Outputs known after minimum reset, RTL and netlist
     - no unknown sample
     - none
   * - Idle standard-cell power
     - 3.0% (0.79 mW against 26.0 mW)
     - 15%
   * - Utilization of the core less macros
     - 68.2%
     - 65% expected (pending)

The clock-pin slew check does not apply, since neither mode's constraints
limit slew on clock paths.

IR drop
-------

The voltages that sign-off wrote for every VDD pin show where the 7.2% comes
from. In 20 um tiles the worst drop stays under 15 mV everywhere but in the
top band, and there it is one rail: the VDD rail of the topmost row, which
lies on the core's north edge (y = 160.65 um). Its drop rises from 0.6 mV at
the west end to 50.2 mV at the east end, so it is fed from one end along its
own length and not through the M7 stacks that it crosses. The rail is half
outside the die, and the stacks have no via onto it. The fix belongs in the
power grid or the row layout (a rail that ends inside the core, or an
extra connection at the edge) and was not tried in this run.

Not checked
-----------

The 80 ps skew aim is measured on the flow's own extraction, not by sign-off.
It was missed at SS by 1 ps in the first run and met with 71 ps in the
fourth. The macros' early clocks were not tried against
a tree without them, so the hold cells they saved are not counted. The grid
and the macro grid's stacks come from the floorplan stage and were not
changed here.
