Jablonec-PRQ specification
==========================

Jablonec-PRQ is the page-request queue router of the IOMMU, one per I/O
quadrant. Devices report page faults as page requests, collected in page
groups. The block maps each request's host stream ID and PASID to a guest,
tracks the group in a tracker entry, and writes a 32-byte descriptor for every
request into that guest's page-request ring through the coherent fabric. The
guest answers each group once, after it has seen the group's last request.
Its response is mapped back to the host stream and PASID, matched with the
tracker entry, and sent to the device's root port, but never before the
group's last descriptor has been posted. The block is one flat ASAP7 design
with 30 SRAM macros, running at 0.9 GHz (core_clk) with a 200 MHz register
clock (reg_clk).

Ports, field layouts, registers and the outcome of every collision are given
in the Jablonec-PRQ interface document. This document gives the operation
behind them, the floorplan and the clocking.

The plan had eight tracker banks. The first synthesis of the full RTL gave
35,502 cells with eight banks and 45,345 with sixteen, against the planned
46,000, so ``TRACK_BANKS`` is 16 and the block has 30 macros (8 map, 16
tracker, 2 ring and 4 staging). Sizes below are for sixteen banks. More banks
only lower the chance that requests and responses meet at one bank, so the
throughput targets stand as they were. A derivative for smaller parts has
eight banks (Eight-bank derivative).

Request pipeline
----------------

A request moves down a fixed pipeline of core_clk stages and never stalls
after the ingest register. Stage n below means the request's register at the
end of cycle n, counted from the cycle of the pr\_ handshake (cycle 0, in which
the beat is written into the skid buffer or straight into the ingest
register).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Ingest register. The four reverse-map indices and the tracker slot are
       computed from the skid buffer's output and registered with the request.
   * - 2
     - Reverse map read, all four ways at their indices.
   * - 3
     - Map read data registered in the macro channels.
   * - 4
     - Key compare and way select: hit, guest, guest device ID and guest PASID.
       Tracker bank read address sent through the crossbar.
   * - 5
     - Tracker read data registered in the bank. Ring base and pointer read
       address sent for the guest.
   * - 6
     - Tracker update loop (open, extend, close or refuse), issue sequence
       number taken. Ring read data registered.
   * - 7
     - Ring loop: full check and tail advance. Fabric address = base + 32 x
       slot, with the size decode and the carry prepared a stage ahead. The
       whole staging word is registered.
   * - 8
     - Staging write.
   * - 9
     - Staging read when the output register is free or being emptied.
   * - 10
     - Fabric output register, ``fw_valid``.

Without contention ``fw_valid`` rises in cycle 10 after the pr\_ handshake,
which leaves two cycles of the translation agent's budget of 12 for repeater
stages that placement may need. The bench measures
this as ``issue_latency_cycles``.

Admission
~~~~~~~~~

Ingest admits a request only when it can reserve, for every request in
flight, a slot in the staging buffer and a place in the root-port queue, so
that nothing behind the ingest register ever waits. It reserves when it takes
a request from the two-entry skid buffer. ``pr_ready`` is a flop that is 1
while the skid buffer will have room for another beat at the next edge, so the
buffer takes the beat that arrives in the cycle ``pr_ready`` falls. A staging
reservation is returned when the request leaves the ring stage without a
descriptor, or when its descriptor completes the fw\_ handshake. A root-port
reservation is returned at the ring stage unless the request needs an
automatic response, in which case it is used for that response.

Ingest also takes no request while the in-flight window (see Issue sequence
numbers) holds 250 numbers or more. A request dropped at the ring stage,
refused or unmapped gives back its staging slot but keeps its number, so
behind a stalled fw\_ the staging reservations alone would let the numbers run
on without end. A request takes its number four cycles after ingest takes it,
and the window flag is a cycle old, so up to six more numbers are given out
after the flag falls, and the window never holds more than 255 numbers. The
testbench's throughput run keeps its 0.999 requests a cycle with the limit in
place.

The root-port places are counted a cycle late. Ingest takes a request only
while at most 12 places are counted, and that count does not yet hold the
requests taken in the two cycles before, so requests hold at most 15 of the 16
places. With ``rp_ready`` at 0 and every request answered automatically, the
block takes 17 requests, 15 that hold places and two in the skid buffer, and
then keeps ``pr_ready`` at 0 until a response leaves. A guest response
reserves a place only while at most 13 are counted.

Ingest also holds back one request, which leaves an empty cycle (a bubble)
that travels down the pipeline, for three kinds of client:

- a table command from the register port (map write or read, ring base or
  head write, ring read), which uses the bubble at the map or ring stage;
- a guest response or an automatic close that has waited 8 cycles for its
  tracker bank, which uses the bubble at the bank read stage;
- a sweep, which keeps ingest closed altogether.

Hashes
~~~~~~

The reverse map indices follow the hash in the interface document. The
tracker slot is eleven bits: the group index, zero-extended, XOR the host
stream ID folded to eleven bits (``stream[10:0] ^ stream[15:11]``). Its low four
bits select the bank and the upper seven the entry in the bank, which gives
2,048 entries. Consecutive group
indices of one stream therefore fall into different banks, which is what the
throughput target assumes.

The bank is the slot's low bits, so ``TRACK_BANKS`` must be a power of two.
At any other count some values of the bank bits name no bank. At 12 banks the
slot still has four bank bits, and slots whose bank bits are 12 to 15 have no
tracker bank, so a request there is never accepted and a response or close
sent there never gets a result. The slot must also hold the whole 9-bit group
index that is XORed onto it, or two groups that differ only in the index bits
above the slot would share an entry. With seven entry bits that needs at least
four banks. Counts above 16 are outside the accepted range and are not
verified. The RTL therefore serves 4, 8 and 16 banks (``TRACK_BANKS_MIN`` and
``TRACK_BANKS_MAX`` in ``prq_pkg``), and the top, ``prq_ingest``,
``prq_tracker`` and ``prq_resp`` each stop elaboration at any other count.
``TRACK_BANKS`` in ``prq_pkg`` is 16, the top's default, and the units take it
when they are built on their own. The ingest and response-path unit benches
take the bank count as a parameter, and their runners build them at 8 and at
16 banks with every slot bit checked (``make unit-banks``).

Tracker
-------

Each bank is a 128x64 two-port macro with its own read-modify-write engine.
An entry holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - State: 0 free, 1 open, 2 last received, 3 refused (final drop only)
   * - 17:2
     - Host stream ID (tag)
   * - 26:18
     - Group index (tag)
   * - 33:27
     - Guest
   * - 41:34
     - Request count, saturating at 255
   * - 51:42
     - Issue sequence number of the group's last request
   * - 63:52
     - 0

