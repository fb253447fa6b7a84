Run u1: the ingest bench's lost table command, and every unit bench at 20 seeds
===============================================================================

The ingest unit bench (``tb/unit/tb_ingest.sv``) failed one check at seeds 3,
4 and 8 of 1 to 8 at eight banks, "84 routed commands, 83 tags" at seed 3,
printed at the end of the run. Run u1 traces the failure on a waveform of
seed 3, proves that the register agent in the block never drives the input
that caused it, and fixes the bench. It then runs every unit bench at 20
seeds. It was made with the benches and runners of commit 93695f8, on four
cores.

Cause
-----

Ingest takes a table command when ``tbl_valid`` is high and its own
``cmd_busy_q`` is low, and sets ``cmd_busy_q`` for a routed command (reverse
map or ring operation) or an unknown code. It clears ``cmd_busy_q`` only at an
edge of its gated clock that sees ``tbl_valid`` low. The root gate's enable is
a flop, so the gate passes that edge only one cycle after the enable flop has
seen ``cmd_busy_q && !tbl_valid``. Ingest therefore needs ``tbl_valid`` low at
two successive core_clk edges between two commands, unless traffic keeps the
gate open anyway.

The bench's register agent dropped ``tbl_valid`` for exactly one cycle and
could raise it again for the next command right after. In an idle stretch of
the "bursts with idle stretches" phase the gate was shut at that one low edge,
so ingest never saw the fall. It took the new command for the old one still
held, kept ``cmd_busy_q`` set and never offered the command, while the bench
held ``tbl_valid`` and waited for a tag. Nothing but the second reset ended
the wait. Later bursts opened the gate again, but with ``tbl_valid`` high
they could not clear ``cmd_busy_q``.

Seed 3 at eight banks, old bench, from its waveform (Verilator with
``--trace-fst``). Each row gives the values that the core_clk edge samples.
The bench's cycle is its own count, which steps at the falling edge before.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 12 12 12

   * - Edge (ns)
     - Bench cycle
     - ``tbl_valid``
     - ``tbl_op``
     - ``root_en_q``
     - Gated edge
     - ``cmd_busy_q``
     - ``cmd_offer``
   * - 8,322.5
     - 8,303
     - 1
     - 0
     - 0
     - no
     - 0
     - 0
   * - 8,323.5
     - 8,304
     - 1
     - 0
     - 1
     - yes
     - 0
     - 1
   * - 8,324.5
     - 8,305
     - 1
     - 0
     - 1
     - yes
     - 1
     - 0
   * - 8,325.5
     - 8,306
     - 0
     - 0
     - 0
     - no
     - 1
     - 0
   * - 8,326.5
     - 8,307
     - 1
     - 5
     - 1
     - yes
     - 1
     - 0
   * - 8,327.5 to 8,360.5
     - 8,308 to 8,341
     - 1
     - 5
     - 0
     - no
     - 1
     - 0
   * - 8,361.5 to 8,888.5
     - 8,342 to 8,869
     - 1
     - 5
     - 1 (burst traffic)
     - yes
     - 1
     - 0

The unknown code 0 was offered at 8,323.5 ns and answered with ``tbl_done``
in the next cycle, and the agent dropped ``tbl_valid`` 0.1 ns after the edge
at 8,324.5 ns. The edge at 8,325.5 ns was the only one to see it low, and the
gate was shut there because ``root_en_q`` had been loaded at 8,324.5 ns with
the command still valid and no traffic. That edge loaded ``root_en_q`` with
``cmd_busy_q && !tbl_valid``, so the gate passed the edge at 8,326.5 ns, but
the agent had already issued the ring base write (operation 5) in bench cycle
8,306, and that edge saw ``tbl_valid`` high again. The command stayed pending
until the second reset at 8,889.5 ns, and the run reported the missing tag at
12,580 ns.

The old bench's report of seed 3::

    FAIL at 12580000: 84 routed commands, 83 tags
    tb_ingest: slot of 10 bits at 8 banks, every bit seen at 0 and 1
    [12580000] %Error: tb_ingest.sv:441: Assertion failed in tb_ingest: tb_ingest: 20928 passed, 1 failed

Over seeds 1 to 20 the old bench failed at seeds 3, 4, 8, 9 and 16, at both
eight and sixteen banks. The waveforms of all 20 seeds at eight banks hold 61
gaps of one cycle, and the five that hung are exactly those whose low edge
found the gate shut. Each of the five followed an unknown code, which ingest
answers itself, so that in an idle stretch its gate is shut again by the time
``tbl_valid`` falls. All 27 one-cycle gaps after a routed command found the
gate open, but such a gap in an idle stretch would hang the same way.

The block is not at fault
-------------------------

In the block ``tbl_valid`` comes straight from the register agent's core side
(``prq_csr_core``, through ``prq_csr``), which runs on core_clk like ingest.
Its ``table_valid_q`` falls at the edge that sees ``tbl_done``, and the same
edge clears ``busy_q`` through ``finish``. A new command needs ``take``, which
sets ``busy_q``, and at a later edge ``execute``, which sets
``table_valid_q``, so ``tbl_valid`` stays low for at least two core_clk
cycles. The agent also sends only codes 1 to 7, so ingest's answer to an
unknown code is reached by the unit bench alone.

``make table-gap`` proves this with SBY (``formal/csr_table_gap.sby``) on
``prq_csr_core`` with its synchronizer, root gate, gate cell model and
counters. The wrapper ``formal/csr_table_gap.sv`` leaves every input free,
core_clk included, holds ``core_rst`` for the first two core_clk edges,
keeps ``tbl_valid`` of the last three cycles, and asserts that it never reads
high, low, high in three successive cycles. The proof task (abc pdr) passed
in about 3 s. The cover task reached a rise two cycles after a fall in 13
solver steps, so the gap of two cycles is the agent's shortest and the assertion is
not vacuous.

