Jablonec-PRQ integration notes
==============================

Jablonec-PRQ is the page-request queue router of the IOMMU, one per I/O
quadrant. It is delivered as one flat ASAP7 hard block of 200.772 x 160.650 um
with 30 SRAM macros inside, clocked by core_clk at 0.9 GHz and reg_clk at
200 MHz. It comes in two revisions on the same outline and pin order, the
base and the final drop, which adds per-guest quotas of open page groups.
Either can stand in the same place of the quadrant. A 1.0 GHz grade of the
base takes the same place, and an eight-bank derivative of the base has a
smaller outline of its own (see their sections below).

Outline and pins
----------------

The die and the core are the same rectangle, 200.772 um wide and 160.650 um
tall. The south edge abuts the quadrant's PHY and has no signal pin. Every
other interface keeps one edge, with its bits spread evenly in bus order.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Ports, in order
     - Layers
   * - West, above the map macros
     - pr_valid, pr_ready, pr_data, rp_valid, rp_ready, rp_data
     - M4, M6
   * - East, beside the forward map
     - cq_valid, cq_ready, cq_data
     - M6
   * - East, beside the staging macros and above them
     - fw_valid, fw_ready, fw_addr, fw_data
     - M6, and M4 above the staging macros
   * - North
     - scan_in, test_mode, scan_en, reg_req, reg_write, reg_addr, reg_wdata,
       core_rst_n, core_clk, reg_clk, reg_rst_n, reg_ack, reg_rdata,
       evt_valid, evt_ready, evt_data, scan_out
     - M5, M7
   * - South
     - none
     -

Pins alternate between the two layers of their edge. Beside a macro that
stands flush with the edge only the upper layer is used, because the macros
block M1 to M4. Inside the block signals are routed on M2 to M7 and clocks on
M4 to M7, and M8 and M9 carry the supply mesh.

Every input is captured by a flop and every output is driven by a flop, as
the Jablonec-PRQ interface document (Ports) gives. test_mode and scan_en must
be tied to 0 in functional use.

Clocks
------

The two clocks are asynchronous to each other. Every crossing between them
passes a two-stage synchronizer, a held word behind a synchronized toggle or
the Gray-coded event FIFO, so the quadrant needs no relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
   * - core_clk
     - 1.111 ns (0.9 GHz)
     - 10 ns (100 MHz)
     - 30 ps and 8 ps
   * - reg_clk
     - 5.0 ns (200 MHz)
     - 10 ns (100 MHz)
     - 30 ps and 8 ps

Timing is derated by 5% on cells and wires (early 0.95, late 1.05) and by 10%
on the macros. Paths between the clocks are bounded to 1.111 ns without
clock latency and have no hold check, in both modes. Within core_clk the skew
over all sinks, macro clock pins included, must stay within 80 ps at SS and
at FF. Skew and slack are in the results table below.

Resets
------

core_rst_n and reg_rst_n are active low and can be asserted at any time, alone
or together, without regard to either clock. Each is synchronized into both
domains by synchronizers that assert at once and release after two edges of
their clock. Each must be held low for at least 4 reg_clk cycles (20 ns, 18
core_clk cycles), which covers the synchronizers of both domains, the root
clock gate enables and three reg_clk edges for the register side.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n alone
     - Clears every core pipeline, queue and counter, arms every event pair,
       and clears the core side of both crossings. The register side waits,
       so an access in progress is carried out once the core is out of reset
       and its sweep has ended. After the release the block clears every map,
       tracker and ring word in 256 core_clk cycles, counted from the release
       of the synchronized reset, with ``pr_ready`` and ``cq_ready`` at 0. The
       register file keeps its contents.
   * - reg_rst_n alone
     - Clears the register file, the register port and the register side of
       both crossings. An access in progress is abandoned without an
       acknowledge. Core tables, counters and traffic run on. Events raised
       meanwhile are dropped and counted, and their pairs stay armed.
       Software must still re-arm every event pair afterwards, because
       events that were still queued are lost with their pairs disarmed
       (Jablonec-PRQ interface, Event record).
   * - both
     - Both of the above.

The ports stop while the logic behind them is in reset. ``pr_ready`` and
``cq_ready`` are 0 from the first core_clk edge of a core reset until the
sweep has ended. A beat taken at that edge is cleared with the pipeline.
``fw_valid`` and ``rp_valid`` are 0 from the fourth core_clk edge of a core
reset, and ``evt_valid`` from the fourth reg_clk edge of either reset. While
test_mode is 1 the synchronized resets are held inactive, so a reset pulse
leaves the block alone, and raising test_mode during a reset releases the
block at once.

Port timing
-----------