Operations
~~~~~~~~~~

Every request passes the tracker stage, mapped or not. A bank takes one
operation in a cycle: a request, a guest response or an automatic close.
Requests have priority, and the other two use a cycle in which no request
uses that bank. The request's update, from the entry as the bypass gives it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry found
     - Mapped request of group T for guest g
   * - free
     - Open: tag T, guest g, count 1, state open, or last received with the
       request's number if it is the last.
   * - open, tag T
     - Extend: count + 1, guest g, and last received with the request's
       number if it is the last.
   * - last received, tag T
     - Refuse, as below. The device has sent more of a group that is already
       closed on its side, so the entry is left alone.
   * - open or last received, another tag
     - Refuse. The entry is never written. A non-last request is dropped and
       counted in ``CNT_REFUSED``. A last request is counted too, and is
       answered at once with an automatic response (reason 3). Every refused
       request raises cause 3.

An unmapped request is counted in ``CNT_UNMAPPED`` and never opens or extends
an entry. If it is the last request and the entry holds its group, the entry
is freed. An unmapped last request is answered at once with an automatic
response (reason 2), whatever the entry holds.

The bank loop
~~~~~~~~~~~~~

The macro's read data is registered. In the next cycle the engine takes either
that word or a word that it updated itself in one of the three previous
operations on the same entry, applies the operation, and registers the result.
The write goes to the macro from that register one cycle later. A read sampled
at the edge of a write to the same entry returns the old word, so a read can
miss three earlier updates of its entry: the one in the result register, the
one being written, and the one written at the read's own edge. The engine keeps
its last three results, compares their entry numbers with the next operation's
a cycle early, and takes the newest that matches. The loop then holds a
one-hot 4:1 mux, the state logic and an 8-bit increment.

Issue sequence numbers
~~~~~~~~~~~~~~~~~~~~~~

Every request takes a 10-bit issue sequence number at the tracker stage, and a
last request leaves it in its entry. The writer broadcasts the number of the
oldest request still in flight: one that has taken its number and has neither
completed its fw\_ handshake nor been dropped. A last request that was dropped
at a full ring stays in flight until its automatic close is written. A group
whose last-request number lies outside the window from the oldest number to
the next one to be assigned has been posted. A stale number can fall back into
the window after the numbers wrap, and that only delays a response until the
window moves on. A broadcast that is a few cycles old is safe, since an older
oldest number only widens the window. Ingest keeps the window to at most 255
numbers (see Admission), under half of the 1,024, so every compare of two
numbers modulo 1,024 orders them correctly. These are the tracker's pick of the
older of the writer's and the close queue's oldest numbers, the bank's posted
test, the hold queue's retry test and the ring read's acknowledge.

Ring and descriptors
--------------------

The ring unit holds, for each of the 128 guests, a base word (ring base
address bits 63:12, log2 of the size and an enable, 58 bits) in one 128x64
macro and the pointer word (tail and head, 17 bits each) in the other. Both
are read in stage 5 for the request's guest. In the ring loop the engine takes
the registered pointer word or, for the same guest, one of its own last three
results, as in the tracker. The loop holds that mux, the occupancy compare
``(tail - head) mod 2*size >= size`` and the tail increment.

A mapped request that the tracker did not refuse goes to the ring stage. If
the ring is enabled and not full, the tail advances, and the descriptor is
built for slot ``tail mod size`` with the phase bit taken from the tail's wrap
bit, inverted, so that a new ring starts with phase 1. Otherwise the request
is dropped and counted in ``CNT_RING_FULL``. A dropped last request issues an
automatic close for its entry into the close queue. The close uses a tracker
cycle like a guest response, frees the entry if its tag and number still match,
and then releases the one automatic response (reason 1) into the root-port
queue. The automatic response therefore never leaves before the close is
written.

Head writes from the register port enter the ring loop as a client and take the
bubble that ingest made for them, so a full check never uses a head older than
the last acknowledged head write. A ring base write also clears that guest's
tail and head in the same cycle.

A ring read is taken in a bubble at the ring stage. Its tail counts
descriptors up to the last request that passed the ring stage before it. The
read is acknowledged only when the oldest number in flight has passed that
request's number, so every descriptor that the tail counts has completed its
fw\_ handshake.

Writer
~~~~~~

The writer builds the staging word (descriptor fields, fabric address bits
63:5, the guest and the issue number) and writes it into the staging buffer,
four 64x64 two-port macros side by side, used as a 64-entry FIFO. The output
stage expands the staging word into ``fw_addr`` and the descriptor layout with
reserved bits 0. ``fw_ready`` drives the load enable of the output register
directly, through a buffer tree at the east edge, so the port can take a
descriptor in every cycle. The fw\_ handshake counts ``CNT_POSTED`` and raises
event cause 0 for the guest.

Response pipeline
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - cq\_ skid buffer output registered, forward map indices computed.
   * - 2
     - Forward map read, all four ways.
   * - 3
     - Map read data registered.
   * - 4
     - Key compare and way select: host stream ID and PASID. Tracker slot
       computed from the host stream ID and the group index.
   * - 5
     - Side-slot arbitration: the response, the hold queue and the close
       queue compete for one tracker operation a cycle. The winner reserves a
       root-port queue place and waits for a cycle in which no request uses
       its bank.
   * - 6 to 8
     - Tracker read, registered data, match.
   * - 9
     - Root-port queue write.

A response with no forward map entry is dropped and counted in both
``CNT_UNEXPECTED`` and ``CNT_UNMAPPED_RESP``, and raises cause 4. A mapped
response is matched by tag and guest:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry found
     - Outcome
   * - last received, tag and guest equal, number posted
     - The entry is freed and the response goes to the root-port queue
       (``CNT_RESPONSES``).
   * - last received, tag and guest equal, number in flight
     - The response goes to the hold queue and retries later. The queue has
       four entries, and a new cq\_ beat is taken only while fewer than two
       responses wait in it and the waiting and in-flight responses leave an
       entry free. It is bounded because a guest only answers a group it has
       seen.
   * - any other
     - Dropped, counted in ``CNT_UNEXPECTED``, cause 4.

A response that has waited 8 cycles for its bank asks ingest for a bubble,
which reaches the bank stage 4 cycles later, so a response is never blocked for
more than 16 cycles by requests to one bank. When the hold queue is full, the
response pipeline stops taking cq\_ beats. When every response is held, the
number of beats taken before ``cq_ready`` falls is free.

