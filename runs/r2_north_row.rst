Run r2: the row along the north edge left out
=============================================

Run r1 dropped 7.2% on VDD against the 3% limit. Sign-off's voltage at every
VDD pin put all of it on one rail: the VDD rail of the topmost row, on the
die's north edge, which had via stacks only at the two M7 straps west of the
north pins and dropped from 0.6 mV at its west end to 50.2 mV at its east end.
Every other 20 um tile of the core stayed under 15 mV. The floorplan now
leaves that row out (commit aeecdab), so no cell hangs on the edge rail.

The layout was rebuilt from synthesis to the GDS with that change, and
``signoff run --only ir,power`` ran on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Static drop on VDD
     - 7.2% (50.2 mV)
     - 2.0% (14.1 mV, at a staging macro)
   * - Static drop on VSS
     - within 3%
     - 1.8% (12.6 mV)
   * - Power on the workload
     - 129.9 mW
     - 129.9 mW
   * - Setup at SS, flow's extraction
     - +13.6 ps
     - +14.5 ps
   * - Hold at FF, flow's extraction
     - +12.8 ps
     - +15.3 ps

::

    PASS  ir           2 of 2 items passed, 359 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

A whole sign-off run on the same layout was started next and stopped after
about six minutes, because a trial layout was written into its folder while it
ran. By then lock, placement, size, structure, grid, crossings, equiv, bench,
parasitics, slack, corners, coverage, macros, lvs and routing had passed, and
electrical had failed on one item. The clock, DRC and remaining checks were
still running and are not counted::

    FAIL  electrical   12 of 13 items passed, 206 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[24], scan_out[27]

The two scan outputs come straight from the last flop of their chains. The
clock tree stage puts a buffer at every bare input but not yet at outputs. A
trial that buffered the outputs there routed to -16.7 ps of setup at SS by the
flow, so it was not kept; the item stands in the pending list. The DRC item of
r1 (M6.W.2) was not run again.