Each port has a budget outside the block, which is the same for input and
output. The budgets count from the clock edge as it arrives at the block's
registers, not at the clock pin. Once the clock tree is built, each mode's
constraints take as reference the register clock pin whose arrival lies
closest to the mean of its domain's registers, with macros and clock gates
left out. An input must therefore settle at its pin no later than its budget
after that arrival, and an output reaches its pin early enough to leave the
quadrant its budget before the next arrival. The minimum of every budget is
0.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - pr_valid, pr_data, rp_ready in, pr_ready, rp_valid, rp_data out
     - core_clk
     - 450 ps
     - 4.0 ns
   * - fw_ready in, fw_valid, fw_addr, fw_data out
     - core_clk
     - 600 ps
     - 4.0 ns
   * - cq_valid, cq_data in, cq_ready out
     - core_clk
     - 500 ps
     - 4.0 ns
   * - reg_req, reg_write, reg_addr, reg_wdata, evt_ready in, reg_ack,
       reg_rdata, evt_valid, evt_data out
     - reg_clk
     - 2.0 ns
     - 4.0 ns
   * - scan_in[30:0], scan_out[30:0]
     - core_clk
     - 444 ps (40% of the period)
     - 4.0 ns (40%)
   * - scan_in[31], scan_out[31]
     - reg_clk
     - 2.0 ns (40%)
     - 4.0 ns (40%)
   * - core_rst_n, reg_rst_n
     - none
     - 1.111 ns from the pin, no hold or removal check
     - as functional
   * - scan_en, test_mode
     - none
     - held at 0, not timed
     - held at 1, not timed

Every input is taken as driven by a BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF, in both modes. The Liberty views are written without the
driving cell, because the quadrant's own drivers take its place, and with the
5 fF load. The Liberty views carry the block's clock insertion delay in their
arcs. In run r6 the mean clock arrival at the registers was:

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - core_clk
     - Base
     - 357.2 ps
     - 261.0 ps
     - 206.5 ps
   * - core_clk
     - Final drop
     - 340.8 ps
     - 248.4 ps
     - 196.1 ps
   * - reg_clk
     - Base
     - 251.2 ps
     - 186.3 ps
     - 149.4 ps
   * - reg_clk
     - Final drop
     - 237.3 ps
     - 174.2 ps
     - 138.1 ps

Scan
----

In shift mode scan_en and test_mode are 1 and both clocks run at 100 MHz.
Chains 0 to 30 are on core_clk and chain 31 on reg_clk, so no chain mixes
clocks and none needs a lockup latch. No chain may hold more than 600 flops.
The scan flop has only an inverted output, so every flop stores the inverse
of its scan input, and buffers or inverters can stand between two flops. The
polarity of each chain must therefore be taken from the netlist of the
revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Chains
     - Flops in the chains
     - Flops in one chain
   * - Base
     - 32
     - 14,156 (r6)
     - 416 to 444 (r6)
   * - Final drop
     - 32
     - 16,988 (r6)
     - 420 to 535 (r6)
   * - 1.0 GHz grade
     - 32
     - 14,161 (r12)
     - 420 to 444 (r12)

Our own shift simulation of run r6 passed through all 32 chains of each
revision's final netlist.

The five ``EVT_MASK`` flops of the changed base are plain spare flops and stand
outside the chains, so the scan test neither sets nor reads them. Counted on
the changed base's netlist (run r11's layout) with the five flops taken as
uncontrollable and unobservable, and the tie cells and free spares left out,
119 stuck-at faults become unobservable (the write side of the mask: the
flops' D and CLK pins, their load-or-hold, reset and hold cells and the
write decode) and 94 uncontrollable (the mask bits, their buffers, and one
value of the three gated event-valid terms). These 213 faults are 0.048% of
the 445,202 counted, a lower bound. Up to 647 more need a known mask value at
a gate on their way to a chain, in the read-back select, the address decode
and the event-valid terms, which gives an upper bound of 860 faults (0.193%).
Both bounds are structural, with no pattern generator run. The 1.0 GHz grade
has spare scan flops, which a metal change can join to a chain (Jablonec-PRQ
floorplan, Spares of the 1.0 GHz grade).

Power
-----

VDD and VSS are the M9 straps of the supply mesh. The grid is the same in
both revisions.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - VDD and VSS rails in every row (the row along the north edge is left
       out)
     -
     - 0.27 um rows
   * - M5
     - Straps over the M4 supply pins of every macro
     -
     -
   * - M7
     - Straps, joined to the rails by via stacks
     - 0.544 um
     - 21.6 um
   * - M8
     - Mesh
     - 1.6 um
     - 10.8 um
   * - M9
     - Mesh, the block's VDD and VSS pins
     - 1.6 um
     - 21.6 um