With ``rp_ready`` at 1 and the hold queue empty, a guest response to a posted
group leaves on rp\_ within 28 cycles of its cq\_ handshake if no other guest
response is ahead of it in the response pipeline and the group's last-request
number lies outside the window (see Issue sequence numbers). The response slot
takes one response at a time, so each guest response ahead of it adds its own
wait in the slot to the bound. For example, under requests at one a cycle to
one tracker bank, two responses to posted groups in that bank that arrive 3
cycles apart leave 22 and 31 cycles after their cq\_ handshakes, because the
second waits 9 cycles for the first to leave the slot. The number of a posted
group still lies in the window while an older automatic close waits to be
written, or when it is a stale number after the numbers wrap. Its response is
then held until the window moves on, and the bound does not apply to it.

The root-port queue holds 16 responses. A guest response takes a place before
its tracker read, and every request in flight holds one until the ring stage,
so a response that has closed its group always has a place to go.
``rp_ready`` drives the output register's load enable directly.

Registers and table commands
----------------------------

The register port, the register file (``ID``, ``SCRATCH``, ``WDATA``,
``RDATA``) and the register side of the handshake run on reg_clk. An access to
a core register is captured in held registers together with the four
``WDATA`` words, and a request toggle is flipped. The core side synchronizes
the toggle, carries the access out, captures the read data in held registers
and flips the acknowledge toggle, which the register side synchronizes before
it raises ``reg_ack``. The held data is stable from one toggle to the next, so
only the toggles pass through synchronizers.

A table command holds ``tbl_valid`` until its ``tbl_done``, and ``tbl_valid``
then stays low for at least two core_clk cycles before the next command.
Ingest needs the two cycles, because it clears its command flag only at an
edge of its gated clock that sees ``tbl_valid`` low, and its root gate passes
that edge one cycle after the fall. The core agent takes a new access at one
edge and runs it at a later one, so it never drives a shorter gap
(``make table-gap`` proves this).

The core agent runs table commands through the pipelines. Reverse map writes
and reads use a request bubble at the map read stage. Forward map writes and
reads hold back one cq\_ response in the same way. Ring base and head writes
and ring reads use a request bubble at the ring stage.

The core agent also holds ``EVT_MASK`` in five flops (six in the final drop)
on the free-running core_clk. The agent writes the mask on the edge after it
takes the access, so a write applies even while the agent still waits for the
end of a sweep, and a read returns the mask through the held result like a
counter read. The event path reads the flops directly, so the mask needs no
crossing of its own.

Counters and events
-------------------

Counters of dropped, refused and unexpected traffic count on core_clk in the
core agent and are read through the handshake, because nothing that crosses to
reg_clk can carry one increment a core cycle.

Events are raised on core_clk by the request pipeline (causes 0 to 3) and by
the response pipeline (cause 4). An event whose cause is masked in
``EVT_MASK`` is not taken into the event path's input register. The others are
checked against the armed bits and written into a four-entry queue in front of
an eight-entry asynchronous FIFO with Gray pointers into the reg_clk domain.
The FIFO's read side loads the ``evt_`` output register.

A masked event is therefore not queued or sent, is not counted in
``EVT_DROPPED``, and leaves its pair's armed bit as it was. A pair that was
armed when its cause was masked sends its next event once the cause is
unmasked, with no re-arm. Events already queued are still sent, and the
traffic counters count as before.

We added the mask for drivers that poll their rings. Such a driver has no use
for cause 0, and without the mask it cannot stop it. After ``EVT_REARM`` with
bit 31, the first descriptor posted to each guest raises cause 0, so up to 128
cause 0 events crowd the four-entry queue and the eight-entry FIFO. An error
event (causes 1 to 4) that meets the full queue is dropped, and software only
learns of that pair at its next occurrence. With cause 0 masked, the queue and
the FIFO are left to the error events.

Clocks, resets and crossings
----------------------------

core_clk clocks everything but the register port, the register file and the
event link's read side, which run on reg_clk. The crossings are the register
handshake (held data behind a synchronized toggle, two stages), the event FIFO
(Gray pointers, two stages) and the reset synchronizers.

Each reset input is synchronized into both domains by synchronizers that
assert asynchronously and release after two edges of their clock. Flops that
read an asynchronous signal on the same edge can each take it a different way,
so a reset's copy in the other domain decides no flop there that it does not
reset, with one exception. The core reset's copy in the register domain
asserts at once, because no core register may be acknowledged from the edge on
which the reset is seen. It resets the register side of both crossings and
decides one flop besides, the acknowledge register, whose value the access
sequence follows on the next edge. The register reset's copy in the core domain
passes one more flop of core_clk, so it changes on a core_clk edge for every
flop that reads it. ``make reset-copies`` lists, by unit, the flops that a copy
of the other domain's reset decides without resetting them, and fails where a
unit has more than one. Functional
flops have no asynchronous reset, because ASAP7's scan flops have none.
Control flops reset synchronously from their domain's synchronized reset, and
datapath flops have no reset. Both sides of every crossing are held idle while
either domain is in reset, so a reset of one domain alone cannot leave a toggle
or a FIFO pointer unequal across the crossing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears every core pipeline, queue, counter and armed bit (all armed), and
       the core side of both crossings. The register side of both crossings is
       held idle, so an access in progress waits and is carried out once the
       core is out of reset and its sweep has ended. An access that the core
       had carried out but not yet acknowledged is carried out again, which
       restores a table write that the sweep cleared. After the release the
       sweep clears every map, tracker and ring word in 256 cycles while
       ``pr_ready`` and ``cq_ready`` stay 0. The register file keeps its
       contents. Events raised while the register side is held are dropped.
   * - ``reg_rst_n`` alone
     - Clears the register file, the register port and the register side of
       both crossings, and holds the core side of both crossings idle. An
       access in progress is abandoned, and its core side finishes without an
       acknowledge. Core tables, counters and traffic are not affected. Events
       raised in the meantime are dropped and counted, and their pairs stay
       armed.
   * - both
     - Both of the above.

Each reset must be held low for at least 4 reg_clk cycles (20 ns, 18 core_clk
cycles). This covers the synchronizers of both domains with the flop on the
register reset's copy in the core domain, the root gate enable flops, which the synchronized reset forces to 1 so that synchronously reset
flops get clock edges, and three reg_clk edges for the register side.

