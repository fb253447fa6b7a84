Jablonec-PRQ floorplan
======================

Jablonec-PRQ is one flat ASAP7 block with 30 SRAM macros that fill more than
half of its core. The outline, macro places, pins and power grid are set by
the scripts in ``flow/`` from the values in ``flow/settings.tcl``, and
``flow/check_floorplan.py`` holds every placed design to the rules given here.

Outline
-------

The outline is a rectangle 1.25 times as wide as it is tall. The plan had
eight tracker banks, and the tracker bank count was set to 16 after the first
synthesis. The outline is sized so that the standard cells of the synthesis
of the full RTL with sixteen banks fill 50% of the core area less the macro
footprints. The die and the core are the same rectangle, so macros can stand
flush with the core edges.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area of the synthesis with sixteen banks (45,345 cells)
     - 7,504.8 um2
   * - Macro footprints (8 x 1,404.5, 18 x 280.9, 4 x 234.1)
     - 17,228.3 um2
   * - Core area for 50%: 7,504.8 / 0.5 + 17,228.3
     - 32,237.9 um2
   * - Width: square root of 1.25 x 32,237.9, rounded up to 3,718 sites of
       0.054 um
     - 200.772 um
   * - Height: 200.772 / 1.25, rounded up to 595 rows of 0.27 um
     - 160.650 um
   * - Core area less macros, without the north row
     - 14,971.5 um2
   * - Utilization at the base (7,504.0 um2)
     - 50.1%
   * - Utilization with 8% more logic for the final drop
     - 54.1%

Rounding went up in both directions, so the outline was never tighter than
50%. Leaving out the row along the north edge (see Power grid) took 54 um2
from the rows and moved the base to 50.1% with the first synthesis, and to
48.8% once synthesis inferred ICGx4 clock gates of up to twelve registers
(run r6). The scan flops, the scan_en tree, repair buffers and taps come on
top of the synthesized area. We expected them to bring the placed cells to
60% of the core less macros and the routed cells to 65% at most. Routed, the
cells took 68.4% in run r4, with a BUFx12 behind 1,916 of its 1,924 fine
gates.
With fewer, stronger gates that drive their registers themselves they take
64.5% (run r6), and the layout routes without overflow or violations.

The final drop keeps this outline. Its logic came out 26% larger than the
base instead of 8%, mostly in the 128 flop counts of its quotas, so its
synthesized cells take 61.0% of the core less macros and its routed cells
79.3% (run r6). The same floorplan, grid and flow still route it with no
overflow or violation and meet timing, and both figures stand as listed
misses.

Macros
------

Every macro has its pins on its left edge, on M4, and blocks M1 to M4. The
macros therefore stand in pairs around a pin channel: the left macro of each
pair is mirrored (MY), so both pin edges face the channel, and the backs of
neighbouring pairs touch. Rows keep 0.54 um from every macro edge.

The places follow the data flow. Requests enter on the west edge and look up
the reverse map, which sits in the south-west corner under the pr\_ pins.
Guest responses enter on the east edge beside the forward map in the
south-east corner. Both streams meet in the tracker, whose banks stand above
the middle of the map field, so that the crossbar reaches every bank over a
short distance. The ring tables follow the tracker to the east, and the
staging buffer of the descriptor writer stands against the east edge beside
the fw\_ pins.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Channel
   * - Reverse map, 4 x fakeram_256x128
     - Two pairs along the south edge from the south-west corner, under the
       pr\_ pins
     - 12.36 um
   * - Forward map, 4 x fakeram_256x128
     - Two pairs along the south edge to the south-east corner, beside the cq\_
       pins
     - 12.36 um
   * - Tracker banks, 16 x fakeregfile_128x64
     - Two rows of four pairs, banks 0 to 7 in the lower row 2.736 um above the
       field and banks 8 to 15 in the upper row, with a 4.32 um crossbar band
       between the rows
     - 12.96 um
   * - Ring base and pointers, 2 x fakeregfile_128x64
     - One pair east of the tracker banks, in the lower row
     - 12.96 um
   * - Descriptor staging, 4 x fakeregfile_64x64
     - Two pairs stacked against the east edge above the forward map, beside the
       fw\_ pins, sharing one channel
     - 12.96 um

