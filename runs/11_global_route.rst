Global route after the clock tree
=================================

Global routing was run on the database of the clock tree stage of run 10,
taken after the SDC was read again and before hold repair, with 4 threads
and the stage's incremental repair left out (``SKIP_INCREMENTAL_REPAIR=1``),
since setup still misses by about 500 ps. Layers are M2 to M7 with the
platform's adjustment of 0.25.

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:27:02, elapsed time = 00:24:53, memory = 1684.75 (MB), peak = 1907.58 (MB)
   Took 1500 seconds: pin_access
   [INFO GRT-0101] Running extra iterations to remove overflow.

Congestion
----------

The router did not converge. Each extra iteration took about 8 minutes,
and the run was stopped in the 18th of 30. The congestion reports written
every five iterations show the overflow shrinking slowly, almost all of it
horizontal and in the line-buffer bank (x below 195 um):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Extra iteration
     - Gcells over
     - Over the north row
     - In the band
     - Over the south row
   * - 5
     - 1,816
     - 661
     - 446
     - 425
   * - 10
     - 1,049
     - 459
     - 290
     - 181
   * - 15
     - 862
     - 429
     - 195
     - 158

The SRAMs block M1 to M4, so a horizontal wire over them can only use M6,
which leaves 6 tracks a gcell after the straps and the adjustment (490 of
the 862 gcells). Of the 7,589 net crossings in the overflowing gcells, 1,237
were clock nets, whose roots carry the builder's double-spacing rule. The
placement's own global route (run 04) left 15 gcells over after 10
iterations with congestion allowed, so the tree and its 6,000 cells add most
of this.

Not run
-------

Timing at global route, with its parasitics, was not reached, and neither
were the stage's repair, detailed routing, fill and the final report. The
clock tree with its hold buffers (run 10) has not been globally routed.