The ports stop while the logic behind them is in reset. ``pr_ready`` and
``cq_ready`` are 0 from the first core_clk edge of a core reset until the
sweep has ended. They are flops, so a beat can still be taken at that edge,
and it is then cleared with the pipeline. ``reg_ack`` stays 0 for a core
register until the core is ready, ``fw_valid`` and ``rp_valid`` are 0 from the
fourth core_clk edge of a core reset, and ``evt_valid`` is 0 from the fourth
reg_clk edge of either reset, since the register side of the event FIFO is
held in both. The sweep's 256 cycles count from the release of the
synchronized core reset.

Floorplan
---------

The outline is a rectangle 1.25 times as wide as it is tall, 200.772 x
160.650 um, sized so that the first synthesis' standard cells fill 50% of the
core less the macro footprints. The final drop's 8% more logic then fills
about 54% of the same outline. The eight map macros stand along the south
edge, which has no pins, in mirrored pairs around their pin channels: the
reverse map under the pr\_ pins at the south-west and the forward map beside
the cq\_ pins at the south-east. The sixteen tracker banks stand above the
middle of the field in two rows of pairs with the crossbar between them, the
ring pair east of them, and the staging buffer against the east edge beside
the fw\_ pins, so the 256-bit descriptor leaves the writer at the edge where
it is sent. The register port, event link, clocks, resets and scan pins are on
the north edge. The derivation of the outline, the channel widths and the
power grid are in the Jablonec-PRQ floorplan document.

Clock gating
------------

Idle standard-cell power must stay under 15% of full load, so nearly all of the
clock stops when there is no traffic. Each unit, and each tracker bank, has one
root clock gate placed next to the clock root, with its test enable tied to
``scan_en``. Its enable is a single flop, set a cycle ahead from the valid bits
of the stage before, because a gate near the root sees its clock early and
leaves the enable little time. The synchronized reset and the sweep's busy bit
are ORed into every enable. The pr\_ and cq\_ skid buffers, their ready flops
and the enable flops stay on the free-running clock. Synthesis infers fine
gates below the root gates, each an ICGx4 for up to twelve registers. At least
90% of flops sit behind a gate, and the macros' clocks are gated too.

Every root-gated branch is built to one common insertion delay, with short
branches padded after their gates. A fine gate whose registers lie within
20 um of each other is moved to their middle and drives them itself as a leaf
of the tree. Gates whose registers spread wider keep a buffer tree of
their own.

The macros are taken off the tree before it is built and hung on their
branch's tree afterwards, each through a BUFx16f of its own beside its clock
pins. A register file's two clock pins load 50 fF, which a BUFx12 drove at
63 to 65 ps at SS. The aim is 5 ps before the mean arrival of the branch's
registers. At SS a branch's registers reach from about 15 ps before their mean
to 30 ps after it, so a macro that lands within its aim's error stays inside
the registers' spread and the registers set the skew. The small lead still
eases the macros' 50 ps hold time at their inputs. The buffer taps the tree net
whose arrival, as measured after each trial, brings the macro nearest its aim,
with an early macro counting twice, and a BUFx2, BUFx4 or HB1xp67 before the
buffer trims it. A source more than 40 um away drives the wire through a BUFx12
beside its own driver, so the long wire neither slows the tapped branch nor
the buffer's input edge. Routing then spreads the sinks by a few picoseconds
more, so the ECO stage on the routed database delays every core_clk sink that
arrives more than 55 ps before the latest one, with a pad before the sink's
driver so that the driver's edge is kept.

Hold is repaired against the constraints' 8 ps uncertainty with no margin of
its own after the clock tree is built, not at all on the global routes, whose
estimated wires called for about 3,000 buffers, most of which the extracted
wires did not need, and with a 3 ps margin at the ECO stage on the extracted
wires. The
ECO stage's extraction reads hold at FF within about a picosecond of the
sign-off command's.

Clock slew
~~~~~~~~~~

Both modes' constraints limit the slew on clock paths to 60 ps, which the tree
must meet at SS and so at every corner, at every pin of both trees: the inputs
and outputs of buffers, inverters and gates and the clock pins of flops and
macros. The limit is set by what a slow edge costs. The flops' clock pins are
characterized from 5 to 320 ps (SDFHx1, RVT), so the library's limit does not
bind. From 40 to 80 ps of clock slew the clock-to-output delay grows 10.6 ps at
SS and 4.9 ps at FF, while setup falls 5.4 ps at SS and 0.8 ps at FF, so a
register-to-register path loses 5 ps at SS for every 40 ps of clock slew. The
larger cost is skew. The slew-dependent part of clock-to-output differs by a
factor of two between SS and FF, so two registers whose clock edges differ by
40 ps of slew are 5.7 ps further apart at one corner than at the other, and no
tree balances both. Between the 20 ps of a leaf driving a few registers and
the 60 ps limit, that term stays near 6 ps, on a tree whose hold margins are
counted in single picoseconds. The macros' timing does not depend on their
clock slew. With 60 ps at SS the typical corner reads under 48 ps (run r9), inside the
sign-off command's 60 ps there. Layouts built anew aim their tree at 54 ps,
under the limit, because routing raises single pins by a few ps
(Jablonec-PRQ floorplan, Clock tree aim).

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100
MHz. There are 32 chains, 31 on core_clk and one on reg_clk, so no chain mixes
clocks and no lockup latch is needed. Flops are replaced by scan flops after
the floorplan and stitched by location after the first global placement, with
no chain over 600 flops. Once the clock tree stands, each chain keeps its flops
and ports, and its flops are regrouped by clock leaf. A shift path between two
flops of one leaf meets hold with no buffer, while a third of the paths
between leaves needed buffers, because past their last shared net the two
clock paths take the early and the late derate. The next leaf in a chain is the
one with the least distance plus a price on the hold that the path is foretold
to need. Synchronizer stages stay out of the chains, and no
chain ends on a synchronizer's first stage. Spare flops are plain flops and
stay out of the chains too, so the base's five ``EVT_MASK`` flops, made from
spares in metal, are neither loaded nor observed by the scan test. ASAP7's scan flop has only an
inverted output, so a chain inverts at every other stage. The scan ports stand
in the RTL with the outputs tied to 0 until stitching. While ``test_mode`` is 1
the synchronized resets are held inactive, so a reset pulse leaves the block
alone, and raising ``test_mode`` during a reset releases the block at once.

Protocol models
---------------

The group protocol and the tracker bank pipeline were model-checked before the
tracker and response RTL was written (``make model``; sizes, run times and what
each model leaves out are in the Protocol and tracker models notes). Writing the
models settled these rules, which the RTL follows:

- The entry takes the guest of every request of its group, so a map write that
  moves a stream to another guest in the middle of a group hands the group to
  the new guest. Keeping the first guest left the entry open for ever.
- A request that is refused writes nothing, and an operation that writes
  nothing leaves no valid result in the bypass history.