The sixteen banks do not fit in one row. Eight pairs, the ring pair and a
staging pair would need 267 um against a width of 201 um, so the banks take two
rows of four pairs. The height above the field is 76.65 um, and the two rows
take 67.2 um of it. Of the 9.45 um left, 2.736 um lie between the field and the
lower row, 4.32 um form the crossbar band and 2.394 um remain under the north
pins. The tracker, ring and staging pairs together take 178.1 um of the width,
so the tracker rows cannot be centred on the field. They start 22.524 um from
the west edge, cover the field's centre, and leave a strip along the west
edge above the reverse map for the pr\_ skid buffer, ingest and the root-port
queue next to their pins.

Every macro row is raised onto the 48 nm pitch of the M4 tracks, and each
tracker pair is moved onto an M5 track at its pin edge, by up to 48 nm. Off
that grid the router could not reach 3,156 macro pins, and the mirrored
tracker columns crowded the macros' M4 obstruction (run r1).

A channel holds the read-data registers of its pair, their compare or bypass
logic, and the hold buffers of the macro inputs, which need 50 ps of hold.
With five BUFx2 (0.073 um2) on each of the 138 inputs of a 256x128 macro and
the 256 read-data flops of a pair (SDFHx1, 0.365 um2), a map channel carries
about 190 um2 of cells on its 948 um2 of rows. A tracker channel carries about
105 um2 on 399 um2, since the write masks are tied and need no buffer. Soft
placement blockages 2.16 um deep cover the open ends of the channels, so that
unrelated logic does not crowd the entries that the channel's wires use. In
the crossbar band the blockages of two facing channels meet, and the crossbar
logic sits in front of the macro backs between them.

Placement puts the event FIFO east of the upper tracker row, under the evt\_
pins, and the register file with its counters in the gap between the two
maps, next to the units that they count. Tap cells reach every row, the short
rows of the channels and bands included.

Pins
----

Each interface keeps its edge, and its bits are spread evenly in bus order.
The south edge abuts the PHY and holds no signal pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layers
   * - West, above the field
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
       core_rst_n, core_clk, reg_clk, reg_rst_n, reg_ack, reg_rdata, evt_valid,
       evt_ready, evt_data, scan_out
     - M5, M7

Pins alternate between the two layers of their edge. Beside a macro that is
flush with the edge only the upper layer is used, because M4 is blocked there.

Power grid
----------

The row along the north edge is left out. Its VDD rail would lie on the die
edge, where the via stacks give way to the north pins, and would be fed only
from its west end: in run r1 it dropped 50 mV at its east end, while the rest
of the core stayed under 15 mV. Without that row the drop is 2.0% on VDD and
1.8% on VSS (run r2).

VDD and VSS run as M1 and M2 rails in every row. They rise through via stacks
to M7 straps (0.544 um wide) every 21.6 um, and from there to a mesh of
1.6 um straps on M8 (10.8 um pitch) and M9 (21.6 um pitch), whose M9 straps are
the supply pins of the block. Nothing else of the grid lies on M3 to M7, which
are left to signals. Each macro has M5 straps over its M4 supply pins, joined
to the M8 mesh by via stacks of seven cuts a layer. A stack as tall as the M8
strap would leave an M6 pad of 1.6 um, and M6 may be at most 0.64 um wide
across its direction, so the seven cuts keep the pads at 0.53 um. Four cuts
were tried first and raised the drop at the staging macros from 2.0% to 2.9%
of VDD (run r3). With seven, the drop in run r6 is 2.47% on VDD and 1.73% on
VSS in the base, and 2.46% and 1.22% in the final drop, each at the macro
power that the specification estimates. The M6 to M7 cuts are spread to
0.078 um and 0.34 um, and the
M8 to M9 cuts to 0.114 um, to keep the via spacing rules. Tap cells
(TAPCELL_ASAP7_75t_R) stand at both ends of every row piece and every 25 um.
Signals are routed on M2 to M7, clocks on M4 to M7.

Scan
----

