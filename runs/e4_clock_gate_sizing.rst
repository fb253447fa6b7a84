Run e4: clock gates sized by the ECO stage, and the derivative's layouts built again
====================================================================================

The derivative's final drop read 59.4 ps at SS on sign-off's extraction at
``clkbuf_leaf_1__016279_/A`` in run r14, against the 60 ps limit and the tree's
54 ps aim (Jablonec-PRQ design review, P3). Its ECO summary named the net and
left it::

    clock pins above the aim: 0 buffers made larger, 1 nets left (_016279_ 59.8 ps)

The ECO stage had added no cell, load or wire on that net. The net runs from
the fine clock gate ``clockgate$_205`` (an ICGx4) at (115.6, 15.4) um to two
leaf buffers, one beside it and one at (155.5, 8.9) um, 46 um away, which the
tree builder placed among the registers that it feeds. The stage made the
driver of such a net larger only when it was a buffer, so a gate's net was
always left. The derivative had the same case on ``_13728_`` at 59.0 ps
(``clockgate$_184``), which sign-off's extraction read under the aim.

The stage now takes a gate that drives a net above the aim one size up at a
time, to an ICGx5, as it does a buffer to a BUFx24 (``flow/eco.tcl``, commit
64f6833). The first stepping, the final drop and the grade leave no net above
the aim after their routing (0 nets left in each ECO summary), so their
layouts do not change. Run e4 is ``make bank8-layout`` and
``make bank8-final-layout`` with the change, on 8 threads. Run r16 rebuilt
both from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivative, run r14
     - Derivative, run e4
     - Derivative's drop, run r14
     - Derivative's drop, run e4
   * - ECO summary
     - 1 buffer larger, ``_13728_`` left at 59.0 ps
     - 2 cells larger, none left
     - none larger, ``_016279_`` left at 59.8 ps
     - 1 cell larger, none left
   * - The gate
     - ``clockgate$_184`` ICGx4
     - ICGx5
     - ``clockgate$_205`` ICGx4
     - ICGx5

The gate's size changes what follows it in the stage, the repairs and the
routing, so both layouts differ from run r14's beyond the gate. The
derivative's final drop of run e4 is the layout on which run x2 made the late
change, and it does not ship on its own.

Sign-off
--------

Run r16 rebuilt both layouts from a clean checkout of 4c510cf, the same DEFs
as this run's, and signed the derivative off (SIGNOFF PASS prq_8bank, every
check of our own passing, views read back at SS, TT and FF). The derivative's
final drop ships with its late change (run x2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative, run r14
     - Derivative, run r16
     - Derivative's drop, run r14
     - Derivative's drop with its late change, run r16
   * - Worst clock pin at SS, TT, FF (sign-off's extraction, our own check)
     - 56.4, 50.3, 48.1 ps
     - 56.4, 50.3, 48.1 ps
     - 59.4, 42.6, 38.7 ps
     - 53.4, 42.6, 38.7 ps
   * - Setup at SS, hold at FF
     - +57.5, +9.2 ps
     - +54.8, +9.2 ps
     - +31.4, +10.3 ps
     - +41.4, +3.9 ps
   * - Cell area
     - 7,624.77 um2
     - 7,624.79 um2
     - 9,527 um2
     - 9,510 um2

In the derivative the sized gate's net was not the worst pin on sign-off's
extraction, so its worst pins did not move. In the derivative's drop the
59.4 ps pin came down to the tree's aim, and its worst pin at SS is now
53.4 ps, on another leaf buffer.