- A held guest response keeps the issue number of the entry it was held for,
  and a retry that finds another number drops it as unexpected. Without this
  a response held for a group dropped at a full ring closed the next group on
  the same index.
- Issue numbers must not wrap while a response is held, a close is pending or
  a ring read waits. Dropped, refused and unmapped requests give back their
  staging slots and keep their numbers, so behind a stalled fw\_ only ingest's
  window limit bounds the numbers (see Admission). The window then holds at
  most 255 numbers, under the half of the number space that the sign test
  between two numbers needs. The models are too small to wrap the numbers, so
  this rule is checked by the window testbench (``make window``).
- Automatic closes and guest responses each have their own wait counter, and
  serving one does not reset the other. A shared counter starved a close until
  the numbers wrapped.
- A guest response waiting for a root-port place counts as waiting, so it can
  still make ingest hold back requests.
- Each request reserves a root-port place at ingest. A refused or unmapped
  non-last request returns it at the tracker stage, and a last request at the
  ring stage or when its automatic response enters the queue.
- Ingest holds back one request for every waiting client past the limit that
  has no bubble on its way. When no request takes the bank, the client that
  has waited longer goes first, and a close goes first on a tie. The longest
  wait in the model is 11 cycles, inside the bound of 16.
- The automatic close always finds its group, and its tag and number compare
  is kept only as a guard.

Each counterexample that showed a real hazard is kept as a bench case.

RTL freeze
----------

The base RTL is frozen, and stands at commit 24129ff, the last change to
``rtl/``, ``eco/evt_mask_rtl.patch`` and the macro models. A change to the
base RTL needs a reason from a sign-off report, a review finding or a failing
test, and its commit gives that reason. The final drop is made as a patch on
the frozen RTL.

Final drop
----------

The final drop adds per-guest outstanding-group quotas. Each guest has a
counter, wide enough for the 2,048 tracker entries, that rises when an opening
request of that guest is accepted and falls on every close of a group that it
counted, the automatic close at ring full included, so it can neither leak nor
underflow. The limit sits in the guest's ring pointer word. A request that
opens a group while its guest is at the limit refuses the whole group: the
ring stage marks the tracker entry refused through a close, and the marks
still waiting in the close queue cover later requests of that group until the
mark is written. Non-last requests of a refused group are dropped and counted,
and its last request gets the one automatic response after the entry is freed.
The compare is computed a stage ahead from the guest's counter, corrected for
the open still in the loop, and adds one AND term to the ring loop.

Counts and limits
~~~~~~~~~~~~~~~~~

The 128 counts are 12-bit flops in the ring unit, behind a root gate of their
own, and the sweep clears them through the increment port. The ring loop
raises the count of a request that the tracker opened and the ring stage did
not refuse, whether or not its descriptor finds room. A count falls one cycle
after the rp\_ handshake of the response that ends a counted group, which is
exactly the point from which the interface requires the close to be seen, and
which brings every kind of close down to at most one a cycle. For this every
root-port queue entry carries the opening guest and a counted bit. The
increment uses the read that the check made a stage earlier, corrected for the
writes of the cycle it missed, and the decrement has a read port of its own.
An increment and a decrement of one guest in one cycle are written as one.

The tracker entry keeps the opening guest in bits 58:52, written when the
group opens and kept while it is extended, so a group is counted down for
that guest even if its stream moves. While the group is open, bits 51:42 hold
the issue number of its opening request, which the last request replaces with
its own (see Refused groups). The limit is bits 45:34 of the pointer
word. Quota writes use a bubble at the ring stage like head writes and only
replace the limit, and a ring base write clears the whole word.

The check runs in stage 6 beside the pointer read. It reads the count of the
request's guest, adds one if the request in the loop opens a group for the
same guest, and compares the sum with the limit taken from the macro, from the
last quota or base write (kept for the two cycles in which the macro misses
it) or from such a write in the loop. Only the registered result enters the
loop. A ring read returns the count as of its loop cycle.

Refused groups
~~~~~~~~~~~~~~

A request that the ring stage refuses over quota is counted in ``CNT_QUOTA``,
raises cause 5 and returns its staging slot. The close queue carries three
kinds of close, and the closes of one tracker bank run in the order they were
queued (see Marks and the in-flight window):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Close
     - Pushed for
     - Effect on the entry, and afterwards
   * - ring full
     - Last request dropped at a full ring
     - Freed if tag and number match. Response with reason 1.
   * - quota
     - Last request refused over quota at the ring stage
     - Freed if the tag matches and the entry is refused or holds that last
       request. Response with reason 3, code 0.
   * - mark
     - Opening non-last request refused over quota
     - Set to state 3 if it is open with the refused request's number. No
       response, and the request's root-port place is returned when the mark
       has run.

While a mark waits in the close queue or is being pushed, or when the refused
request is in the loop a cycle ahead, a later request of the same stream and
group is refused at the ring stage in the same way, and its last request
pushes a quota close behind the mark. The tags of the waiting marks are
compared with every request a stage ahead of the loop. Once the mark is
written, the tracker itself refuses the group's requests (``CNT_QUOTA``,
cause 5), and the group's last request frees the entry and is answered at once
with reason 3. Requests of other groups are refused on the entry as on any
collision, and a guest response finds no closed group there and is dropped.

We use the close queue as the list of refused groups, rather than a few
entries that age out, because a mark can wait any number of cycles behind
other closes and requests to its bank. A mark keeps the root-port place of its
request, so marks and closes together never exceed the 15 places that
requests can hold, and the close queue never overflows.

An unmapped last request that frees the entry of a listed group ends that
group, which was never counted, so it does not lower the count. It also takes
the group off the list, in the cycle that its result reaches the response
pipeline, so that a new group with the same stream and group index is checked
against its quota alone. The marks of the old group still run, and they must
not touch the new group. This is why a mark acts only on an open entry that
holds its opener's issue number. A new group that opened the entry in the
meantime has a number of its own, and an entry that is free again, or whose
last request has arrived, is left alone. The last request of a listed group is
refused at the ring stage and pushes a quota close behind the mark, so an entry
in state 2 is freed by that close as before. A mark waits only for the older
closes of its own bank, at most 15, each with a bounded wait for the bank, so a
few hundred issue numbers at most are given out while it waits, far fewer than
the 1,024 after which its number could match a later opener's.

An unmapped last request can also free the entry of a group whose last request
was refused over quota, before the group's quota close has run (Jablonec-PRQ
design review, R17). That group was never counted either. The close queue
keeps a quota bit for each quota close until its bank has run it, and an
unmapped last request that frees an entry is not counted when its stream and
group match a close with the bit set or the quota close being pushed in the
same cycle. The match clears the bit, because the entry may open again for a
group that is counted. The quota close still answers the refused request with
reason 3, and frees nothing.