The sign-off's static IR drop analysis feeds the block at its M9 pin shapes
with ideal supplies (run r2), so the quadrant's grid adds its own drop and
must share the budget between the levels. The limit is 3% on each rail. The
macros are taken at their estimated power:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power taken for the IR drop
   * - fakeram_256x128 (reverse and forward map)
     - 8
     - 3.0 mW each
   * - fakeregfile_128x64 (tracker banks, ring base and pointers)
     - 18
     - 1.5 mW each
   * - fakeregfile_64x64 (descriptor staging)
     - 4
     - 1.5 mW each

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - Final drop
   * - Static drop on VDD
     - 3%
     - 2.47% (r6), 17.3 mV at staging macro 3
     - 2.46% (r6), 17.2 mV at staging macro 3
   * - Static drop on VSS
     - 3%
     - 1.73% (r6)
     - 1.22% (r6)
   * - Power on the bench workload at TT
     - none
     - 127.9 mW (r6), 118.1 mW of it in the macros
     - 128.8 mW (r6), 117.9 mW of it in the macros
   * - Idle standard-cell power, share of full load
     - 15%
     - 3.9% (r6)
     - 3.2% (r6)

When no traffic arrives the root clock gates stop nearly all of the clock,
so the idle standard-cell power stays a small share of full load.

Sign-off results
----------------

Both revisions ended in SIGNOFF PASS in run r6, which built them from a clean
checkout, and both were timed in both modes at every corner. The release runs
judged the same build (Release 1.0 in the README).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - Final drop
   * - core_clk setup slack at SS
     - >= 0
     - +53.3 ps (r6)
     - +52.9 ps (r6)
   * - Hold slack at FF
     - >= 0
     - +12.6 ps (r6)
     - +12.4 ps (r6)
   * - core_clk skew at SS and FF, macros included
     - 80 ps
     - 58.3 and 35.2 ps (r6)
     - 57.6 and 47.4 ps (r6)
   * - Ready after a core reset
     - none
     - 259 core cycles (r6)
     - 259 core cycles (r6)
   * - Synthesized cells
     - none
     - 44,479 (r6)
     - 55,924 (r6)
   * - Placed and routed cell area
     - none
     - 9,457.9 um2 (r6)
     - 11,665.0 um2 (r6)
   * - Judged DRC markers
     - 0
     - 0 (r6)
     - 0 (r6)

The worst setup path of both revisions runs from ``fw_ready`` into the
writer's unread-word flag (r6). The base's worst hold path is a scan shift
path between two ingest registers, and the final drop's a ring register into
the ring base macro (r6). The DRC deck ran on 72 of the die's 357 windows
(r6).

Revisions
---------

Software tells the revisions apart by the ``ID`` register. The final drop's
additions (``CNT_QUOTA``, the quota write, the limit and count in a ring
read, and event cause 5) are given in the Jablonec-PRQ interface document,
Final drop.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final drop
     - 1.0 GHz grade
   * - ``ID``
     - 0x5052_5130
     - 0x5052_5131
     - 0x5052_5130
   * - RTL
     - ``rtl/`` at commit 24129ff, with ``EVT_MASK`` from
       ``eco/evt_mask_rtl.patch``
     - the base with the patches in ``eco/``, and the late changes in
       ``eco/late/``
     - the base's, with ``EVT_MASK``
   * - Layout
     - the first stepping in ``build/flow``, changed in metal to
       ``build/evt/flow``
     - ``build/final/flow``, changed late to ``build/final_late/flow``
     - ``build/grade/flow``, after the slew stage ``build/grade_slew/flow``
   * - Sign-off configuration
     - ``signoff/prq.toml``
     - ``signoff/prq_final.toml``
     - ``signoff/prq_1ghz.toml``
   * - Views
     - ``make metal-views``, to ``build/evt/views``
     - ``make final-views``, to ``build/final_late/views``
     - ``make grade-views``, to ``build/grade_slew/views``

The final drop is laid out by the same floorplan, grid and flow scripts as the
base. Its sign-off configuration holds it to the base's layout through its
frozen table, which compares the ports, pins, pin order and outline of the
final drop's layout with the base's final DEF. Run r6 passed that check
(4 of 4 items), as runs r5 and f2 did, so the two revisions share one outline, one
set of ports and pins and one pin order. The check compares against whatever
base layout stands in ``build/flow``, so a release must sign off the final
drop against the base layout that it hands off.

To swap one revision for the other, the quadrant replaces the block's whole
set of views with the other revision's set. Its floorplan, its routing to the
pins and the constraints stay as they are, because both revisions use the same
two SDC files. The GDS, netlist, SPEF and Liberty views differ and must be
swapped together.

Findings R17 to R20 of the Jablonec-PRQ design review are fixed in the
final drop of run r6.

