Runs g0 to g2: the 1.0 GHz grade
================================

The grade is the base with ``EVT_MASK`` laid out anew at core_clk 1.000 ns in
the first stepping's outline and pins (``make grade-layout``, in
``build/grade``). Each run built it from synthesis to GDS and ran its whole
sign-off (``signoff run signoff/prq_1ghz.toml``), on 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flow
   * - g0
     - ae28a56 without the grade's settings
     - the release 1.2 flow with the grade's constraints, tree aimed at the
       60 ps limit, plain spare flops
   * - g1
     - ae28a56
     - tree aimed at 54 ps, spare flops SDFHx1
   * - g2
     - 0258b33
     - as g1, and the ECO stage sizes up clock buffers whose loads read above
       54 ps

All three passed every sign-off check but the record, which had no row for the
grade yet (``runs/signoff.csv has no row for prq_1ghz``). Our own checks ran on
g1 and g2, and the views of g2 were written and read back.

Trial
-----

Run g0 kept the RTL, floorplan and flow of the base. Worst setup path of each
class at SS, after placement (ideal clocks, estimated wires), after the clock
tree (estimated wires) and on sign-off's extraction of the routed layout
(``make grade-paths``, ``scripts/path_classes.py``). The tracker bank class
holds every path inside one bank, its count loop among them, and the ring
class every path inside the ring, with its tail loop:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Clock tree (ps)
     - Routed (ps)
     - Worst path, routed
   * - fw_ready
     - +26.0
     - -22.9 (19 ends)
     - +14.0
     - ``fw_ready`` to a staging macro's ``ren_in``
   * - descriptor to the east edge
     - +187.9
     - +114.0
     - +104.4
     - ``u_writer.out_word_q[33]`` to ``fw_data[33]``
   * - other port inputs
     - +179.6
     - +23.4
     - +56.1
     - ``cq_valid`` to ``u_resp.skid_q[1][47]``
   * - port outputs
     - +138.6
     - +194.0
     - +232.8
     - a bank register to ``scan_out[29]``
   * - macro read
     - +674.5
     - +653.8
     - +647.5
     - a forward map way to ``u_fmap.entry_q[3]``
   * - macro write
     - +176.4
     - +12.9
     - +158.1
     - ``u_rmap.result_q[0]`` to the ring base macro's ``raddr_in[0]``
   * - tracker bank (count loop)
     - +140.3
     - +102.6
     - +156.6
     - ``result_word_q[2]`` to ``side_res_outcome_q[1]`` in bank 8
   * - ring (tail loop)
     - +136.9
     - +33.6
     - +148.8
     - ``u_ring.take_recent_base_q`` to ``u_ring.stage_word_q[131]``
   * - crossbar into the banks
     - +25.2
     - +91.6
     - +139.0
     - ``u_tracker.req5_slot_q[3]`` to ``select_q[2]`` in bank 8
   * - other register paths
     - +57.1
     - +35.4
     - +64.9
     - ``u_event.u_core.record_q[46]`` to ``queue_q[143]``

Causes, read from the paths:

- fw_ready. The port budget takes 600 ps of the 1,000, and the input fans out
  to the writer's load enables: the output register's fine clock gates, the
  read pointer, ``unread_q`` and the read enables of the four staging
  macros. After the tree the fine gates fail first, because they sit near
  the root and see their clock about 85 ps before the mean arrival that the
  budget counts from, and a clock gate needs 74 ps of setup. The macros'
  read enables need 50 ps of setup and 50 ps of hold, and since
  ``fw_ready`` may change right after the edge, the tree stage's hold repair
  put about 80 ps of delay cells into the same path. The routing stage's
  repair met it by sizing and threshold swaps, and on the routed layout the
  read enable is the worst path of the block.
- Crossbar. At placement ``req5_valid_q`` drove its 16 banks through a
  BUFx2 at 164 ps of slew. The tree stage's repair buffered the net and took
  the class to +91.6 ps.