The marks and the quota bits are searched with one array of 16 compares of
stream and group (25 bits) against the request at the ring stage. The ring
checks a request in stage 6 while the tracker loop updates its entry, and the
tracker's result, automatic response included, reaches the response pipeline
one cycle later. The marks use the compares at once. For the automatic
response they are registered, so that the 16 results of one cycle are the
matches of the next cycle's response, both for the quota bits and for taking a
listed group off the list. The result for a close pushed in the checking cycle
is taken from a compare with the pushed tag instead, and a close pushed in the
cycle of the response has a compare of its own. The 16 result flops run on the
free-running clock, because the response pipeline's root gate may still be
shut in the cycle that the ring checks. A second array that compares every
waiting close with the automatic response directly gives the same matches, and
the register costs less than that array.

Marks and the in-flight window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The close queue is a pool of 15 entries. A close takes a free entry when it is
pushed and keeps it until its bank has run it. The bank operation carries the
entry number, so its result frees that entry, together with its mark and quota
bits, in whatever order the closes ran. For each pair of entries an age bit
records which one was pushed first (105 flops), and every pick below takes the
oldest entry of a set.

In each cycle the oldest waiting close whose bank the request at the tracker
read leaves free is offered to the side slot. A request blocks one bank, and it
blocks every close of that bank alike, so the closes of one bank leave in the
order they were pushed, while a close may pass older closes that wait for
another bank. For example, ten marks of guest 1 wait for bank 5, which guest 2
floods, and a quota close of bank 11 is pushed right behind them. The quota
close goes in the next cycle in which the side slot is free, sends its
automatic response and leaves the window at once, instead of waiting for all
ten marks (Jablonec-PRQ design review, R20).

Order within a bank is all that the tracker needs. A close acts only on its
own entry and only while the entry holds its stream and group, and two closes
of one stream and group index always meet in the same entry, so in the same
bank. Two such pairs depend on their order:

- The marks of a group run ahead of its quota close. The other way round, the
  close would free the entry and answer while the mark is still listed, and a
  new group that opens on the entry right after that answer would be refused.
- The quota close of a group whose entry an unmapped last request has freed
  runs ahead of the mark of a new group with the same index. The other way
  round, the mark would set the new group's entry to state 3, the old close
  would free it, and the rest of the new group would open a fresh entry
  instead of being refused.

No count, listing or automatic response depends on the order of closes in
different banks. A count falls at the rp\_ handshake of the response that ends
its group, and only a ring-full close that freed its entry sends a counted
response. The mark and quota bits belong to an entry and are cleared by that
entry's result, or by an unmapped last request of the same stream and group
as before. Each automatic response is released by the result of its own close.
Every entry still holds the root-port place of its request, and requests hold
at most 15 places (see Admission), so at most 15 closes are queued, counting
the one being pushed, and a push always finds a free entry among 15. Until
release 1.6 the pool had 16 entries and entry 15 was never used. Release 1.6
made it 15 as a late change on both final drops' routed layouts
(Jablonec-PRQ design review, H1). The ``quota`` run of the bench fills every
entry, and it checks the bound at the ports: with ``rp_ready`` at 0 the block
may take no more than 17 requests. On a pool of 14 entries the bench still
passes, because in each of the three cycles of that run that reach 15 closes
the close in entry 0 ends as the push overwrites it. A bench of our own
therefore checks the pool itself, and it fails on 14 entries
(``make close-pool``).

The oldest number in flight is taken over the writer and the ring-full and
quota closes only. A mark answers nothing and protects no response, so its
number must not hold the window back. Otherwise a guest response to a group
that is already posted is held as if its descriptor were still on its way, for
as long as marks wait for a flooded bank, and leaves far past the bound of 28
cycles given in Response pipeline (Jablonec-PRQ design review, R19). Closes
are pushed in issue order, so the oldest queued ring-full or quota close holds
the oldest number of the queue, and a second pick over the age bits finds it.

The close wait counter runs while any close waits, and is cleared only when a
close goes in a cycle in which the request blocks none of the waiting closes.
The close that goes is then the oldest, so the count is never less than the
wait of the oldest waiting close. A younger close that passes a blocked one
therefore neither clears the count nor withdraws the request for a bubble, and
the oldest close still asks for its bubble after 8 cycles and keeps the bound
of 16 cycles that the base gives a client waiting for its bank. The count can
run ahead of the oldest close's own wait, when the oldest goes while a younger
one is blocked, which at most asks for a bubble a few cycles early.

We considered giving the marks a queue or an issue pointer of their own. Marks
would then still leave in order among themselves, so a mark of a free bank
behind marks of a flooded bank would hold back its group's quota close just as
before, and a second queue would need another 16 entries of tags and slots and
a rule between the two queues. A second pointer into one ring cannot reuse
entries that are freed out of order. The pool costs the age bits and the two
picks, and drops the queue pointers and the separate window bits, since an
entry is in the window when it is valid and is not a mark.

One-cycle loops
~~~~~~~~~~~~~~~

The final drop keeps the two one-cycle loops of the base and adds two of its
own:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Loop
     - Path from its registers back to them
   * - Tracker bank
     - The count update of an entry, with the bypass of the bank's own results
       for the same group (the one-hot mux, the state logic and the 8-bit
       increment).
   * - Ring
     - The tail advance of a guest, with the ring-full check, to which the
       final drop adds the registered quota refusal as one AND term.
   * - Quota check
     - The registered over-quota result of ``prq_quota`` decides whether the
       request in the ring loop opens a group, and that increment enters the
       12-bit add of the next request's count when both have the same guest.
       The sum is compared with the limit and registered as the next result.
   * - Refused group
     - ``u_ring.listed_q`` refuses the request in the ring loop. A refused
       opener that is not its group's last request raises ``mark_now``, and
       when the request one stage behind has the same stream and group index,
       that sets the next ``listed_q`` for it through a 16-bit and a 9-bit
       compare.

The quota loop must close in one cycle, because an opener right behind an
accepted opener of the same guest has to see the first one counted. Its other
inputs (the count read, the guest compare and the limit mux) settle from
registers of the cycle before, so the increment arrives late only as the
carry into the add. In run r6 the loop takes 488 ps from the register's clock
pin to its input and keeps 574 ps of slack at SS.