The 1.0 GHz grade
-----------------

Quadrants whose fabric runs core_clk at 1.000 ns take the 1.0 GHz grade of
the base. It has the base's function and register map, ``EVT_MASK``
included, and its ``ID`` (0x5052_5130), and it fits the same place in the
quadrant: the outline, ports, pins and pin order are the first stepping's,
which its sign-off checks against the first stepping's DEF (run r12, 4 of 4
items). The quadrant swaps in the grade's whole set of views, built by ``make
grade-views`` to ``build/grade_slew/views`` from the layout after the slew
stage in ``build/grade_slew/flow``, with its own constraints
(``constraints/prq_1ghz_func.sdc`` and ``prq_1ghz_shift.sdc``).

The quadrant must give the grade the following:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - At 1.0 GHz
   * - core_clk
     - 1.000 ns, 30 ps setup and 8 ps hold uncertainty, 5% derate, as the
       block's constraints state
   * - reg_clk and scan shift
     - 5.0 ns and 10 ns, as in the base
   * - Port budgets
     - the base's absolute times: 450 ps on pr\_ and rp\_, 600 ps on fw\_,
       500 ps on cq\_, 2.0 ns on reg\_ and evt\_, each counted from the mean
       clock arrival at the block's registers of its clock, which for
       core_clk is 349.6 ps at SS, 258.7 ps at TT and 206.8 ps at FF in run
       r12 (reg_clk 258.7, 192.6 and 155.2 ps)
   * - Clock crossings and resets
     - bounded to 1.0 ns without clock latency in both modes, no hold check
   * - Reset
     - each reset held low for at least 4 reg_clk cycles, which are 20
       core_clk cycles at 1.0 GHz, and the sweep's 256 cycles after the
       release
   * - Power
     - 139.4 mW on the bench's workload at TT (estimate, run r12), with the
       macro power estimates of the grade's limits (3.34 mW for a 256x128
       macro, 1.67 mW for a 128x64 or 64x64), and a static drop of 2.68% on
       VDD and 1.86% on VSS over the block's M9 pins

The grade leaves the quadrant less of each core_clk port path than the base,
111 ps less inside the block for the same budget, so a quadrant that moves
from the base to the grade keeps its own budgets and must meet them at the
faster clock. The grade's tightest ports are ``fw_ready`` (+37.3 ps setup at
SS and +4.3 ps hold at FF in run r12) and ``cq_valid``. The grade's spare
flops are scan flops, so a metal change to the grade can join a new register
to a scan chain (Jablonec-PRQ floorplan, Spares of the 1.0 GHz grade).

The eight-bank derivative
-------------------------

Quadrants of smaller server parts take the eight-bank derivative. It has the
shipping base's function and register map, ``EVT_MASK`` included, and its
``ID`` (0x5052_5130), with half the tracker (Jablonec-PRQ specification,
Eight-bank derivative). Software cannot tell it from the base by a register,
and needs nothing different, since the tracker's size shows only in how often
two live groups meet on one entry. A quadrant that must know which block it
holds has to record that itself.

The derivative is a smaller block, not a drop-in for the base. The quadrant
must give it the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Eight-bank derivative
   * - Outline
     - 183.924 x 147.150 um, die and core the same rectangle (the base's is
       200.772 x 160.650 um)
   * - Pins
     - the base's ports on the same edges in the same order and on the same
       layers, placed by the same rules on the shorter edges: 196 on the west
       edge from 86.2 to 145.0 um, 98 cq\_ pins on the east edge from 2.4 to
       81.6 um and 322 fw\_ pins from 86.1 to 145.0 um, 219 on the north edge
       from 2.4 to 181.5 um, none on the south edge (Jablonec-PRQ floorplan,
       The eight-bank derivative). The quadrant's wires must reach the fw\_
       pins at 0.128 um on M6 where they are closest
   * - Supply
     - nine VDD and nine VSS straps on M9, 1.6 um wide at a 21.6 um pitch from
       5.4 um, which are the block's supply pins
   * - core_clk, reg_clk, scan shift
     - 1.111 ns, 5.0 ns and 10 ns with the base's uncertainties and derate
   * - Port budgets
     - the base's, each counted from the mean clock arrival at the block's
       registers of its clock, which for core_clk is 332.9 ps at SS, 244.0 ps
       at TT and 193.5 ps at FF in run e2 (reg_clk 225.2, 165.3 and 131.3 ps)
   * - Resets and crossings
     - as the base
   * - Power
     - 96.1 mW on the bench's workload at TT (estimate, run e2), with the
       macro power of the specification, and a static drop of 1.17% on VDD
       and 1.70% on VSS over the block's M9 pins