The plain flops are replaced by their scan twins after the floorplan
(DFFHQNx1 to x3 by SDFHx1 to x3, with SE on scan_en). The synchronizer stages
of ``prq_sync`` and ``prq_reset_sync`` stay plain and out of the chains.
After the first global placement the chains are stitched by location: each
domain's flops are ordered along a serpentine of 5.4 um bands and cut into
equal chains, so every chain covers one region of the core. The core_clk
domain holds about 13,700 scan flops, so it takes chains 0 to 30 and reg_clk
takes chain 31, which keeps every chain at 600 flops or fewer. In run r6 the
base's chains hold 416 to 444 flops and the final drop's 420 to 535, and the
shift simulation of our own checks passes through all 32 in both.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Scan flops
     - Longest chain
   * - core_clk
     - 0 to 30
     - 13,736
     - 444
   * - reg_clk
     - 31
     - 420
     - 420

scan_en reaches every SE pin through a buffer tree that placement builds by
location. The stitch step adds tiles of buffers where the port still drives
more than 32 pins.

Clock tree aim
--------------

The constraints hold every pin of both clock trees to 60 ps at SS. Given that
limit, the tree builder lands its own pins 2.8 to 7.6 ps under it with the
estimated wires of the clock tree stage, and routing and sign-off's extraction
then raise them. Over the whole tree the rise is small (a 99th percentile of
about 2 ps), and pins on nets that span less than 20 um rose by 4.6 ps at
most. The misses come from single pins at the far end of nets that span 40 um
or more, a long trunk wire or a leaf with one distant register, which rose by
10 to 25 ps. The first trial of the 1.0 GHz grade (run g0), aimed at the
limit, read 62.6 ps at the input of a buffer at the end of a 119 um trunk
wire, and run r10's final drop read 61.6 ps at the clock pins of
``u_rmap.entry_q[2]``. Between layouts of the same RTL built with the current
flow the worst pin moved by 2.6 ps, and by 9.4 ps where one long wire made the
difference.

Every layout built anew, the 1.0 GHz grade, the final drop and the eight-bank
derivative, therefore aims its tree at 54 ps. The 6 ps cover the general rise and the spread between
layouts. The long nets that no aim covers are mended on the routed database:
the ECO stage makes each clock buffer larger, a step at a time up to BUFx24,
until its loads read within 54 ps at SS on the extracted wires. In the grade
(run g2) that took one BUFx12 to a BUFx16f, on a 43 um trunk net whose far
pins went from 56.3 to 50.4 ps. A clock gate that drives such a net is made
larger the same way, up to an ICGx5. Before that, the eight-bank final drop
(run e3) kept 59.8 ps at SS on the flow's extraction, and 59.4 ps on sign-off's,
at a leaf buffer 46 um from the fine gate that drives it, because the stage
named the net and left it. The ECO stage had not added a cell, a load or a
wire there. The tree builder left the wire and the stage did not size gates.
With gates sized, that gate became an ICGx5 and the net read within the aim,
and the derivative's own gate on a 59.0 ps net as well (run e4). The macros'
BUFx16f drivers are not resized, and a net left above the aim is named in the
ECO summary. The first
stepping keeps the tree that it was built with, aimed at the limit, because
its base layers are frozen.