The refused-group loop closes in one cycle for the same reason. The mark of a
refused opener reaches ``prq_resp`` a cycle later, where ``listed_hit`` finds
it for every later request of the group, so only the request right behind
the opener needs the direct term. Both compares settle from the stage 5 and
stage 6 registers, so the loop's own part is the refusal, the mark term and
one AND into ``listed_d``. ``make loop-table`` times every loop of each
configuration from its own registers at SS on sign-off's extraction.

Speed grade
-----------

Quadrants whose fabric runs at 1.0 GHz take a faster grade of the base. It
has the base's function, ``EVT_MASK`` included, and is laid out anew at a
core_clk period of 1.000 ns in the first stepping's outline, with the same
ports, pins and pin order, so it fits the same place in the quadrant. Its RTL
is the changed base's RTL without any change for the grade, because the base
floorplan and flow close it at 1.000 ns (run r12).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 0.9 GHz base
     - 1.0 GHz grade
   * - core_clk, functional mode
     - 1.111 ns
     - 1.000 ns
   * - Bound on paths between the clocks and from the resets, both modes
     - 1.111 ns
     - 1.0 ns
   * - Constraints
     - ``constraints/prq_func.sdc``, ``prq_shift.sdc``
     - ``constraints/prq_1ghz_func.sdc``, ``prq_1ghz_shift.sdc``
   * - Macro power for the drop analysis (256x128, 128x64 and 64x64)
     - 3.0, 1.5 and 1.5 mW
     - 3.34, 1.67 and 1.67 mW
   * - Layout
     - first stepping, changed in metal
     - laid out anew, tree aimed at 54 ps
   * - Spare flops
     - DFFHQNx1
     - SDFHx1, out of the chains until used
   * - Reset held low, at least
     - 4 reg_clk cycles, 18 core_clk cycles
     - 4 reg_clk cycles, 20 core_clk cycles

Everything else is the base's. The port budgets are absolute times (450 ps on
the west links, 600 ps on the fabric port, 500 ps on the command-queue link,
2.0 ns on the north edge), so the block keeps 111 ps less of each core_clk
port path than at 0.9 GHz. The uncertainties (30 ps setup, 8 ps hold), the 5%
derate, reg_clk at 200 MHz, shift at 100 MHz, the outline, the grid, the
floorplan and the 32 scan chains are the same. The testbench and its cases are
the changed base's, run with core_clk at 1.000 ns and reg_clk at 5 ns. Throughput and latency are counted
in cycles and stay as in the base: at least 0.9 requests and 0.45 responses a
cycle and at most 12 cycles from ingest to descriptor issue, and both
one-cycle loops close in one cycle. The sweep after a core reset still takes
256 cycles, now 256 ns.

The clock-path slew limit stays at 60 ps. What a slow edge costs is absolute
time (Clock slew): about 5 ps of a register-to-register path at SS for every
40 ps of slew, and a skew term near 6 ps that differs between corners. Neither
grows as the period shrinks, and hold keeps its 8 ps uncertainty, so the limit
that holds that term at 1.111 ns holds it at 1.000 ns. At 1.000 ns the 5 ps are
0.5% of the period.

The grade's worst setup path runs from ``fw_ready`` into the writer. The port
budget leaves 400 ps of the cycle, and the path into the staging macros' read
enable must also carry about 80 ps of delay for their 50 ps hold time, since
``fw_ready`` may change right after the clock edge. In run r12 it keeps
+37.3 ps at SS and +4.3 ps of hold at FF. The register-to-register paths
keep at least 60.5 ps at SS.

Eight-bank derivative
---------------------

Smaller server parts take a derivative with eight tracker banks. It has the
base's function, ``EVT_MASK`` included. Its RTL is a copy of the changed
base's in which the default of the top's ``TRACK_BANKS`` is 8, made by the
derivative's build, so the sources of the base and the 1.0 GHz grade keep 16
and rebuild unchanged. It runs at
0.9 GHz and is laid out anew in an outline of its own, 183.924 x 147.150 um,
with 22 macros: four reverse-map and four forward-map 256x128, eight tracker
banks and two ring tables 128x64, and four staging 64x64. The eight banks
stand in one row, so there is no crossbar band (Jablonec-PRQ floorplan, The
eight-bank derivative). The ports stay on the same edges in the same order as
in the first stepping. The derivative takes the final drop as the base does:
the final drop's RTL at eight banks, laid out on the derivative's outline and
pins (Jablonec-PRQ floorplan, The eight-bank final drop). The quotas count
by guest and do not depend on the bank count, and the bench cases are the
final drop's, generated at eight banks.

Sizes
~~~~~

The sizes that follow from the bank count are given below. The flop, gate
and cell counts come from the synthesis of each in run e1. Less the five
``EVT_MASK`` flops, its flop totals are those of run s1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base, 16 banks
     - Derivative, 8 banks
   * - Tracker banks (``prq_track_bank``, one 128x64 two-port macro each)
     - 16
     - 8
   * - Tracker entries, 128 a bank
     - 2,048
     - 1,024
   * - Slot bits (``track_slot_width`` in ``prq_pkg``)
     - 11: bank 3:0, entry 10:4
     - 10: bank 2:0, entry 9:3
   * - Stream fold XORed onto the group index
     - ``stream[10:0] ^ stream[15:11]``
     - ``stream[9:0] ^ stream[15:10]``
   * - Bank macro ports
     - 16 read, 16 write
     - 8 read, 8 write
   * - Bank compare of the request, the response slot and the next close
       (``prq_tracker``, ``prq_resp``)
     - 4-bit compares, 16 read enables
     - 3-bit compares, 8 read enables
   * - Read address and data of a bank
     - 7 and 64 bits (52 used)
     - 7 and 64 bits (52 used)
   * - Stage 5 operands sent to every bank (request 51 bits, side operation
       51 bits, window 20 bits)
     - fan-out 16
     - fan-out 8
   * - Bank outcomes ORed in ``prq_tracker`` (request 10 bits, side 13 bits)
     - fan-in 16
     - fan-in 8
   * - Macros
     - 30
     - 22
   * - Root clock gates, 11 units and one a bank
     - 27
     - 19
   * - Flops of the tracker banks, 319 a bank
     - 5,104
     - 2,552
   * - Flops of ``prq_tracker``, ``prq_ingest`` and ``prq_resp``
     - 374, 716 and 3,340
     - 369, 713 and 3,316
   * - Flops of the whole block
     - 14,189
     - 11,605
   * - Inferred clock gates, 26 a bank
     - 997
     - 788 (one fewer in ``prq_tracker`` itself)
   * - Standard cells after synthesis
     - 44,398
     - 35,943