- Macro write, ring and other. After the tree, paths from
  ``u_ingest.sweep_active_q`` (the sweep's busy bit, which reaches every
  macro and every skid register) and inside the ring's pointer pipeline
  carry the tree's spread before repair; the routing stage's repair took
  each class above +60 ps.
- Port inputs. ``cq_valid`` decides the load of the command-queue link's
  skid registers within the port's 500 ps budget, +56.1 ps once routed.

No class needed a change of RTL, macro placement or pin side: after routing
every class keeps positive slack with the base's floorplan, and the two loops
keep more than 100 ps. The only paths within 60 ps of the limit are the
``fw_ready`` and ``cq_valid`` port paths and two paths of the event core.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - r11, 0.9 GHz base
     - g0
     - g1
     - g2
   * - Setup at SS, core_clk period
     - +58.6 ps, 1.111 ns
     - +16.0 ps, 1.000 ns
     - +36.4 ps
     - +37.3 ps
   * - Hold at FF
     - +7.6 ps
     - +5.1 ps
     - +4.3 ps
     - +4.3 ps
   * - Worst clock pin slew at SS (our own check)
     - 53.7 ps
     - 62.6 ps (over)
     - 57.8 ps
     - 55.8 ps
   * - Placed cells, cell area
     - 56,500, 9,338 um2
     - 56,333, 9,377 um2
     - 56,716, 9,451 um2
     - 56,621, 9,446 um2
   * - SLVT share (our own check)
     - 1.6%
     - not run
     - 2.5%
     - 2.4%
   * - Idle share (our own check)
     - 4.2%
     - not run
     - not run
     - 4.0%
   * - Clock power on the workload at TT
     - not compared
     - 4.70 mW
     - not kept
     - 4.83 mW
   * - Issue latency on the bench
     - 10 cycles
     - 10 cycles
     - 10 cycles
     - 10 cycles

- g0 to g1, the tree aim (finding L1) and spare scan flops (finding L2). The
  trial's one clock pin over the limit, 62.6 ps at SS at the input of
  ``clkbuf_2_0_0__016628_`` at the end of a 119 um trunk wire, fell under it.
  The worst pin moved to the end of a 43 um trunk net
  (``clknet_3_0__f__016624_``), at 57.8 ps. Setup at SS came out 20 ps
  better on the new tree. Cost: 383 more placed cells and
  74 um2, of which the spare scan flops are 15.0 um2.
- g1 to g2, clock buffers sized up at the ECO stage (L1). One BUFx12 became a
  BUFx16f on that net, whose far pins went from 56.3 to 50.4 ps on the flow's
  extraction, and the worst pin at SS is now a macro's clock driver
  (``macro_clock_15``) at 55.8 ps. Other differences between g1 and g2 come
  from the ECO's repairs on the changed tree.

Two trials of the aim alone, each from a saved placement with the flow of
g0 and ``CLOCK_SLEW_AIM=54``, routed figures on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Aim
     - Clock buffers
     - Insertion at SS
     - Setup at SS
     - Clock power at TT
     - Worst routed clock pin
   * - a1
     - grade
     - 60 to 54 ps
     - 1,302 to 1,304
     - 339-375 to 355-394 ps
     - +13.7 to +29.7 ps
     - 8.42 to 8.02 mW
     - 56.1 to 59.0 ps
   * - a2
     - base r11
     - 60 to 54 ps
     - 1,228 to 1,781
     - 350-389 to 383-425 ps
     - +54.8 to +47.8 ps
     - 6.93 to 7.78 mW
     - 52.6 to 52.8 ps

Neither trial lowered the worst routed pin by the aim alone, which is why the
ECO stage mends the long nets (Jablonec-PRQ floorplan, Clock tree aim). The
clock power there is the layout tool's estimate with its default activity.

Run g2 at the end
-----------------

