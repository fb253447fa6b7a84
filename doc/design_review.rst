Jablonec-PRQ design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below has the case that broke
the plan, how serious it is, the fix now in the specification, and the bench
run or layout run that covers it. Findings R12 to R15 came from a second
reading of the plan and were checked against the specification as it stands.
Findings R17 to R19 came from a review of the final drop's RTL after run r5,
with cases run on its bench, and all three are fixed in the final drop. R20
came from a second reading of the final drop's RTL after the R17 to R19 fixes,
again with its case run on the bench, and is fixed in the final drop as well.
Findings C1 to C4 came from reading the layouts of runs r5 and f2, and
runs k0 to k3 and r6 cover them. Findings H1 to H5 came from reading release
1.0 and a clean-checkout run of it, J1 to J4 from reading release 1.0.1
and its run r7, K1 to K4 from reading release 1.1 and its run r9, and L1
to L3 from reading release 1.2 and its runs r10 and r11. D1 to D4 came from a
review of the plan for the eight-bank derivative, and M1 and M2 from reading
release 1.3. D5 to D16 came from a review of the derivative with no part in
it, given only the requirements, the specification with its section on the
derivative and the floorplan's derivation, which worked a response and a
request stream meeting at one bank of eight, the tracker at half capacity,
the pins per edge against their pitch and the outline against the macros'
footprint and channels. N1 to N4 came from reading release 1.4, P1 to P3
from reading release 1.5, and W1 and W2 from reading release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the ingest root gate off and ``pr_ready`` at 1, a beat taken in the
       first cycle of traffic reaches a skid buffer whose clock arrives one
       edge late, and the request is lost. The cq\_ link fails the same way.
     - serious
     - Skid buffers, ready flops and enable flops run on the free-running
       clock; downstream enables come from the registered port valid.
     - Bench run ``latency``: single requests and responses after idle gaps
       of 2 to 100 cycles, each accepted beat checked on fw\_ or rp\_.
   * - R2
     - With ``core_rst_n`` held from a random start and the root gate enables
       reset to 0, synchronously reset flops never see an edge, so
       ``fw_valid`` keeps its start value and the sweep's macros get no clock.
     - serious
     - The synchronized reset and the sweep's busy bit are ORed into every root
       gate enable, and the minimum reset length covers the enable flops.
     - Four-state run from all X (no control output unknown after reset); bench
       run ``resets`` from a random start with valid outputs checked low.
   * - R3
     - A core reset alone clears the event FIFO's write pointer while the read
       pointer is 5, so the register side sends 11 stale words. A reset of one
       side alone leaves the access toggles unequal and replays an access. A
       register write just after both resets is overwritten by the sweep.
     - serious
     - Each reset is synchronized into both domains, both sides of each
       crossing stay idle until both domains are out of reset, and accesses to
       core tables are not acknowledged until the sweep has ended.
     - Bench run ``resets``: each reset alone and both together with an event
       and a register write in flight, and a write in the first cycle after
       reset read back after the sweep.
   * - R4
     - ``rp_ready`` is low for 100 cycles, then high for two edges. With a
       registered ready the output register cannot load the next response in
       time, so one is sent twice, and dropping valid after each beat halves
       fw\_ to 0.5 per cycle.
     - serious
     - On fw\_, rp\_ and evt\_ the ready input drives the output register's
       load enable directly. Receiving links keep a registered ready and a
       two-entry skid buffer.
     - Bench run ``ready`` with single-cycle highs after long lows, each beat
       checked exactly once, and the workload's ``requests_per_cycle``.
   * - R5
     - Six back-to-back responses have closed their groups when ``rp_ready``
       falls, and only three fit between the bank and the port, so a response
       to a closed group is lost.
     - serious
     - A guest response takes its bank only while it holds a root-port queue
       place, and automatic responses have one reserved from ingest.
     - Bench run ``ready``: cq\_ bursts at one per cycle with ``rp_ready``
       stalls of 1 to 10 cycles, one response per group.
   * - R6
     - Final drop, limit 1 with one group open. A group of three requests is
       refused at its first request after the tracker opened it, the first is
       answered, the other two are posted, the guest answers again and the
       counter underflows.
     - serious
     - The refusal covers the whole group through a close that marks the entry
       refused, a short list covers the cycles until it lands, and the counter
       moves only on accepted opens and on closes of counted groups.
     - Final drop bench run ``quota``: limits 0, 1 and 2, refused groups of
       one and four requests, requests of a refused group 0 to 6 cycles after
       the opener, and counts read back after every kind of close (run r5).
   * - R7
     - A full ring drops 1,000 requests in 247 reg_clk cycles. A counter on
       reg_clk fed by the event FIFO or a toggle reads 80 to 247.
     - serious
     - Counters count on core_clk, saturate and are read through the register
       handshake. Events are coalesced, and an event that finds the FIFO full
       is dropped and counted.
     - Bench run ``rings``: a full-ring burst of 1,000 requests with
       ``evt_ready`` low for part of it, then a counter read of 1,000.
   * - R8
     - 3,112 macro input pins each need 50 ps of hold at every corner. At about
       five buffers a pin that is some 15% of the cell area, against the 10%
       limit.
     - serious
     - Macros are clocked about 30 ps ahead of their launch registers inside
       the 80 ps skew budget (40 ps, as first planned, took the skew to 84 ps).
       Hold repair may use delay cells.
     - The hold-buffer script on the routed layout: 4.38% of cell area and
       0.12 delay cells a macro input pin (run r4).
   * - R9
     - A ring base needs address bits 63:5, which with size and enable is 76
       bits in a 64-bit word, so a base at or above 2^52 cannot be set.
     - serious
     - Ring bases are 4 KiB aligned and sizes are powers of two, so the base
       word is 58 bits and the pointer word 34.
     - Bench run ``rings``: base bit 63 set and the largest ring, fw_addr
       checked at the first descriptor and across the wrap.
   * - R10
     - Root gates at one point with a tree per branch put the map read
       registers about 215 um from the root and the enable flops 10 um away,
       so the far branches arrive 80 to 100 ps late.
     - serious
     - Every root-gated branch is built to one common insertion delay, with
       short branches padded after their gates.
     - The skew script and sign-off's clock items at SS and FF after the first
       clock tree. Not run yet.
   * - R11
     - The locked ceiling of 92,000 cells lets a netlist three times the
       estimate pass the size check.
     - not taken
     - The ceiling is twice the estimate because synthesis settings alone move
       the count by half. The planned size is set with ``TRACK_BANKS`` and held
       by our own count against 46,000 and 50,000.
     - The first synthesis' cell count in the runs table and the README.
   * - R12
     - Group H owns tracker entry E and group G of another stream hashes to E.
       Refusing G by marking or freeing E, as for an over-quota group, erases
       H, so the guest's later response to H matches nothing and H's device
       waits forever.
     - serious
     - On a tag mismatch the entry is never written. A non-last request is
       dropped and a last one answered at once. G may open E once it is free.
     - Bench run ``tracker``: a collision in which the live group later
       completes normally and the other group gets one automatic response.
   * - R13
     - The tail advances at the ring stage, before the descriptor is written.
       With fw_ready low, software reads tail 6, reads slot 5 from memory and
       finds the previous lap's descriptor.
     - serious
     - A ring read counts descriptors up to its own place in the pipeline and
       is acknowledged only once all of them have passed the fw\_ handshake.
     - Bench run ``tailread``, which checks every acknowledged tail against the
       bench's own record of fw\_ handshakes.
   * - R14
     - A last request dropped at a full ring leaves the in-flight window at
       once. An early guest response then finds the group posted, closes it and
       is sent, and the automatic response follows, so the device gets two
       responses, one for a request never posted.
     - serious
     - A dropped last request stays in the window until its automatic close is
       written. The early response is held, then dropped as unexpected.
     - Bench run ``tracker``: a ring-full last request with an early guest
       response, one automatic response only.
   * - R15
     - Requests of one group in one bank at full rate, dropped at a full ring,
       leave no free bank cycle, so a response for another group in that bank
       waits as long as the stream lasts, with every later response behind it.
     - serious
     - A response that has waited 8 cycles for its bank makes ingest hold back
       one request, so no response waits more than 16 cycles for its bank.
     - Bench run ``bank``: single-bank traffic with responses to that bank,
       the largest wait reported and bounded.
   * - R16
     - Sixteen banks after the first synthesis: eight pairs of tracker macros,
       the ring pair and a staging pair need 267 um of width against 201 um,
       so the planned single tracker row does not fit, and 14,184 flops in 20
       chains exceed 600 flops a chain.
     - serious
     - The banks stand in two rows of four pairs with the crossbar band
       between them, and the scan ports grew to 32 chains before the pins were
       fixed. The throughput targets stand, since more banks only make bank
       conflicts rarer.
     - The floorplan and scan check in the landing test, and run c1.
   * - R17
     - Final drop, guest at its limit. A single-request group is refused over
       quota at the ring stage, so a quota close is queued and no mark. An
       unmapped last request of the same stream and group one cycle later
       frees the entry before that close runs, is taken as the close of a
       counted group, and lowers the count. The count wraps to 4,095 when the
       guest's counted group closes, and the guest can open no group until a
       core reset.
     - serious
     - The response pipeline keeps a flag for each quota close in the close
       queue until its bank has run it. An unmapped last request that frees
       an entry is not counted when its stream and group match a flagged close
       or the close being queued, and the match clears that flag, since the
       entry may open again for a counted group.
     - Bench run ``quota``, step "waiting quota close overtaken by an unmapped
       last request": 1 to 6 idle cycles between the refused and the unmapped
       request, so that the quota close still waits in the close queue at 1 to
       4, with the count read after each overtake and after the held group
       closes. It fails when the match with the waiting closes is tied to 0.
       The step "quota close overtaken by an unmapped last request" before it
       covers the close being queued in the same cycle.
   * - R18
     - Final drop. A refused group's mark waits behind six others for a
       flooded bank while an unmapped last request frees the group's entry and
       the guest's count falls below its limit. A new group with the same
       stream and group index arrives after the count fell, passes the compare,
       but is still taken as refused because the mark has not run, and the
       mark then turns its entry to refused.
     - minor
     - An unmapped last request that frees a listed group's entry takes the
       group off the list in the cycle that its result reaches the response
       pipeline. A mark sets state 3 only on an open entry that holds its
       refused opener's issue number, which an open entry now keeps until its
       last request, so the old group's marks leave the new group alone.
     - Bench run ``quota``, step "unmapped last request that frees a listed
       group": the unmapped request before the count falls and right ahead of
       the new group, which must open and close normally. Before the fix the
       new group was answered with reason 3.
   * - R19
     - Final drop. Ten marks of one guest wait for a flooded bank. Their issue
       numbers hold the oldest number in flight back, so another guest's
       response to a posted group is held as not yet posted and leaves 54
       cycles after its cq\_ handshake, against 28.
     - moderate
     - The oldest number in flight is taken over the writer and the ring-full
       and quota closes only, through a window bit for each in the close
       queue. A queue of their own for marks was not taken, because it is
       larger and the one queue's order keeps a quota close from freeing an
       entry whose group is still listed.
     - Bench run ``quota``, step "marks waiting for a flooded bank", the
       review's case with the response bounded at 28 cycles from its cq\_
       handshake. Until ``rp_valid`` rose, the bench counted 53 cycles before
       the fix and counts 11 after.
   * - R20
     - Final drop. A quota close, or a ring-full close, of bank 11 is queued
       right behind the ten marks of R19, which wait for a flooded bank. The
       close queue issues strictly in order, so the close waits for every mark
       although its bank is free, and its issue number stays the oldest in
       flight. Another guest's response to a posted group leaves 41 cycles
       after its cq\_ handshake, against 28, and the close's own automatic
       response 56 cycles after its request, against 34.
     - moderate
     - The close queue is a pool of 16 entries with an age bit for each pair.
       The oldest waiting close whose bank is free goes, so the closes of one
       bank keep their order and any close may pass closes that wait for
       another bank. Results free their entry by number, and the close wait
       counter is cleared only when a close goes while none is blocked, so a
       passing close cannot take the bubble of a blocked one. A queue or
       pointer of their own for marks was not taken, because a mark of a free
       bank behind them would still hold back its group's quota close.
     - Bench run ``quota``, step "closes queued behind waiting marks": R19's
       traffic with a quota close and then a ring-full close right behind the
       marks, guest 2's response bounded at 28 cycles from its cq\_ handshake
       and the close's response at 34 from its request. Before the fix the
       step failed with 41 and 56 cycles, and the largest bounded wait is now
       20.
   * - C1
     - Layout of the final drop in run f2. The core_clk skew at SS is 80.0 ps,
       exactly the limit, and the base's 71.3 ps. The macros, hung 30 ps ahead
       of their branch's registers, land up to 20 ps further ahead once
       routed, and a few fine-gate groups sit at each end of the registers'
       53 ps, so the next layout can fail on noise alone.
     - serious
     - The ECO stage delays every sink that arrives more than 55 ps before
       the latest one, with BUFx2 cells behind its driver until it is within
       3 ps of that floor. The macros keep what the window leaves of their
       lead, so their hold cost stays low.
     - Runs k1 to k3 (58.3 and 35.2 ps at SS and FF in the base, 56.5 and
       44.0 ps in the final drop) and the clean-checkout run r6.
   * - C2
     - Layout of the base in run r5. The clock tree builder put a BUFx12
       behind 1,916 of the 1,924 fine gates (about 450 um2), and
       clock power was
       13.5 of the 26.0 mW of standard-cell power on the workload. Synthesis
       had only ICGx1, so it gave each gate five or six registers, and
       placement left each gate by its enable logic, up to 95 um from its
       registers, where an ICGx1 cannot meet the leaves' slew.
     - moderate
     - Synthesis infers ICGx4 for up to twelve registers (997 gates), and the
       clock tree stage moves each gate whose registers lie within 20 um to
       their middle as a leaf of the tree. Clock cells fell from 1,137.6 to
       553.5 um2 and clock power to 8.9 mW.
     - Runs k0 to k2, and run r6.
   * - C3
     - Utilization. The base's routed cells took 68.4% of the core less
       macros against our own 65% bound, and the final drop's synthesized
       cells 62.2% against about 54% and its routed cells 82.8%.
     - moderate
     - The base meets the bound with the fixes of C2 (64.5% in run k2). The
       final drop's additions were measured by unit and the one smaller
       structure found, a shared close-queue compare, is in the drop. Its
       two figures (61.0% and 79.3% in run k3) stay listed misses, because
       the per-guest counts in flops that the specification asks for take
       most of the area.
     - Our own utilization check in runs k2, k3 and r6.
   * - C4
     - Timing. The worst setup path of both revisions runs from ``fw_ready``
       through twelve cells into the writer's unread-word flag, on a port
       whose budget leaves about 480 ps inside the block.
     - minor
     - None. The path keeps 53 ps at SS after the clock work (run k2),
       against 52.6 ps before it, and the ECO stage repairs setup to a 50 ps
       margin, so the frozen RTL stays as it is.
     - Sign-off's setup report in runs k2 and r6.
   * - H1
     - Bench of the final drop. Mutants 27 and 28 survived because no run
       queued more than ten closes, so entries 10 to 15 of the close pool
       were never used, although legal traffic reaches them.
     - serious
     - A ``quota`` step fills the pool four times with refused openers into
       a busy bank, ring-full, quota and mark closes among them, and bounds
       the responses at the ports. Working out the bound showed that
       requests hold at most 15 of the 16 root-port places, because ingest
       counts them a cycle late, so at most 15 closes are queued and entry 15
       is never used. The specification now gives that bound, and corrects
       its sentence on ``pr_ready``, which follows the skid buffer's room.
       A pool of 15 entries would do. It kept 16 until release 1.6, since no
       RTL changed after release 1.0, so mutant 28 in entry 15 could never
       be seen. Release 1.6 synthesized the pool at 15 entries in both final
       drops: the response unit came out 265 cells and 48.1 um2 smaller in
       the final drop and 274 cells and 55.2 um2 in the eight-bank one, and
       the whole netlist 34.0 and 73.2 um2 smaller. So the pool has 15
       entries, made as a late change on each drop's routed layout.
     - Bench run ``quota`` (entries 0 to 14 used, at most 17 requests taken
       with ``rp_ready`` low), failing on mutant 27 and on mutant 28 in each
       of entries 0 to 14. The close pool bench (``make close-pool``)
       checks in ``quota`` on both final drops that no close is pushed into
       a full pool and that 15 closes are queued at once. It fails on a
       14-entry copy, which the main bench passes (run x1).
   * - H2
     - Bench. Mutants 5 (base) and 8 (final drop) keep the root clock gates
       of ingest, the tracker, its banks and the ring open at all times. No
       port shows it, but the specification's clock gating and the idle power
       target rest on those gates closing.
     - moderate
     - A second bench wraps the main one and reads every root gate's enable
       through a probe bound into the gate cells. Once the block has been idle for 12 core_clk and then 4
       reg_clk cycles every enable must be 0 and stay 0 until the next
       activity. Sign-off's design check keeps the main bench out of the
       design, and the main bench also runs on netlists, so the check cannot
       live there. Sign-off counts such a bench for coverage and mutants but
       not at a release, where both mutants remain survivors.
     - Runs ``workload`` and ``regs`` of ``prq_gates_tb``, which caught both
       mutants in ``make function`` and ``make final-function`` and fail on a
       settle time without its reg_clk part.
   * - H3
     - Hand-off. The timing models were never read back into a top level, so
       nothing showed that integration sees the block's ports as sign-off
       does.
     - moderate
     - ``make views`` and ``make final-views`` read the SS and FF models back
       at a one-instance top with the port budgets of the integration notes,
       and fail on a timed port without an arc or a group whose worst slack
       differs from the flat layout's by more than the tolerance that the
       integration notes derive.
     - Run v1 (largest differences -14.9 ps for input setup, within the
       input wires' allowance, and -1.1 ps on outputs), failing on a model
       without ``fw_ready``'s arcs.
   * - H4
     - Documents. Neither the README nor run r6's record said that
       ``make signoff`` ends with a non-zero status while the final drop's
       utilization misses stand.
     - minor
     - The README says which two lines fail, that this is expected while
       they are listed, and how a real failure looks. Run r6's record gives
       its run time and what it kept of the status.
     - README, Building and testing.
   * - H5
     - Build. ``make final-sources`` did not depend on ``tb/unit/``, so a
       change to a unit bench was missed by a build in place.
     - minor
     - The final drop's sources now depend on every file in ``tb/unit/``.
     - Touching ``tb/unit/run.sh`` makes the built sources out of date.
   * - J1
     - Clock tree. Neither mode's constraints limited the slew on clock paths,
       so the tree was held only to the library's data-path limit, and the
       worst clock pin read 82.3 ps at SS in the base and 103.4 ps in the final
       drop (run r6), on a tree whose skew and hold margins are single
       picoseconds.
     - serious
     - The specification derives a 60 ps limit at SS (Clock slew), and both
       modes' constraints set it for core_clk and reg_clk. The tree builder
       takes it as its aim, the macros get a BUFx16f each and far taps a
       BUFx12, and skew pads no longer drive a leaf. Our own clock check reads
       every pin of both trees at SS, TT and FF in both modes, fails on a
       missing limit and names every pin over it.
     - Runs t1 to t11 (in place) and r9. The check failed on run r7's base
       (60 pins over, worst 82.3 ps) and on the new base with the limit
       lowered to 50 ps (35 pins over).
   * - J2
     - Clock tree. At the clock tree stage the macros missed their aim by -10
       to +60 ps in the final drop and -9 to +30 ps in the base (run r6), and
       two macros set both ends of the final drop's skew.
     - moderate
     - Three causes in the hang, all fixed in the clock tree stage. Its
       foretelling of a far tap's arrival ran 10 to 30 ps short, so each trial
       is now measured and the nearest measured source kept. Its pads, an
       HB1xp67 of about 38 ps for any shortfall over 10 ps, overshot, so a
       source and a pad are now picked together. Taps up to 90 um away loaded
       the tapped branch, so those go through a tap buffer. The aim itself,
       30 ps before the branch's mean, lay outside the registers' spread, and
       is now 5 ps before it.
     - Run r9: macro arrival against aim at the clock tree stage and
       after routing, for both revisions.
   * - J3
     - Area and power. Hold repair added 7,834 buffers to the base and 7,636
       to the final drop (run r6), and nothing said which paths needed them.
     - serious
     - ``make hold-breakdown`` splits them by stage, need and path class. On
       run r7's layouts scan shift paths took 4,516 and 4,743 of them, and
       by its estimate only a third were needed at FF without the flow's
       margins. The scan chains are now regrouped by clock leaf after the
       tree, and hold is repaired with no margin of its own after the tree,
       not on global routes, and with 3 ps at the ECO stage: 2,690 and 2,502
       buffers in run r9. The classes left are explained in its record.
     - Runs t1 to t11 and r9, the breakdown before and after in both
       revisions.
   * - J4
     - Hand-off. The base's ``pr_valid`` had a rising setup arc 20 ps above the
       flat path in run v1's read-back, with no cause traced.
     - minor
     - The model writer times that arc with ``pr_ready``, which shares a gate
       with ``pr_valid`` inside the block, at its capacitance limit. The model
       is exact at that load and 5.3 ps pessimistic at the port with the
       constraints' 5 fF. The views are kept as they are (integration notes,
       The setup of pr_valid and the load on pr_ready).
     - Run v1's views, rebuilt with the arcs' tables recomputed within
       0.03 ps.
   * - K1
     - Hand-off. The output buffer step skipped an output whose driver was
       already a buffer or inverter, so twelve outputs (``pr_ready``,
       ``fw_valid``, ``rp_valid``, ``fw_data[41]`` to ``fw_data[49]``) also fed
       logic inside the block from their pin net, and their internal paths
       depended on the quadrant's load with no model arc to carry them.
     - moderate
     - The clock tree stage now buffers every output whose net has another
       load, so each port is its net's only load. Our own outputs check reads
       this by query on every output and failed on release 1.1's layout
       (13 shared outputs, ``scan_out[14]`` among them). With ``pr_ready``
       buffered, the read-back of ``pr_valid``'s setup lost its gap.
     - Our own checks and the read-back of the views, release 1.2.
   * - K2
     - Documents. The README's Release 1.1 section said that the views of that
       release were not read back, while run r9's record shows the read-back at
       SS and FF passing.
     - minor
     - The README says that the SS and FF models were read back and passed,
       and that only the TT model is not read back.
     - README, Release 1.1.
   * - K3
     - Timing. The base's west inputs lost 70 ps of flat setup slack at SS
       from run r7 to run r9 (225.7 to 156.1 ps), and their read-back gap grew
       from 5.3 to 12.8 ps, with neither traced.
     - minor
     - Traced by rebuilding r7 and r9 and four trials. The clock-path slew limit
       makes a tree in which the registers behind ``pr_valid`` arrive about
       5 ps later against the port budget's reference at FF, so the tree's
       hold repair put HB2xp67 cells on ``pr_valid``'s net (+42 ps), and the
       setup repair on global routes made an OR3 on the path RVT (+26 ps).
       The read-back gap was ``pr_ready``'s load alone, which through that OR3
       now reached the port's worst edge. K1's buffer on ``pr_ready`` removes
       the gap. No change was made for the slack, which keeps more than 150 ps.
     - Release 1.2 record, K3.
   * - K4
     - Area. 8 and 15 cells named as hold buffers first appeared on the global
       routes, where the flow runs no hold repair.
     - minor
     - The setup repair on the global routes ends with the layout tool's own
       hold repair of the ends that it broke (17 ends at -26.7 ps in the base)
       and names those cells like any hold repair. The breakdown's counts
       match the tool's own totals, so they are right. The comment in the
       routing script now says so.
     - Release 1.2 record, K4.
   * - L1
     - Clock. The tree builder aimed at the clock-path slew limit itself, so
       leaf slew at SS sat a few ps under it and moved from layout to layout.
       Run r10's final drop read 61.6 ps at four clock pins of
       ``u_rmap.entry_q[2]``, and the grade's first trial (run g0) 62.6 ps at
       the end of a 119 um trunk wire.
     - moderate
     - Measured between the tree stage and sign-off's extraction and between
       layouts (Jablonec-PRQ floorplan, Clock tree aim). Every layout built
       anew aims its tree at 54 ps, and its ECO stage makes a clock buffer
       larger until its loads read within 54 ps on the extracted wires. The
       first stepping keeps its tree. The final drop is laid out again with
       the aim and recorded anew.
     - Runs g0 to g2 and the Release 1.3 record, with our own clock check on
       the grade and the final drop.
   * - L2
     - Test. The five ``EVT_MASK`` flops of the changed base are plain spare
       flops outside the scan chains, and the cost was not stated.
     - minor
     - Counted structurally on the changed base's netlist: 213 to 860 of
       445,202 stuck-at faults (0.048% to 0.193%) are lost (integration notes,
       Scan). The grade's spare flops are SDFHx1 that a metal change can join
       to a chain, for 15.0 um2 (Jablonec-PRQ floorplan, Spares of the 1.0 GHz
       grade). Our own scan check accepts them outside the chains only while
       every input is tied, and failed on one whose SI was wired.
     - Release 1.3 record, our own scan check on the grade.
   * - L3
     - Documents. The README showed run r6's floorplan, with neither the
       spares nor a current layout.
     - minor
     - The README shows the shipping base's routed layout (run r11's build) with
       its macros by unit, cell density, free and used spares and port
       edges, drawn by ``make base-image`` at the size it is shown.
     - README.
   * - D1
     - Floorplan. An outline sized for 50% synthesized utilization, as the
       base's was, would be 183.17 x 146.53 um, narrower than the 183.2 um that
       the four map pairs need in one row, and two 84 um macros cannot stack
       in that height.
     - moderate
     - The derivative's outline is derived from the map row and the routed
       bound instead, and the synthesized utilization that follows (49.1%)
       is stated and held to 47% to 51% (Jablonec-PRQ floorplan, The
       eight-bank derivative).
     - Run e2, our own utilization check and floorplan check.
   * - D2
     - Floorplan. The base's routed cells came out 1.31 times its synthesized
       ones and the grade's 1.32 times (run r12). At 50% synthesized the
       derivative would route to 65.5% to 66%, over our 65% bound.
     - moderate
     - The width is the smallest on the base's track phase whose rows less
       macros hold 1.32 times the synthesized cells within 65%, 183.924 um,
       with a fallback outline stated for a layout that routes over.
     - Run e2 (routed utilization in our own check).
   * - D3
     - Test. The bank case names banks 9 and 10, which no slot reaches at
       eight banks, so the cases could not be generated at eight banks as
       written.
     - moderate
     - The generator folds each bank that a case names to the bank count,
       keeping named banks apart, and stops on a bank beyond the count. It
       stopped on bank 9 before the fold was added. The sixteen-bank cases
       come out byte for byte as before.
     - ``make cases``, bench run ``bank`` on the eight-bank cases.
   * - D4
     - Floorplan. The owner of the quotas could not tell what the final drop
       would take in the derivative's outline.
     - minor
     - A trial synthesis of the final drop at eight banks gives 7,535.2 um2,
       62.6% of the derivative's rows less macros and about 81% once routed,
       stated in the floorplan document and the integration notes. Release
       1.5 lays the drop out on the derivative's outline, where it routes
       with no violation and meets timing, at 62.6% synthesized and 80.4%
       routed.
     - Run e1 (synthesis), run e3 (``make bank8-final-layout``).
   * - M1
     - Hand-off. Every configuration hands off a TT timing model, and none had
       been read back since release 1.0.1.
     - minor
     - The read-back compares setup at SS and TT and hold at TT and FF, and
       fails on a missing corner or group. ``make signoff`` builds and reads
       back the views of all four configurations.
     - Run r13 (READBACK PASS on each configuration's views).
   * - M2
     - Record. The path classes group paths by start and end names, so each
       one-cycle loop's slack was only bounded by its unit's class.
     - minor
     - Each loop is timed at SS from the registers that the specification
       names for it back to them, on sign-off's extraction (``make
       loop-table``, run at the end of ``make signoff``).
     - Run r13, loop table in the Release 1.4 record.
   * - N1
     - Timing record. The loop table timed the base, the grade and the
       derivative but not the final drop, whose ring loop the quota compare
       lengthens, nor the drop's loop through ``u_ring.listed_q`` and the
       refusal and mark logic, which the specification did not name.
     - moderate
     - The specification names the refused-group loop with its registers
       (Final drop, One-cycle loops), and ``make loop-table`` times every loop of
       both final drops, at sixteen and at eight banks, from their own
       registers at SS.
     - Run e3, the loop table of the Release 1.5 record.
   * - N2
     - Function. The accepted bank counts were 4 to 16, but the RTL serves
       only powers of two: at 12 banks four of the sixteen slot banks have no
       tracker bank, and run s1 synthesized 12.
     - moderate
     - The specification (Hashes) states that 4, 8 and 16 are served and
       why. The top, ingest, tracker and response path stop elaboration at
       any other count, seen to fail at 12 in synthesis and in the
       simulator. The record of run s1 says that its 12-bank figures are of
       a configuration that does not work. Every netlist is unchanged.
     - Synthesis at 12 banks stops; run r14 (layouts byte for byte).
   * - N3
     - Test. The package default of ``TRACK_BANKS`` was 8 and the top's 16,
       and the ingest and response-path unit benches built at 8 and checked
       ``slot[9:0]`` only, so no unit bench checked the slot's top bit at
       sixteen banks.
     - minor
     - The package default is 16. The ingest and response-path benches take
       the bank count as a parameter, check every slot bit and that each bit
       is seen at 0 and 1, and the unit runners build them at 8 and 16 banks
       (``make unit-banks``, since release 1.6, see P2). The runners failed
       on a copy of the RTL with the slot's top bit forced and on a bench
       whose unit kept another count.
     - ``make unit-banks`` in ``make test``.
   * - N4
     - Function, open since D6. No run measured the refusal rate at half
       capacity.
     - moderate
     - A bench of our own drives the RTL at 0.45 new groups a cycle with
       random group indices, each group live 200 cycles, and counts the
       groups refused: 4.09% at sixteen banks and 8.14% at eight, within
       three binomial sigma of live groups over entries. The specification
       gives the rates and why they lie under its first estimate.
     - Run n4 (``make refusal-rate``).
   * - P1
     - Test. The ingest unit bench failed one check at seeds 3, 4 and 8 ("84
       routed commands, 83 tags" at seed 3), counted at the end of the run;
       the runner's seed 1 hid it.
     - serious until its cause was known
     - The waveform shows a bench fault. Ingest clears its command flag only
       at a gated edge that sees ``tbl_valid`` low, one cycle after its root
       enable sees the fall. The bench's register agent raised ``tbl_valid``
       for the next command one cycle after the fall, and when the gate was
       shut there the command was never taken. The block's core agent keeps
       ``tbl_valid`` low for two cycles, proved by ``make table-gap``, so the
       RTL is not at fault. The bench keeps the gap, checks it, and fails at
       once on a command without its tag. The specification states the gap.
     - Run u1 (waveform cycles, the proof, failing on two mutated agents);
       ``make unit-seeds``.
   * - P2
     - Test. The unit runners built at the package default of 16 banks, and
       the ingest and response-path benches, written for eight banks and a
       10-bit slot, failed there while ``make unit-banks`` ran edited copies.
     - moderate
     - Both benches take the bank count as a parameter with the slot width
       from it and keep every check. The runners take the count and the seed,
       run both counts by default and make an elaboration stop an error. They
       replace the copies in the landing test. Every unit bench ran at 20
       seeds at each count that it serves. The misses are ``tb_prq_smoke``
       at seeds 9, 10 and 15, where the ring's simulation assertion trips at
       the first edge of a random start, before the reset synchronizer has
       been cleared. The RTL is unchanged, so they are listed misses.
     - Run u1 (``make unit-banks``, ``make unit-seeds``).
   * - P3
     - Margin. The eight-bank final drop's worst clock pin at SS was 59.4 ps
       against the 60 ps limit (run r14), at a leaf buffer input that the
       ECO stage left above the tree's 54 ps aim.
     - moderate
     - The ECO stage had added nothing on that net. It named the net and
       left it, because its driver was a fine clock gate 46 um away and the
       stage sized only buffers. The stage now sizes such a gate up to an
       ICGx5. That changes the derivative's layout as well, whose own gate
       drove a 59.0 ps net. The worst pins of every configuration are in the
       Release 1.6 table.
     - Runs e4 and r16.
   * - W1
     - Ordering. With fw\_ stalled on a group's last descriptor and its guest
       response held, requests dropped at a full or disabled ring give back
       their staging slots and keep taking issue numbers. About 512 numbers on,
       a queued automatic close looks older than the writer's descriptor, and
       past 1,024 the window wraps. The held response then leaves on rp\_ and a
       ring read is acknowledged before the descriptor is posted.
     - serious
     - Ingest takes no request while the window holds 250 numbers, so it never
       holds more than 255 and every modulo compare of two numbers orders them
       correctly. The specification's Admission, Issue sequence numbers and
       Protocol models sections state the bound.
     - ``make window`` (fails on the RTL before the bound, at 537 and 1,023
       dropped requests); main bench throughput unchanged.
   * - W2
     - Resets. The other domain's reset copies assert at any phase of the clock
       that reads them and gated several flops each that they do not reset. A
       core reset near the edge that completes a register read could leave the
       register side in DONE without ``reg_ack``, and a register reset near the
       core agent's take could run a table write with fields mixed from two
       commands.
     - serious
     - The register reset's copy in the core domain passes one more core_clk
       flop. The core reset's copy in the register domain stays immediate, so
       that no core register is acknowledged from the edge that sees it, and
       decides only ``ack_q``, which the access sequence follows. The root
       gate enables are set by the crossing resets as resets. The reset
       crossing entries of the sign-off configurations say so.
     - ``make reset-copies`` (fails on the RTL before the change in three
       units); reset tests of the main bench.
   * - D5
     - Function. The slot hash changes which groups collide. Stream 0x0000 with
       group 0x001 and stream 0x0400 with group 0x000 take slots 0x001 and
       0x400 at sixteen banks, but both take slot 0x001 at eight, so the
       second group is refused while the first is live. The documents said
       that nothing at the ports changes.
     - moderate
     - The interface document gives the rule at both counts with this example,
       and the specification's derivative section says that the two refuse
       different pairs. The refusal itself is the same at any count.
     - Bench run ``tracker`` on the eight-bank cases, whose colliding groups
       the reference model picks at eight banks.
   * - D6
     - Function. The refusal rate at half capacity was neither stated nor
       measured. With 90 live groups a new group meets a live one with about
       8.8% probability against 4.4% in the base.
     - moderate
     - Stated in the specification (Eight-bank derivative, Throughput), and
       measured on the RTL at both counts by a bench of our own outside the
       locked testbench (N4).
     - Run n4 (``make refusal-rate``).
   * - D7
     - Build. Setting the default of ``TRACK_BANKS`` to 8 in ``rtl/`` would
       rebuild the frozen base and the grade at eight banks.
     - moderate
     - ``rtl/`` keeps 16. The derivative's build writes a copy with the
       default at 8, since sign-off reads the RTL with its defaults and the
       bench may not override parameters. The specification now says so.
     - Run r13: the first stepping rebuilt byte for byte, and sign-off of the
       derivative proves its netlist against the copy.
   * - D8
     - Area. The spare clusters follow the free rows and the reach, not the
       logic, so at 99 clusters with scan flops the spares were expected at
       about 2.5% to 2.7% of the derivative's cell area, over the spare check's
       2.5%.
     - moderate
     - The derivative keeps the base's spare rules, since fewer clusters would
       leave cells beyond the 20 um reach. Its spares came to 2.64% (run e2),
       and its own check bounds the share at 1.5% to 3%, the share at which
       its routed cells still fit within 65% (Jablonec-PRQ floorplan, The
       eight-bank derivative). Its tightest register-to-register path keeps
       69.5 ps at SS, so the reach stands.
     - Run e2, our own spare check.
   * - D9
     - Documents. The strip above the bank row was said to run the full width,
       but the staging stack rises 22.4 um above the bank row at the east edge.
     - minor
     - Corrected: the strip runs 154.2 um, and 4.2 um of rows lie above the
       stack.
     - Floorplan document.
   * - D10
     - Floorplan. The base keeps the register file in the gap between the maps
       and the event FIFO beside the upper bank row, and the derivative has
       neither.
     - minor
     - No region sets them. Placement puts the register file's core side in
       the first forward-map channel and the event FIFO in the north strip's
       east part, and timing closes there (run e2). The floorplan document
       says so.
     - Run e2.
   * - D11
     - Documents. The pin table's steps did not follow from the spans (0.82
       and 0.18 um against 0.83 and 0.19 um).
     - minor
     - The table gives mean steps, and the text the single steps in tracks.
     - Floorplan document; the floorplan check on the routed layout.
   * - D12
     - Documents. The specification called the hold queue a two-entry queue,
       and the slot registers of ``prq_resp`` count four hold entries.
     - minor
     - The queue has four entries and takes a cq\_ beat only while fewer than
       two responses wait in it and an entry stays free. The specification's
       response table now says so.
     - Specification (Response path).
   * - D13
     - Documents. The inferred clock gates fell by 209, and 26 a bank gives
       208.
     - minor
     - The other is one of ``prq_tracker``'s own, counted by unit in the
       synthesized netlists (416 to 208 in the banks, 32 to 31 in the
       tracker).
     - Run e1.
   * - D14
     - Floorplan. The routed bound is reached at 1.325 times the synthesized
       cells, so the margin is thin and no fallback was stated.
     - minor
     - The floorplan document gives the next outline on the track phase,
       184.356 x 147.690 um, for a layout that routes over 65%.
       The derivative routed to 64.6% (run e2), so the fallback was not needed.
     - Run e2.
   * - D15
     - Software. ``ID`` reads as the base's, and no register gives the tracker
       size.
     - minor
     - No change. The derivative has the base's function and needs nothing
       different from a driver. The integration notes say that a quadrant
       that must know which block it holds has to record it itself.
     - Integration notes, The eight-bank derivative.
   * - D16
     - Power. The ungated flops stay while the gated tracker halves, so the
       idle share and the gated share move against their bars.
     - minor
     - Measured on the derivative by our own checks and given in the Release
       1.4 table: 96.5% of flops behind gates (base 97.1%) and an idle share
       of 3.6% (base 4.2%) in run e2, so neither moved towards its bar.
     - Run e2.
