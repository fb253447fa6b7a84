Run s1: tracker bank count from the first synthesis
===================================================

The first synthesis of the full RTL was repeated at 4, 8, 12 and 16 tracker
banks on commit 14cf75d, with the synthesis script as committed (slow corner,
registers kept, clock gates inferred, no scan). The plan asked for the count
that comes nearest 46,000 cells.

.. list-table::
   :header-rows: 1

   * - TRACK_BANKS
     - Cells
     - Cell area (um2)
     - Flops
     - Flops behind a gate
     - Macros
   * - 4
     - 31,839
     - 5,292.7
     - 10,292
     - 98.0%
     - 18
   * - 8
     - 36,507
     - 6,055.8
     - 11,600
     - 98.2%
     - 22
   * - 12 (does not work)
     - 40,703
     - 6,762.3
     - 12,908
     - 98.3%
     - 26
   * - 16
     - 45,279
     - 7,504.0
     - 14,184
     - 98.9%
     - 30

Each bank adds about 1,100 cells and 330 flops, mostly its read-data, bypass
and result registers. Sixteen banks come within 2% of 46,000, so
``TRACK_BANKS`` is 16 and the block has 30 macros instead of the planned 22.
The outline was then sized from the 16-bank cell area. With 14,184 flops the
scan ports went from 20 to 32 chains, so that no chain exceeds 600 flops at
the base or after the final drop's counters.

Synthesis' own slack estimate (ideal clocks, wires by fan-out, before any
repair) is about -300 ps at every count; placement with repair decides.

The 12-bank figures are of a configuration that does not work, and they give
only the cost of the logic. The bank is the slot's low bits, so at 12 banks
the slot keeps four bank bits, and slots whose bank bits are 12 to 15 have no
tracker bank. A request there is never accepted, and a guest response or
automatic close sent there never gets a result from the tracker. Nothing in
this run caught that, because synthesis built the twelve banks as asked. The
RTL now stops elaboration at any count other than a power of two from 4 to 16
(Jablonec-PRQ specification, Hashes), and synthesis at 12 banks no longer
completes.
