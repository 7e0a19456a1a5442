Outline from the integrated RTL
===============================

The outline was set from a synthesis of commit 1e9400f, the first commit
whose top wires every unit, with ``ABC_AREA = 0`` (run 02). The RTL was
taken from the commit itself (``git archive``), so that uncommitted edits in
the working tree played no part.

.. code-block:: text

   Chip area for module '\modra_dbf': 48954.551880
   Elapsed time: 13:25 (yosys and ABC)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 01 (working tree)
     - Commit 1e9400f
   * - standard cells
     - 193,281
     - 184,920
   * - logic cells (no buffers or ties)
     - 168,998
     - 166,405
   * - flops
     - 27,351
     - 26,528
   * - clock gates (RTL and synthesis)
     - 494
     - 517
   * - standard-cell area
     - 23,673 um2
     - 22,812 um2
   * - SLVT share
     - 10.9%
     - 14.8%

With 26,541 um2 of SRAM outlines, 49,353 um2 at 53% needs 93,119 um2. At
2:1 and on the 2.16 um grid this gives a core of 432.00 x 216.00 um
(52.9%), against 436.32 x 218.16 um (51.9%) or 427.68 x 213.84 um (54.0%)
one step either side. The die is 436.32 x 220.32 um.

The RTL is still moving, and every later change of its area moves the
starting utilization that ``check-floorplan`` holds to 53 +- 1%. The
outline is to be derived again from the count at RTL freeze.
