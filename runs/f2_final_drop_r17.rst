Run f2: the final drop with the fix of review finding R17
=========================================================

Run f2 is ``make final-signoff SIGNOFF_FLAGS=--record`` in place at commit
7af8a45, after the fix of review finding R17 (an unmapped last request that
overtook the quota close of a refused group lowered the guest's count). The
fix adds a flag and a tag compare for each of the 16 places of the close
queue, and synthesis gave 57,141 cells, 914 more than in run f1.

::

    PASS  frozen       4 of 4 items passed, 220 s
    SIGNOFF PASS prq_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks::

    utilization floorplan  62.2%  limit 52 to 56%  FAIL  (synthesized cells 9308.0 um2 on 14971.5 um2 of core less macros)
    utilization final      82.8%  limit 45 to 65%  FAIL  (cells and taps 12394.1 um2 on 14971.5 um2 of core less macros)
    hold buffers final      2.92%  limit < 10%  PASS  (5698 buffers, 355.7 of 12192.8 um2; on 4264 macro input pins 0.07 a pin, at most 4)
    core_clk skew SS final    80.0 ps  limit 80 ps  PASS  (16417 sinks, macros 326.6 to 360.0 ps, extracted (SS.spef))
    core_clk skew FF final    45.6 ps  limit 80 ps  PASS  (16417 sinks, macros 189.7 to 212.7 ps, extracted (FF.spef))
    scan shift final       0 of 32 chains broken  limit 0  PASS  (16823 flops, 3369 bits compared, build/final/flow/6_final.v)
    reset outputs final    unknown samples 0 allowed  PASS  (0 unknown samples in 400 cycles, ready after 259 core cycles)
    idle power final        3.4%  limit 15%  PASS  (cells 0.990 mW idle, 29.000 mW traffic; macros 3.870 and 129.000 mW apart)

The skew at SS meets its limit with nothing to spare, against 72.9 ps in run
f1, so the next layout of the final drop must watch it.

.. list-table::
   :header-rows: 1

   * - Figure
     - f1
     - f2
   * - Setup at SS
     - +37.5 ps
     - +80.3 ps (fw_ready to u_writer.unread_q)
   * - Hold at FF
     - +12.6 ps
     - +10.6 ps
   * - Static drop on VDD and VSS
     - 2.47% and 2.14%
     - 2.47% and 1.55%
   * - Skew within core_clk, SS and FF
     - 72.9 and 47.9 ps
     - 80.0 and 45.6 ps
   * - Utilization, synthesized and routed
     - 61.8% and 82.4%
     - 62.2% and 82.8%
   * - Power on the workload (TT)
     - 131.3 mW
     - 131.2 mW

The picture ``runs/prq_final_route.png`` is this run's routed layout.