The derivative's clock arrives about 17 ps earlier at SS than the base's
(349.6 ps in run r12), because its tree is smaller, so a quadrant that moves
from the base to the derivative must balance its own clock for the new
latency. The views are built by ``make bank8-views`` to
``build/bank8_slew/views`` from the layout after the slew stage in
``build/bank8_slew/flow``, and read back like the others.

The derivative's final drop, with the per-guest quotas, replaces the
derivative in the same place of the smaller quadrant, as the base's drop
replaces the base. Its outline is the derivative's, 183.924 x 147.150 um, and
its ports and pins are the derivative's, position for position, so the
quadrant's outline and wiring hold both revisions (Jablonec-PRQ floorplan,
The eight-bank final drop). Its sign-off holds it to that outline and those
pins. The drop's cells take 62.6% of the rows less macros synthesized and
80.4% routed (run e3), over our own bounds, as in the base's drop, and it
routes with no violation and meets timing. Its other figures for the
quadrant:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative's final drop (run e3)
   * - Port budgets
     - the base's, counted from the mean core_clk arrival at its registers,
       349.1 ps at SS, 254.7 ps at TT and 201.4 ps at FF (reg_clk 216.0,
       158.8 and 126.1 ps), about 16 ps later than the derivative's at SS
   * - Power
     - 97.2 mW on the bench's workload at TT (estimate), and a static drop of
       1.16% on VDD and 1.05% on VSS over the block's M9 pins
   * - Views
     - ``make bank8-final-views`` to ``build/bank8_final_late/views``, read
       back at SS, TT and FF

Late changes
------------

Since release 1.6 both final drops ship their routed layouts with the late
changes made in place (Jablonec-PRQ floorplan, Late changes), so the views,
netlists and SPEF of the final drop and of the eight-bank final drop come from
``build/final_late`` and ``build/bank8_final_late``. The first late change
shrinks the close pool to 15 entries (Jablonec-PRQ design review, H1). No port,
pin, register map or timing budget changes. Synthesis of the changed RTL
left the response skid buffer's 56 flops without their five clock gates. The
layout keeps the gates on their leaves of the tree with their enable,
``cq_valid``, so those flops are gated as before.

Metal-only changes
------------------

The base ships as a first stepping whose base layers are frozen. Its layout
(``build/flow``) carries 103 clusters of spare cells, every input tied low and
every output open (Jablonec-PRQ floorplan, Spare cells). ``EVT_MASK`` was the
first change made in metal, and the base that is handed off is that layout
with the change (``build/evt/flow``). The next change follows the same
procedure:

#. Write the change as a patch on the first stepping's RTL in ``eco/``, as
   ``eco/evt_mask_rtl.patch`` is, in a form that spare cells can build. Each
   new register must sit on the free-running clock or on a clock that its
   spares can reach, and its inputs must come from existing registers or
   from nets that registers drive directly.
#. Add cases from the reference model to ``tests/cases/`` and show them
   failing on the old RTL.
#. Write the gates of the change in ``flow/metal_eco.tcl`` as a list of
   cells, each with its master and the source of every input pin. Sources
   name registers by their RTL names (the output or the net on the D pin), a
   free-running leaf of core_clk, the core reset tree or another new cell,
   so the script finds its points by query on any layout of the same RTL.
   It takes, for each cell, the free spare of its kind nearest the registers
   it joins, clears the spare's dont_touch, moves its pins off the tie net,
   destroys the wires of every net whose pins changed and routes only those.
#. Check the report (``7_eco_summary.txt``, ``7_eco_timing.txt`` and the
   worst paths through the new cells at SS and FF). A path that misses hold
   takes the nearest free HB1xp67, and a long or heavily loaded net an INVx2
   or BUFx2 in front of it.
#. Sign off the changed layout with ``[frozen]`` keeping ``base_layers`` and
   ``placement`` against the first stepping's final DEF, and ``files.synth``
   set to the synthesis of the changed RTL, so that equivalence and the RTL
   comparison judge the change.

A weak spare (the NAND2xp5, NOR2xp33 and NOR3xp33) should drive one nearby
load. In the first try of ``EVT_MASK`` a NOR2xp33 drove the write select to
five bits over about 60 um and missed setup by 215 ps at SS, so the select now
goes through two INVx2. A spare flop's own output reached 332 ps of slew at
the event core, about 90 um away, over the 320 ps limit, so each mask bit now
goes there through a BUFx2. The free-running leaves of core_clk near the register
agent arrive about 40 ps after the agent's gated leaf at FF, so each new mask
bit has an HB1xp67 in front of its D pin.