Sign-off, both modes and every corner::

    SIGNOFF FAIL prq_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    setup/func/SS  0.037303 ns (at least 0), fw_ready to u_writer.unread_q$_DFF_P_/D
    setup/func/FF  0.16951 ns (at least 0), fw_ready to u_writer.g_staging[3].u_sram.u_macro/ren_in
    hold/func/SS   0.022716 ns (at least 0), u_csr.u_core.clear_select_q[3]$_DFFE_PP_/QN to u_csr.u_core.u_counters.count_q[274]$_DFFE_PP_/SI
    hold/func/FF   0.004277 ns (at least 0), fw_ready to u_writer.g_staging[1].u_sram.u_macro/ren_in
    ir drop/VDD    2.6766 % (at most 3), 18.7 mV at u_writer.g_staging[3].u_sram.u_macro (196.592, 128.112)
    ir drop/VSS    1.8591 % (at most 3), 13 mV at clkbuf_leaf_7_core_clk (80.514, 159.84)
    frozen         ports, pins, pin_order, outline: 0 changes

Worst paths of each class on sign-off's extraction at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Clock tree (ps)
     - Routed (ps)
   * - fw_ready
     - +12.1
     - -27.1 (3 ends)
     - +37.8
   * - descriptor to the east edge
     - +153.2
     - +100.7
     - +96.0
   * - other port inputs
     - +104.9
     - +6.1
     - +41.5
   * - port outputs
     - +160.9
     - +149.8
     - +218.2
   * - macro read
     - +675.3
     - +645.3
     - +644.5
   * - macro write
     - +199.1
     - +51.3
     - +128.4
   * - tracker bank (count loop)
     - +177.5
     - +144.6
     - +116.7
   * - ring (tail loop)
     - +92.6
     - +136.7
     - +134.8
   * - crossbar into the banks
     - +208.1
     - +58.3
     - +123.3
   * - other register paths
     - +73.6
     - +1.7
     - +60.5

The tightest register-to-register path keeps +60.5 ps
(``u_event.u_core.record_q[44]`` to ``queue_q[132]``), which keeps the spares'
20 um reach at 1.000 ns (Jablonec-PRQ floorplan, Spares of the 1.0 GHz
grade). At FF the worst hold path is ``fw_ready`` into a staging macro's read
enable, +4.3 ps, whose 50 ps hold time the delay cells on that path meet.

Our own checks, all passing::

    utilization floorplan  48.9%  limit 48 to 52%  PASS
    utilization final      64.4%  limit 45 to 65%  PASS
    slvt share              2.4%  limit 35%  PASS  (1380 SLVT, 5934 LVT, 49307 RVT of 56621 cells)
    gated flops            97.0%  limit >= 90%  PASS
    hold buffers final      1.81%  limit < 10%  PASS  (2592 buffers, 170.7 of 9446.0 um2)
    core_clk skew SS final    48.9 ps  limit 80 ps  PASS
    core_clk skew FF final    36.4 ps  limit 80 ps  PASS
    clock pin slew final    55.8 ps  limit 60 ps  PASS  (worst at macro_clock_15/Y, func SS; 0 pins over)
    scan shift final       0 of 32 chains broken  limit 0  PASS  (14161 flops)
    idle power final        4.0%  limit 15%  PASS
    spares final       2.21%  limit 1.5 to 2.5%, farthest 17.7 um  limit 20 um  PASS
    output ports          0 of 518 with other loads  PASS

``make grade-views`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and both modes' constraints to ``build/grade/views`` and read the SS and
FF models back at a one-instance top: READBACK PASS (25 group rows, largest
differences -11.6 ps on ``reg_scan`` inputs at SS and +8.2 ps on the resets,
each within its tolerance). The TT model is not read back.

.. image:: prq_1ghz.png
   :width: 640

Left open: our own checks were not run on g0, the macros' power and the
IR drop are estimates from the scaled figures of the specification, and the
hold margin of ``fw_ready`` at FF (+4.3 ps) is thin, as the base's port paths
are.