The ECO stage sizes on the wires as first routed, and its own hold cells and
routes can then lengthen a net. In run r17 the grade's leaf net to
``u_ring.stage6_pasid_q[17]`` and ``[18]``, two flops 74 um apart on the south
rows, was routed again after its BUFx16f had been sized and read 56.8 ps on
the final wires (60.5 ps on sign-off's extraction), and the derivative's
sign-off found one data pin at 324.2 ps against the 320 ps limit (317.4 ps on
the layout's own extraction). Where that happens, a slew stage on the routed
layout reads the final wires and gives the driver of each pin above its aim a
faster flavour of the same cell. Flavours share outline and pins, so no cell
moves and no wire changes. Clock pins keep the 54 ps aim and the cells' data
pins are held to 300 ps, since sign-off read up to 7 ps above the layout's own
extraction. In run r17 it took the grade's leaf buffer from LVT to SLVT (56.8
to 54.9 ps) and four AND2x2 drivers of the derivative's forward-map write data
from RVT to LVT (316.6 to 262.1 ps at the worst). The stage runs on the grade
and the derivative, whose layouts needed it, and their sign-offs read its
result.

The aim costs little in the grade. A trial from its placement (run a1) gave 1,304
clock buffers against 1,302, 41 um2 of area and 16 ps more insertion at SS, and
setup rose from +13.7 to +29.7 ps with the flow's own extraction. The same
trial on the base's placement (run a2) took 553 more clock buffers and 0.85 mW of clock
power at TT, which the first stepping does not pay.

Spare cells
-----------

The base ships first, so a change that comes after its base layers are frozen
must be made in metal. Every revision therefore carries clusters of spare cells,
placed and fixed before global placement by ``flow/spares.tcl``, with every input
on a tie cell of its cluster and every output open. A cluster is sized for the
late changes this block is likely to need, and one change may draw on several
clusters:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - For
   * - DFFHQNx1
     - 2
     - Bits of a small control register
   * - AOI22xp5
     - 2
     - Load-or-hold term of each register bit
   * - AND2x2
     - 2
     - Synchronous reset term of each bit, or a gating term in a handshake or
       an event path
   * - AO22x1
     - 2
     - Read-back select into an existing read register, or a small mux
   * - NAND2xp5, NOR2xp33
     - 2 each
     - Address decode
   * - NOR3xp33
     - 1
     - Address decode
   * - INVx2
     - 2
     - Polarity, and the fan-out of a select to a few bits
   * - BUFx2
     - 1
     - Slew on a changed path
   * - HB1xp67
     - 1
     - Hold on a changed path
   * - TIELOx1
     - 2
     - Ties of the inputs

The spread follows from the wire a change can spend at SS. A cell of the
AND2x2, INVx2 or BUFx2 class adds about 3.3 ps per fF at SS, and the routed
wire is about 0.18 fF per um, so it spends about 0.6 ps per um of wire (the
AO22x1 about 1.2 ps and the small decode gates about 3.4 ps, so those drive one
near load). A gating term put into the tightest register-to-register path of
the base costs the gate (about 35 ps) and a detour to the spare and back, and
it should still fit in that path's 58.8 ps of setup slack at SS (run r9). That
allows 20 um from the net to the spare, so every placed standard cell must lie
within 20 um (Manhattan, centre to centre) of a spare of every kind.

Cluster centres lie on a 16 um grid over the core, kept where the grid point
falls on free row area. The macros leave long channels of about 12 um, so the
script then samples the free row area every 2 um and adds a cluster at the
sample farthest from every centre until none is farther than 15 um, which
leaves room for a cell to sit a few um from its cluster's centre. Free row
area is found by query: the rows less every macro with its 0.54 um halo,
every placement blockage and every placed cell (the taps). The top 6 um
within 25 um of each clock port take no spares, because the clock tree stage
puts the root gates and their first buffers there, though the cover still
counts the cells in that band. This gives 103 clusters, 48 of them on the
grid, with 1,751 spares and 206 tie cells, 189.2 um2 or 2.07% of the base's
standard-cell area in run r10 (1.67% of the final drop's). The spare check of our own checks holds the
spare area to 1.5% to 2.5% of the standard-cell area and the farthest cell to
20 um from a spare of each kind.

Spare flops are not clocked until a change uses them. Their clock and data
pins sit on the tie net, so they cost no clock power, skew or hold while
unused. A change hooks a used flop to the nearest leaf of the free-running
core_clk tree, which adds one sink and a short wire to that leaf. Such a leaf
can arrive later than the gated leaves of the registers that feed the new
flop, so a change should expect to put the cluster's HB1xp67 in each new
flop's data path. Spare flops have no reset pin, and a change builds a
synchronous reset from the core reset tree with the cluster's AND2x2. They
are plain flops, not scan flops, and stay out of the scan chains. A used
spare flop is therefore a functional register that the scan test neither
loads nor observes. Sign-off's structure check accepts the tied inputs and
open outputs of the spares as they are (runs r10 and r11), so the sign-off
configurations list none of them as allowed.

Spares of the 1.0 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns the reach follows from the same rule. The tightest
register-to-register path of the grade keeps 60.5 ps of setup slack at SS on
sign-off's extraction (run r12, from ``u_event.u_core.record_q`` to
``u_event.u_core.queue_q``), so a 35 ps gating term with a detour of 20 um
each way at 0.6 ps per um (24 ps) still fits, and the reach, the 16 um grid
and the cluster stay as in the base. The paths from the fabric and
command-queue ports keep less, but a change on them would alter the port
protocol, which spares are not meant for.

The grade's spare flops are scan flops (SDFHx1). In the changed base the five
``EVT_MASK`` flops stand outside the chains, which leaves between 213 and 860
of its 445,202 stuck-at faults untestable by the scan test (integration
notes, Scan). An SDFHx1 costs 0.073 um2 more than a DFFHQNx1, 15.0 um2 for the
206 spare flops. A metal change that uses one as a register can join it to
the nearest chain: its SI goes to the QN net of a chain flop, the SI of that
flop's successor moves to the new flop's QN, SE joins the scan_en tree and
CLK a leaf of the chain's clock. In the changed base every spare flop lies
within 7.8 um of a scan flop. The chain grows by one flop and changes its
inversion count, and the patterns are generated again for a new stepping in
any case. Used as a plain register, an SDFHx1 needs 16 to 22 ps more setup at
SS than a DFFHQNx1, which the change must allow for. Until a change uses them
the spare scan flops have SE, SI, D and CLK on the tie net, the stitch step
leaves them out of the chains, and our own scan check accepts a scan flop
outside the chains only while it is such a spare. The first stepping and the
final drop keep their plain spare flops, because the first stepping's layout
is frozen and the final drop's moves only for the tree aim.

The eight-bank derivative
-------------------------

The derivative for smaller server parts is the base with ``EVT_MASK`` at
eight tracker banks. It keeps the base's macro pairs, channels, pin edges,
power grid and flow, and has an outline of its own, derived here from its
own synthesis (run e1) before its first layout. Its 22 macros take more
than half of that outline, so the outline is set by the macro field and by
the room the routed cells need, not by a synthesized utilization of 50%.

Outline
~~~~~~~

Halving the banks halves the tracker and leaves the rest of the logic as it
was. The synthesized cells by unit, with each unnamed cell counted in the
unit of the registers that it drives (``scripts/unit_cells.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base, 16 banks (um2)
     - Derivative, 8 banks (um2)
   * - Tracker (``u_tracker``)
     - 2,937.3
     - 1,574.5
   * - Response path (``u_resp``)
     - 1,444.6
     - 1,431.2
   * - Events (``u_event``)
     - 825.9
     - 844.0
   * - Registers and counters (``u_csr``)
     - 600.2
     - 604.2
   * - Rings (``u_ring``)
     - 449.9
     - 450.8
   * - Ingest, maps, writer and output logic
     - 1,049.2
     - 1,000.1
   * - Total
     - 7,307.1 (44,398 cells)
     - 5,904.8 (35,943 cells)

The four map pairs must stand in one row along the south edge. A 256x128
macro is 16.72 x 84 um, so two of them stacked would need 168 um of height
and a die at least 210 um wide. One row of four pairs of 2 x 16.72 um with
their 12.36 um channels is 183.2 um wide. The routed cells of the base came
out 1.31 times its synthesized ones and those of the 1.0 GHz grade 1.32 times
(run r12), so we allow 1.32 and size the rows less the macros for 65% with
it:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro footprints (8 x 1,404.5, 10 x 280.9, 4 x 234.1)
     - 14,981.1 um2
   * - Width of the map row
     - 183.2 um
   * - Routed cells expected: 1.32 x 5,904.8
     - 7,794.3 um2
   * - Rows less macros for 65%: 7,794.3 / 0.65
     - 11,991.3 um2
   * - Width W for that, from W x (W / 1.25 - 0.27) - 14,981.1
     - 183.79 um
   * - Width on the base's track phase: 200.772 - 39 x 0.432
     - 183.924 um
   * - Height: 183.924 / 1.25, rounded up to 545 rows of 0.27 um
     - 147.150 um
   * - Rows less macros, without the north row
     - 12,033.6 um2
   * - Synthesized utilization (5,904.8 um2)
     - 49.1%
   * - Routed utilization expected at 1.31 to 1.32 times
     - 64.3% to 64.8%

The 0.27 um term is the north row, which the derivative leaves out as the
base does. Our own checks hold the synthesized cells to 47% to 51% of the
rows less macros, the same two points either way that the base is held to
around its 50%, and the routed cells to 65%. The margin under 65% is thin,
because some cells do not shrink with the logic (the hold buffers of the map
macros' inputs and the spares). Should a layout route above 65%, the next
outline on the track phase below is 184.356 x 147.690 um (38 steps, 547 rows),
with 12,196.7 um2 of rows less macros and 63.9% expected. The derivative
routed to 64.6% (run e2), so it was not needed.

The width must also keep the base's track phase. The forward map, the
staging buffer and the ring tables are placed from the east edge, at fixed
distances from it, and their pins reach the M4 and M5 tracks only where the
base's positions put them. The first trial (run e0) took the smallest width
on the site grid, 183.816 um, and the router left 267 violations on M4, every
one at the pin edge of the right-hand ring macro, which stood 12 nm off its
M5 track. The derivative's width therefore differs from the base's by a whole
number of 0.432 um steps, eight sites of 0.054 um and nine tracks of
0.048 um. That gives 183.924 um, 0.13 um more than the utilization asks.

The final drop's logic at eight banks synthesizes to 7,535.2 um2
(45,595 cells, run e1). In this outline that is 62.6% of the rows less
macros, and with the final drop's own rise from synthesis to routing
(1.29 times in run r12) about 81% once routed, over our 65% bound. The drop
was laid out in this outline before it was fixed, and the outline holds both
revisions (see The eight-bank final drop).

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macro script places the derivative as it places the base. The map row
fills the south edge, with 0.7 um left between the reverse and the forward
map, where the base kept 17.6 um. The staging pairs stand against the east
edge above the forward map, and the ring pair west of them. Four bank pairs
need 118.7 um and the room west of the ring pair is 124.6 um, so the banks
take one row, 2.7 um above the field, starting 5.6 um from the west edge. No
crossbar band is needed, and the row is as wide as each of the base's two.

Above the bank and ring row a strip of 26.6 um runs under the north pins
from the west edge to the staging stack, 154.2 um, and 4.2 um of rows are left
above the stack. The strip holds most of the logic that is not in a channel,
the crossbar among it. The strip west of the banks is 5.6 um wide above the
reverse map, against the 22.5 um that the base leaves there. Each channel
holds as many rows as in the base, 948 um2 in a map channel and 399 um2
beside a bank or ring pair. No placement region is set for any unit. With the
gap between the maps gone, placement puts the core side of the register file
in the channel of the first forward-map pair, and the event FIFO in the
strip's east part, under the evt\_ pins (run e2).

Pins
~~~~

The derivative keeps the base's ports on the same edges in the same order,
placed by the same script. The west and east edges are 13.5 um shorter, so
their pins are closer. Pins of one edge alternate between its two layers,
except beside a macro flush with the edge, where M4 is blocked.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Mean step (um)
     - Layers
     - Closest on one layer (um)
   * - West
     - pr\_, rp\_
     - 196
     - 86.2 to 145.0
     - 0.30
     - M4, M6
     - 0.576
   * - East, beside the forward map
     - cq\_
     - 98
     - 2.4 to 81.6
     - 0.82
     - M6
     - 0.768
   * - East, beside and above the staging macros
     - fw\_
     - 322
     - 86.1 to 145.0
     - 0.18
     - M6, 11 on M4
     - 0.128
   * - North
     - scan, reg\_, evt\_, clocks and resets
     - 219
     - 2.4 to 181.5
     - 0.82
     - M5, M7
     - 1.600

Each pin stands on a track, so single steps are whole tracks on either side
of the mean (0.768 or 0.832 um for cq\_, 0.128 to 0.228 um for fw\_). The
base has the same counts with mean steps of 0.37, 0.82, 0.23 and 0.90 um, and
its closest fw\_ pins on M6 lie 0.192 um apart. The derivative's 0.128 um is two
M6 tracks, with one free track between neighbouring pins. The floorplan
check (``make bank8-check-floorplan``) holds the placed and the routed
layout to these counts, layers and closest spacings.

Power grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's pitches, and the smaller die has nine pairs of M9
supply straps where the base has ten. The macro power of the specification
falls from 57 mW to 45 mW (eight maps at 3.0 mW, ten 128x64 and four 64x64
register files at 1.5 mW). The logic's power falls with the tracker, and
the die's area by 16%. The static drop in run e2 is 1.17% on VDD and 1.70% on
VSS, against 2.47% and 1.29% in the base (run r12). The worst points are of
the same kind as the base's, VDD's at the staging macro
``u_writer.g_staging[3]`` and VSS's at a clock buffer under the north edge,
where the north row is left out.

The tree is aimed at 54 ps, as every layout built anew. The spares follow the
base's rules. Their flops are scan flops (SDFHx1), as in the 1.0 GHz grade,
so that a metal change can join one to a chain. The 20 um reach holds where
the tightest register-to-register path keeps the 59 ps that a gating term and
its detour take at SS, and the derivative's keeps 69.5 ps on sign-off's
extraction (run e2, from ``u_event.u_core.record_q`` to ``tail_q``), so the
reach, the 16 um grid and the 15 um cover stay.

The clusters follow the free rows at that reach, not the logic. The
derivative's rows are 20% smaller than the base's and broken into more short
pieces along the channels and the staging stack, so the cover needs 99
clusters against the base's 103, while the logic is 19% smaller. The spares
then take 196.3 um2, 2.64% of the standard-cell area (run e2) against 2.07%
in the base, over the 2.5% that our own check holds the base to. Fewer
clusters would leave cells beyond the reach, so the derivative's check keeps
the base's rules and bounds the share by what its routed utilization can
hold instead. The routed cells take 64.6% of the rows less macros with these
spares (run e2). At 3% of the standard-cell area the spares would take
26.6 um2 more, 0.2 points, which still routes within 65%. The derivative's
spare share is therefore held to 1.5% to 3%.

The eight-bank final drop
-------------------------

The derivative takes the final drop as the base does, in its own outline and
with its own pins, so that the quotas can follow in the next stepping without
moving anything in the smaller quadrant. The drop's sources are the final
drop's patches on the derivative's sources, and its layout uses the
derivative's floorplan, grid, spares, tree aim of 54 ps and flow unchanged
(``make bank8-final-layout``, in ``build/bank8_final``). Its sign-off keeps
the derivative's outline, ports and pins.

Outline decision
~~~~~~~~~~~~~~~~

The outline stands for both revisions if the drop routes with no router
violation and meets setup at SS and hold at FF in it, with every check of our
own passing but the two utilization checks. The first layout did (run e3):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivative (run e2)
     - Derivative's final drop (run e3)
   * - Outline
     - 183.924 x 147.150 um
     - the same
   * - Synthesized cells, area
     - 35,943, 5,904.8 um2
     - 45,595, 7,535.2 um2
   * - Synthesized utilization of the rows less macros (12,033.6 um2)
     - 49.1%
     - 62.6%
   * - Routed cells and taps, utilization
     - 7,771.2 um2, 64.6%
     - 9,673.5 um2, 80.4%
   * - Router violations
     - 0
     - 0
   * - Setup at SS, hold at FF
     - +57.5 ps, +9.2 ps
     - +31.4 ps, +10.3 ps

No smaller outline was derived, because none was needed. The drop's cells
rose 1.28 times from synthesis to routing, against 1.29 in the base's drop
(run r13), and the estimate of about 81% routed came out at 80.4%. Our own
checks hold the drop's synthesized cells to 51% to 55% of the rows less
macros, 8% more logic than the derivative's window, as the base's drop is
held to 52% to 56%, and its routed cells to 65%. Both miss, as in the base's
drop, and stand as listed misses. The cause is the same, the quotas' 128 flop
counts and their compare, which add 1,000 um2 to the ring stage at either bank
count. The floorplan check, which reads the same two quantities on the placed
and routed layout, fails on them in the same way and on nothing else.

The base's drop routes at 79.0% (run r13). In the derivative's outline, with the
quota logic in the north strip (see Quota counts), global routing left 5 gcell edges over capacity by one
track before the routing stage's repair and 3 after it, all at the pin edge
of the third forward-map macro (x = 154 um), and detailed routing finished
with no violation.

Quota counts
~~~~~~~~~~~~

The ring loop runs from the ring pointer registers through the room check and
the quota refusal back to them, and the quota loop from ``over_q`` through
the count add back to it (Jablonec-PRQ specification, Final drop). No region
is set for the quota logic. Placement puts the 1,561 cells of ``u_ring.u_quota``
(``scripts/unit_places.py``, run e3) in the north strip above the ring pair
and in the channel between the staging pairs: their median stands at
(150.2, 131.2) um, and the middle 80% lie within x = 130.0 to 172.2 um and
y = 109.6 to 144.4 um. The ring pair stands at x = 124.6 to 154.2 um and
y = 86.7 to 120.3 um at the east end of the bank row, which ends at 124.5 um,
and the staging stack at x = 154.2 to 183.9 um. ``over_q`` stands at
(143.7, 107.5) um between the ring macros, and the ring pointer registers
below the ring pair at (163.6, 63.0) um, in the forward-map channel. Their
loops keep 298.3 ps and 494.8 ps of slack at SS on sign-off's extraction,
against 134.2 and 496.3 ps in the base's drop. The refused-group register
``u_ring.listed_q`` stands at (53.2, 90.7) um near the response path, which
reads it, and its loop keeps 621.5 ps.


Late changes
------------

The final drop is the second revision, so its RTL may still change after its
layout is done. Such a change is made on the routed database of each final
drop as it is built from the committed files (``make final-late``,
``make bank8-final-late``, in ``build/final_late`` and
``build/bank8_final_late``), and that is what sign-off reads and what ships.
The drop's own layout stays as the reference from which the change starts.
The changes are kept as diffs on the drop's sources (``eco/late/``) and each
names its reason in the design review.

The stage synthesizes the changed RTL with the script of every synthesis and
writes its netlist in the layout's terms. Synthesis keeps an enable that it
judges late on a multiplexer, and that judgement can move between two builds
of nearly the same RTL. A change can add registers to the clock tree but no
gate to it, so the changed RTL is synthesized twice. The first build has every
enable free, and a register that it gates while the drop's own synthesis left
it ungated, with no bit gated, stays ungated in the second build, which the
stage uses. On the final drop that was the cq\_ skid buffer (run r17). Registers keep the layout's cells,
scan pins and chain order, and a flop that the change removes leaves its chain
with its neighbours joined. Synthesis numbers its inferred clock gates afresh,
so each gate takes the name of the layout's gate that drives the same
registers. A gate that synthesis leaves out while its registers stay keeps its
place in the tree. It also keeps its own enable where that comes through
buffers from a port or a kept register, because the layout's gate and the hold
multiplexer behind it were proved together, and it is held open otherwise.
The router's own netlist change then pairs
registers, blocks and ports by name, proves which signals stay the same and
brings in only the gates that differ. Scan, clock tree, hold and repair cells
stay, and so does every clock net that loses no load to the change.

The change is placed and routed in one of two ways:

- The local way places the new cells beside their connections, routes only the
  nets whose pins changed and then repairs only what the change left below the
  layout's own aims after its ECO stage, 50 ps of setup at SS and 3 ps of
  hold at FF on the flow's extraction, and slew on any pin.
- If the local way still misses the clock, it is taken back, and the change is
  made again with setup repaired on the global routes before the change is
  routed. There the router sizes every cell whose end fails, most of them on
  paths that met, so the change costs more resizing and rerouting than the
  local way.

The stage's report (``reports/7_eco_report.txt`` in the stage's folder) gives
cells added, removed, resized, reconnected and moved with the largest move,
the nets rerouted out of all nets, setup at SS and hold at FF before, after the
change and after repair, the worst paths at each point, and the worst clock
pin at SS, TT and FF before and after, from our own clock tree measurement on
the flow's extraction.

The first late change is the 15-entry close pool (Jablonec-PRQ design review,
H1). Synthesis of the changed RTL left the response skid buffer's 56 flops
without their five clock gates in both drops, so those gates kept their
enable, ``cq_valid``. The figures of each drop are in its run record (runs
x1 and x2). On the final drop the local way closed the change, with setup
at SS on the window pick into the tracker's oldest number as the path that
the repair mended. On the eight-bank final drop the local way left the same
path more than 500 ps short and its repair gained about 1 ps, so the second
way made the change, with far more resizing and rerouting.
