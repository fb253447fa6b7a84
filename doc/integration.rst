Jablonec-PRQ integration notes
==============================

Jablonec-PRQ is delivered as one hard block with its GDS, LEF, Liberty views
at the slow, typical and fast corners, the netlist, SPEF and the SDC of each
mode. This note lists what the quadrant has to provide around it.

Revisions
---------

The block comes in two revisions on one outline and pin order: the base, and
the final drop with per-guest quotas of open page groups. Either can be placed
in the same slot of the quadrant. Software tells them apart by the ``ID``
register (0x5052_5130 for the base, 0x5052_5131 for the final drop), and the
final drop's additions are described in the Jablonec-PRQ interface document,
Final drop. Each revision has its own set of views, built by ``make views``
for the base and by ``make final-views`` for the final drop.

Placement and pins
------------------

The block is 200.772 um wide and 160.650 um tall. Its south edge abuts the
quadrant's PHY and carries no signal pin. The page-request and root-port links
leave on the west edge toward the root complex, the fabric write port and the
command-queue link on the east edge, and the register port, event link,
clocks, resets and scan pins on the north edge. Pins are on M4 and M6 on the
west and east edges and on M5 and M7 on the north edge. The block uses M1 to
M7 for signals and M8 and M9 for its supply mesh, whose M9 straps are its
VDD and VSS pins.

Timing budgets
--------------

Every port is registered inside the block. The quadrant owns the rest of
each path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - pr\_, rp\_
     - core_clk
     - 450 ps
   * - fw\_
     - core_clk
     - 600 ps
   * - cq\_
     - core_clk
     - 500 ps
   * - reg\_, evt\_
     - reg_clk
     - 2.0 ns
   * - scan_in, scan_out
     - the clock of the chain
     - 40% of the period

Budgets count from the mean clock arrival at the block's port registers, so
the quadrant's clock tree must deliver core_clk to the block with the latency
that the block's Liberty view states. Port drivers are taken as
BUFx4_ASAP7_75t_R and loads as 5 fF.

Clocks and resets
-----------------

core_clk (0.9 GHz) and reg_clk (200 MHz) are asynchronous to each other, and
the block synchronizes everything that crosses between them. core_rst_n and
reg_rst_n are active low and may be asserted at any time, alone or together,
without regard to either clock. Each must be held low for at least 4 reg_clk
cycles (20 ns). After the release of core_rst_n the block clears its tables
for 256 core_clk cycles before it takes requests or responses. A reset of the
register domain alone leaves traffic running, and software must then re-arm
every event pair.

Test
----

In scan shift, scan_en and test_mode are 1 and both clocks run at 100 MHz.
There are 32 chains, 31 on core_clk and one on reg_clk, each of at most 600
flops. Every chain inverts at each stage, so a pattern comes out inverted
after an odd number of flops. While test_mode is 1 the block ignores both
reset inputs.

Power
-----

The block is signed off for a static IR drop of at most 3% on each rail, fed
at its M9 pins, with an estimated macro power of 3 mW for each 256x128 memory
and 1.5 mW for each 128x64 or 64x64 memory. The quadrant's grid adds its own
drop to the block's, so the quadrant must share the limit out between the
levels. When no traffic arrives, the root clock gates stop
nearly all of the clock, and the idle standard-cell power must stay under 15%
of full load for the platform idle budget.

Software
--------

Software programs the maps and rings through the table commands of the
register port, reads the counters there, and takes events on the event link.
The Jablonec-PRQ interface document gives every register and field.