A bank writes its own macro from its result register, so only the read side
passes through the crossbar. Each read address is a 2:1 choice between the
entry bits of the request and those of the side operation. The other units
keep their flops, except that every register holding a slot is one bit
narrower.
That is five registers in ``prq_tracker``, three in ``prq_ingest`` and 24 in
``prq_resp`` (16 close queue entries, four hold entries, the response slot
and three operations in flight).

The slot follows the rule of Hashes at ten bits. ``track_slot`` in
``prq_pkg`` folds the host stream ID to the slot width and XORs the group
index onto it, as ``stream_fold`` and ``tracker_slot`` of the reference model
do at eight banks. For example, stream 0xABCD with group index 0x155 gives slot
0x2B2 (bank 2, entry 0x56) at eight banks and 0x28D at sixteen. The
function returns 16 bits (``SLOT_MAX_W``), and the bits above the slot are 0
at any count. ``prq_ingest`` and ``prq_resp`` keep only the slot's own bits.

Waits and closes
~~~~~~~~~~~~~~~~

None of the wait bounds depends on the bank count. ``prq_resp`` counts the
wait of the response slot and that of the next close to leave the close
queue separately. After 8 cycles a client asks ingest for a bubble, which
reaches the bank stage 4 cycles later, so neither a response nor a close is
blocked for more than 16 cycles by requests to its bank. The bound already
assumes that every request goes to the waiting client's bank, as in the bank
arbitration model, so it holds at eight banks as at sixteen. The closes of all
banks share one queue of 15 entries, with no queue per bank. Each close keeps
the root-port place of its request, and requests hold at most 15 places (see
Admission), so at most 15 closes wait at any bank count. The queue is in
order, so the next close waits for its own bank and the closes behind it wait
for that one. The close pool, marks and quota bits belong to the final drop.

Throughput
~~~~~~~~~~

Requests keep their priority at the banks, so a meeting costs a request
nothing and delays the response or close by a cycle. The slot's low three bits
now select the bank. With slots spread evenly, the request at the tracker read
takes the bank of a waiting client in about one cycle in eight at full rate,
against one in sixteen, so responses and closes wait about twice as often.
Group indices of one stream still spread over the banks, eight consecutive
indices into eight different banks. A request is lost only when a client
reaches the 8-cycle limit and ingest holds one back for the bubble, which
takes requests that keep to one bank, as in the bench's ``bank`` run.

The tracker also holds half as many entries, so two live groups meet on one
entry twice as often, and the later one is refused (see Operations). With n
live groups spread evenly, a new group meets one with a probability of about
n/1,024, against n/2,048 in the base. A refused group holds no entry, so at
0.45 new groups a cycle that live for 200 cycles, n is 90 x (1 - r) for a
refused share r. With r = n/1,024 about 8.1% of new groups are refused,
against 4.2% in the base (90/1,114 and 90/2,138). The bench's workload picks
group indices whose slots no live group holds, so its figures leave refusals
out. Run n4 measures the refused share on the RTL at both counts with a
testbench of its own (``make refusal-rate``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run n4, seed 1
     - Base, 16 banks
     - Derivative, 8 banks
   * - New groups offered
     - 45,035
     - 45,037
   * - Refused
     - 1,842
     - 3,668
   * - Refused share
     - 4.09%
     - 8.14%
   * - Live groups, mean
     - 86.81
     - 83.15
   * - Live groups over entries
     - 4.24%
     - 8.12%
   * - Band, three binomial sigma
     - 3.95% to 4.52%
     - 7.73% to 8.51%

The testbench offers single-request groups at 0.45 a cycle with random group
indices over 256 host streams and four guests, answers each opened group 200
cycles after its request was taken, and counts the automatic responses with
reason 3 over 100,000 cycles. Over seeds 1 to 20 the refused share is 4.20%
at sixteen banks and 8.16% at eight, within 1% of live groups over entries.
A new group never meets a group of its own stream, and an entry stays held
for up to 4 cycles after its guest response, and these two pull the rate by
about that much in opposite directions (run n4).

The hash also changes which pairs of groups collide. Stream bit 10 now folds
onto slot bit 0. Stream 0x0000 with group 0x001 and stream 0x0400 with group
0x000 take slots 0x001 and 0x400 at sixteen banks, so both groups open, but
both take slot 0x001 at eight banks, where the second group is refused while
the first is live. The refusal itself follows the rules of Operations, which
are the same at any bank count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench figure
     - Limit
     - Base, run r12
     - Derivative
   * - ``requests_per_cycle`` (``workload``)
     - at least 0.9
     - 0.9989
     - 0.9989 (run e2)
   * - ``responses_per_cycle`` (``workload``)
     - at least 0.45
     - 0.5061
     - 0.5203 (run e2)
   * - ``issue_latency_cycles`` (``latency``)
     - at most 12
     - 10
     - 10 (run e2)

The cases of the derivative are drawn at eight banks, so its workload is not
the base's request for request, and its higher response rate comes from
those draws, not from the bank count. The largest bounded wait that the
bench reads is 22 cycles in the ``bank`` run and 25 in the ``model`` run,
against the bound of 28 cycles for a response with no other response ahead of
it (see Response pipeline), as in the base.

Scan chains
~~~~~~~~~~~

The derivative keeps the 32 chains, 31 on core_clk and one on reg_clk, with
no chain over 600 flops. In run e2 they hold 357 to 420
flops. Because the derivative's RTL contains ``EVT_MASK``, its five mask flops
are swapped and stitched like any other flop. The spare flops are SDFHx1 and
stay out of the chains until they are used.

What stays the same
~~~~~~~~~~~~~~~~~~~

The slot never reaches a port. The descriptor, the root-port response and the
event record carry the host stream ID and the group index, never the slot, so
no field at the ports changes at eight banks, and reserved bits are driven 0
as in the base. The register map is the base's, ``EVT_MASK`` included. No
register reports a tracker size or occupancy, and the counters count traffic
only. ``ID`` reads 0x5052_5130 as in the base, so software cannot tell the
derivative from the base by it.

The clocks (core_clk at 1.111 ns, reg_clk at 200 MHz, shift at 100 MHz), the
port budgets, the uncertainties and the derate are the base's. So are the
request and response pipelines and their latency (10 cycles to ``fw_valid``,
and 28 cycles from cq\_ to rp\_ under the conditions of Response pipeline),
the group protocol and the 10-bit issue numbers. The 16-place root-port queue,
the 64-entry staging buffer, the 256-cycle sweep and the reset rules are
unchanged too. Each bank is the base's ``prq_track_bank`` without change, so
the bank loop holds the same logic.