After ``EVT_MASK`` (run r11) the clusters around the register agent (x 120 to
155 um, y 30 to 140 um) and at the event core's input registers (x 165 to
185 um, y 135 um) have given up 55 spares. Every kind still has at least 98
free spares. The free NAND2xp5, NOR2xp33, NOR3xp33, AO22x1 and DFFHQNx1 still
lie within 20 um of every standard cell, but around the register agent
(x 135 to 137 um, y 70 to 80 um) the nearest free AND2x2, AOI22xp5, HB1xp67
and BUFx2 are 24 to 25 um away and the nearest free INVx2 31.6 um. A next
change there should expect about 10 ps more wire at SS on those cells.

Hand-off views
--------------

``make metal-views`` writes the base's views to ``build/evt/views`` from the
changed layout in ``build/evt/flow``, and ``make final-views`` writes the final
drop's to ``build/final_late/views`` from its layout with the late changes in
``build/final_late/flow`` (Jablonec-PRQ floorplan, Late changes). ``make views`` still writes the first stepping's views to
``build/views``, which only a stepping without ``EVT_MASK`` would use. The file
names are the same in every folder.

.. list-table::
   :header-rows: 1
   :widths: 25 22 53

   * - View
     - File
     - Written
   * - Layout
     - ``prq.gds``
     - A copy of the final GDS, merged by KLayout with the kit's cells. The
       macros have no layout, so their cells are empty.
   * - Abstract
     - ``prq.lef``
     - By the layout tool from the final layout, in the SS session.
   * - Timing models
     - ``prq_SS.lib``, ``prq_TT.lib``, ``prq_FF.lib``
     - By the layout tool, each corner in a session of its own with only
       that corner's libraries loaded. Each is written from the functional
       constraints without the driving cells, with propagated clocks and
       the final layout's SPEF.
   * - Netlist
     - ``prq.v``
     - From the final layout, without tap and filler cells, in the SS session.
   * - Parasitics
     - ``prq.spef``
     - A copy of the final layout's SPEF.
   * - Constraints
     - ``prq_func.sdc``, ``prq_shift.sdc``
     - Each mode's constraints as the layout tool reads them on the final
       layout, driving cells included, written out with the reference
       register of every port budget named.

One corner is loaded in each session because with several loaded the fast
model takes the slow corner's clock-to-output delays, which would hide hold
misses at the top level. The three sessions read the same SPEF, and the
timing models cover the functional mode only. The block's own constraint files
take their port references from a helper of the sign-off installation, so the
views hold copies written out on the final layout, which any timer can read.