The proof failed on two mutated copies of ``prq_csr_core``, each kept in the
run's own folder:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Copy
     - Result
   * - ``execute`` does not wait for ``take``
       (``(busy_q || take) && !table_valid_q && core_ready``)
     - FAIL, counterexample at step 9: ``tbl_valid`` falls at a core reset
       and rises one cycle later
   * - ``finish`` does not clear ``busy_q`` while ``table_valid_q`` is set
     - FAIL, counterexample at step 11: the same command runs again one cycle
       after ``tbl_done``

Fix
---

The bench's agent now keeps ``tbl_valid`` low for at least two edges before
the next command, as the core agent does, and the bench checks that
``tbl_valid`` never rises in the cycle after it fell. A watchdog fails the run
as soon as a routed command misses its tag. Its bound follows from the
pipeline. With the gap kept, ``cmd_busy_q`` is clear when the next command
rises, so the command is taken at the first edge after ``tbl_valid`` rises,
or at the second when the gate was shut, because the enable flop must see
``tbl_valid && !cmd_busy_q`` first. The command is in stage 1 after that edge
and in stage 3 two edges later. The tag therefore comes at most 3 cycles after
the issue for a map command (tagged at stage 1) and 5 cycles for a ring
command (tagged at stage 3). Over seeds 1 to 20 at each count the tags came
after 2 or 3 cycles (673 and 70 map commands) and after 4 or 5 cycles (936
and 117 ring commands), so the longest equal the bounds.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Seed, eight banks
     - Old bench
     - Fixed bench
   * - 3
     - 20,928 passed, 1 failed ("84 routed commands, 83 tags")
     - 21,118 passed, 0 failed
   * - 4
     - 20,947 passed, 1 failed ("73 routed commands, 72 tags")
     - 21,150 passed, 0 failed
   * - 8
     - 20,897 passed, 1 failed ("72 routed commands, 71 tags")
     - 21,057 passed, 0 failed
   * - 1 to 20
     - fails 3, 4, 8, 9 and 16
     - passes all

The same holds at sixteen banks, and seeds 21 to 100 also pass at both
counts. The final count of tags now leaves out a routed command that the
second reset cuts before its tag. That happens at seed 8 of the fixed bench
(and at seeds 65 and 95 at eight banks) and would otherwise fail it. The check
counts differ because the fixed bench adds the gap check at every fall of
``tbl_valid``. Until its agent skips a one-cycle gap, the fixed bench draws
the same traffic (at seed 1, which has no such gap, 7,733 requests and 129
commands in both).

Both new checks were seen to fail on copies of the fixed bench. With a gap of
one edge, the gap check failed at seeds 2 to 8 (at seed 3 first at 763 ns).
With that gap and the gap check taken out, the watchdog reported the hang
where it happens at seeds 3, 4 and 8, at seed 3 at 8,330 ns instead of at
12,580 ns::

    FAIL at 8330000: no tag for operation 5, issued in cycle 8306
    [8330000] %Error: gap1_nocheck.sv:382: Assertion failed in tb_ingest.finish_run: tb_ingest: 13496 passed, 1 failed

With both bounds one cycle shorter, it failed at every seed from 1 to 8.

Requirement
-----------

Ingest requires that ``tbl_valid``, once it has fallen after a command, stays
low for at least two core_clk cycles before the next command. The
Jablonec-PRQ specification (Registers and table commands) states the gap and
why ingest needs it.

Every unit bench at 20 seeds
----------------------------

``make unit-seeds`` ran every unit bench at seeds 1 to 20 at each bank count
that it serves, and ``tb/unit/run.sh``'s benches of the final drop from a
copy of ``build/final``, in 2 minutes 19 seconds on four cores. Of 383 runs
and lints, 377 passed. The fixed ``tb_ingest`` passed every seed at both
counts, and every bench of the final drop passed. The misses are
``tb_prq_smoke`` at seeds 9, 10 and 15, at both counts::

    [1000] %Error: prq_ring.sv:551: Assertion failed in tb_prq_smoke.dut.u_ring: tracker result out of step with the ring stage
    %Error: rtl/prq_ring.sv:551: Verilog $stop

The waveforms of the three seeds show the cause. The runner starts the smoke
bench from a random state, and the bench holds ``core_rst_n`` low from time
0. In these seeds the core reset synchronizer (``u_core_rst_core``) keeps its
random start, with ``sync_stage2_q`` at 1, until the first core_clk edge at
0.556 ns, because it got no falling edge of ``core_rst_n`` to clear it. The
ring's ``rst`` is therefore 0 at that edge, and the ring's simulation
assertion, which is guarded by ``rst`` alone, compares the random
``trk_res_valid`` and ``stage6_valid_q`` (1 and 0 at seed 9). The same edge
clears the synchronizer, and with Verilator's error limit raised each of the
three seeds passes all 43 checks. The fault lies with the assertion in
``prq_ring.sv``, which would need to wait until the reset has been seen. The
RTL stays unchanged, so the three seeds are listed misses, and of the 20
random starts, 4 began with ``sync_stage2_q`` at 1 and 3 of those with the
two compared bits unequal.

Unchecked
---------

The proof covers ``prq_csr_core`` and what it instantiates. That ``tbl_valid``
reaches ingest unchanged was read from ``prq.sv`` and ``prq_csr.sv``, not
proved. The proof assumes a reset of two core_clk edges at the start, and the
block's reset synchronizer gives more. The bench ran at eight and sixteen
banks only. Four banks are served but not run.