Read-back of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` and the views targets of every configuration end by reading
the SS, TT and FF models back at a top level. The top is a generated netlist that holds the block as
its one instance, with every port wired to a top port of the same name. Each
corner has a session of its own, which reads ``prq.lef`` and that corner's
Liberty view, and beside it a flat session times the final layout with the
SPEF that the views were written from. Both read the block's functional
constraints, so the budgets, the BUFx4 drivers on every input (the clocks
too), the 5 fF loads and the derates are the same on both sides. The
comparison writes ``prq_readback.txt`` into the views folder. It fails the
target where a port that the block times has no arc in the model, or the
other way round, and where the worst slack of a port group differs by more
than its tolerance. The groups are those of the table in Port timing, with
inputs and outputs apart, and each is compared for setup at SS and TT and for
hold at TT and FF. Neither check is at its worst at TT, but a top level may
time either one with the TT model, and a fault in its arcs would otherwise go
unseen. That makes 50 group rows, 13 for setup at each of SS and TT and 12 for
hold at each of TT and FF, since the resets have a setup bound only. The
read-back fails where a corner's model or report is missing, where a report
line cannot be read or comes from another corner, and where a group row is
missing. It failed on a TT model with ``fw_ready``'s arcs removed and on one
with ``cq_ready``'s delays 5 ps shorter. On the 1.0 GHz grade's layout of run
r12, the TT rows differed from the flat block by at most 0.7 ps on outputs,
9.0 ps for setup and 7.5 ps for hold on inputs (both on the scan inputs of
reg_clk) and 7.1 ps on the resets, each within its tolerance.

The models start every arc at the block's clock pin and carry the clock tree
inside, while the budgets count from the reference register. At the top each
budget therefore counts from a virtual clock whose source latency is the
reference register's arrival in the flat layout, early and late. An input's
``-max`` delay then counts from the late arrival and its ``-min`` delay from
the early one, and an output's the other way round, as in the block. These
arrivals lie half the spread between early and late on either side of the
mean in the table above (26 and 28 ps at SS on core_clk, r6), so a quadrant
that counts its budgets from the mean has that much more slack than the
read-back shows.

The block times its outputs against the reference register, whose clock path
shares the trunk of the tree with the launching register's, and takes the
shared part off once (clock reconvergence pessimism removal). The top has no
such common path. The comparison therefore takes the flat slack without that
credit, which was worth up to 41 ps on one output at SS (r7), and the report
gives both figures.

Each group may differ by 2 ps either way, for the interpolation of the
model's tables at the top's slews and load and for their rounding to
0.01 ps. The rest of the tolerance follows what the model cannot represent:

- Input wires. The top's BUFx4 drives the pin's whole capacitance at once,
  while in the flat block the port wire's resistance hides part of it, so an
  input arrives later at the top, by at most the driver's delay there. The
  read-back measures that delay for every input and widens the group's
  tolerance by the largest, on the side that a late input moves (setup slack
  down, hold slack up). On the longest input wires (scan inputs and
  ``reg_req``, over 20 fF of pin) it reaches 47 ps at SS and 18 ps at FF,
  and those ports read up to 15.5 ps low for setup and 7.1 ps high for
  hold (r7).
- Pessimism. The model may read up to 1% of the group's clock period below
  the block (11 ps on core_clk, 50 ps on reg_clk), which costs the quadrant
  margin but hides no miss. The base's ``pr_valid``, for example, has a
  rising setup arc 20 ps above the flat path, which takes 5.3 ps off the
  west inputs (r7).
- Resets. The reset arcs hold the clock arrival of the synchronizer that
  captures them, and the top can only take the reference register's off the
  bound. The reset row therefore also allows the spread of the registers'
  early arrivals around the reference, 31 ps at SS in the base (r7).

A model that reads more than 2 ps optimistic fails, except that input hold
may also take the driver's delay. The read-back of run r7, on layouts equal
to run r6's, gave these differences (model less flat without the credit,
the largest over the groups):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final drop
   * - Outputs, setup at SS and hold at FF
     - -0.6 and -0.3 ps (r7)
     - -0.5 and -1.1 ps (r7)
   * - Inputs, setup at SS and hold at FF
     - -9.2 and +5.8 ps (r7)
     - -14.9 and +5.9 ps (r7)
   * - Resets, setup at SS
     - +3.2 ps (r7)
     - -2.8 ps (r7)
   * - Timed ports without an arc in the model
     - 0 of 575 (r7)
     - 0 of 575 (r7)

The flat sessions use the SPEF of the layout, so their slack differs from the
sign-off's, which extracts afresh, by up to 10 ps (r7). In run v1 the
read-back took about 7 s on four cores, and the whole of ``make views`` about
30 s.

The setup of pr_valid and the load on pr_ready
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In run v1 the base's west inputs read 5.3 ps low for setup at SS (220.4 ps in
the model against 225.7 ps in the flat block), and all of it comes from the
rising setup arc of ``pr_valid``. The cause is the load on ``pr_ready``. The
net that drives the ``pr_ready`` pin also feeds three gates inside the block,
and one of them, the NAND2 ``_064527_``, joins ``pr_ready`` with ``pr_valid``
on the path into ``u_ingest.skid_count_q[1]``. The timer keeps one falling
slew at that gate's output, the worse of its two inputs, so the rising edge of
``pr_ready`` sets the slew that a rising ``pr_valid`` carries on. With the
constraints' 5 fF on ``pr_ready`` that slew is 74 ps, where ``pr_valid`` alone
would give 44 ps. The more the quadrant loads ``pr_ready``, the earlier
``pr_valid`` must therefore settle.

A Liberty constraint table cannot depend on the load of another pin, so the
model writer has to choose one. It writes the setup arcs of ``pr_valid`` with
``pr_ready`` at the model's capacitance limit for that pin, 46.08 fF in all or
41.6 fF beyond the pin's own 4.47 fF, and the hold arcs with no load beyond the
pin. The constraints' 5 fF is not used there. We rebuilt every point of the
four SS tables of ``pr_valid`` within 0.03 ps by timing the writer's own
session with those loads. The arcs of the other 243 timed inputs,
``rp_ready`` and ``pr_data`` among them, agree with the same session at 5 fF
within 0.01 ps. The related pin (``core_clk``, rising), the clock tree delays
inside the arcs and the slew indices are therefore as they should be. The
indices run from 0 to 320 ps on both the clock and the data pin, because the
model is written without driving cells.

.. list-table:: Setup slack of pr_valid at SS, base of run v1 (ps)
   :header-rows: 1

   * - Case
     - Rising
     - Falling
     - Port
   * - Flat block, 5 fF on ``pr_ready`` (the constraints)
     - 240.3
     - 225.7
     - 225.7
   * - Flat block, 41.6 fF on ``pr_ready`` (the model's limit)
     - 220.2
     - 226.1
     - 220.2
   * - Model at the top, 5 fF on ``pr_ready``
     - 220.4
     - 226.3
     - 220.4

The model is the flat block with ``pr_ready`` loaded to its limit, 0.2 ps
apart, which is within the 2 ps allowed for the tables. At the constraints'
load the rising arc is 19.9 ps pessimistic. The falling arc barely moves with
the load (0.4 ps shorter at the limit than at 5 fF) and reads 0.6 ps
optimistic at the top. A quadrant times the port, which takes the worse edge,
and there the model is 5.3 ps pessimistic. The heavier the quadrant's load on
``pr_ready``, the smaller the pessimism, until it is gone at the limit. Hold
is not affected, because the hold tables of ``pr_valid`` agree with the
writer's session at any load on ``pr_ready`` within 0.06 ps at SS and 0.01 ps
at FF.

.. list-table:: Model less flat without the credit, by edge, run v1 (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Setup at FF
     - Hold at SS
   * - ``pr_valid``, port
     - -5.3
     - -0.2
     - -5.5
     - -0.3
   * - ``pr_valid``, rising
     - -19.9
     - -0.2
     - -5.5
     - -0.3
   * - ``pr_valid``, falling
     - +0.6
     - -0.2
     - +0.8
     - -0.3
   * - Other west inputs
     - -1.4 to +0.2
     - -0.2 to +0.9
     - -1.2 to +0.1
     - -0.3 to +1.1

Neither the model writer nor our call of it is wrong. The model holds for
every load up to the limit that it states and is exact at that limit. The
writer takes no notice of ``set_load`` or ``set_max_capacitance`` on the port.
Only a limit on the whole design moves it (with 11.52 fF the rising arc at
zero slews fell from 31.4 to 12.5 ps), and that limit would then become the
``max_capacitance`` of every output in the hand-off, which nothing in the
quadrant asks for. We therefore keep the views as they are, and the 5.3 ps
stays within the 1% of pessimism allowed above. Only the layout can remove
the gap. If the three gates behind ``pr_ready`` were fed ahead of the pin, for
example through a buffer on the pin, the quadrant's load would no longer reach
the path of ``pr_valid``.

Up to release 1.1, eleven other outputs also fed logic inside the block from
their pin net (``fw_valid``, ``rp_valid`` and ``fw_data[41]`` to
``fw_data[49]``), and those paths had no model arc. From release 1.2 the clock
tree stage puts a buffer beside the pin of every output whose net has another
load, so each output port is the only load of its net, which our own outputs
check reads on every output. The three gates behind ``pr_ready`` now hang on
the buffer's input, and the quadrant's load no longer reaches the path of
``pr_valid``. In the read-back of release 1.2's changed base, the west inputs'
setup at SS reads 219.2 ps in the model against 219.0 ps flat (+0.2 ps), and in
the final drop 178.8 against 178.5 ps.

On run r9's layouts of release 1.1 the read-back passed in both revisions,
with the base's west inputs 12.8 ps low for setup at SS (143.4 ps in the model
against 156.1 ps flat) and the final drop's within 0.3 ps there. The larger
gap in the base was not traced again, so whether ``pr_ready``'s load alone
makes it is not known.

The figures were taken on a copy of the final files of ``build/flow``. The
views rebuilt there came out the same as run v1's, byte for byte, with the
same read-back::

    make -o build/readback/flow/6_final.gds FLOW_DIR=build/readback/flow \
        VIEWS_DIR=build/readback/views views

    setup  west       in     105     220.4     225.7     225.7       -5.3   -30.0    +2.0
    READBACK PASS: 25 group rows, 0 problems

The flat rows of the first table come from the block session of the read-back
at SS, followed by ``set_load 41.6 [get_ports pr_ready]`` and
``report_checks -rise_from [get_ports pr_valid]`` (and ``-fall_from``). The
writer's session is the SS session of the views up to ``write_timing_model``,
with ``set_input_delay 0`` on the port and ``set_input_transition`` on the port
and on ``core_clk`` at each index of the table.

Estimates
---------

The SRAM macros have one typical timing view and a LEF abstract with no
layout. Sign-off uses the typical view at every corner with twice the cells'
derate and takes the macros as their LEF pins. These figures are therefore
estimates:

- Setup and hold slack on paths into and out of the macros, at SS and FF.
- The static IR drop, which takes the macros at the power in the table above.
- The power on the workload and the idle share, whose macro part is only what
  the typical view and those estimates give. The activity also comes from a
  simulation without cell delays, so glitch power is left out.
- DRC, which ran on a GDS without macro layout.

Not checked
-----------

The read-back covers the SS, TT and FF timing models in the functional mode.
It compares the worst slack of each port group, so an arc that is off but not
the worst of its group goes unseen, unless the port loses its arc altogether. The abstract's pin shapes, the netlist, the
parasitics and the written constraints are checked only through the sign-off
of the layout that they are written from.
