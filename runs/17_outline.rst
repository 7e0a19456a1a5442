Outline for the RTL after the freeze
====================================

Run 17 took the RTL of commit 6267fb5, with the five changes after the
freeze, through synthesis and placement on the core of 440.64 x 220.32 um,
with 4 threads. Placement met timing at the slow corner with ideal clocks:

.. code-block:: text

   157651  4.7E+04 cells
   tns max 0.00
   wns max 0.00
   worst slack max 6.86
   worst slack min -12.43

The floorplan check missed, because the changes took about 12,000 logic
cells out of the design that the core had been sized for:

.. code-block:: text

   MISS utilization  starting 51.5% (50026 of 97082 um2)

Commit f86ffe9 set a core of 434.16 x 217.08 um (804 rows). On it,
``place_macro`` lifted the north SRAM row past the core's top edge, and the
macro script stopped when it placed the row again, lower:

.. code-block:: text

   [ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_line_buffer.g_bank\[0\].u_sram.u_sram

With the SRAM unplaced before the second ``place_macro``, that core started
at 52.7%, with the north row 24 nm below the top edge. The core edges were
then put back on the 2.16 um grid of the specification, where the row sits
flush (commit 3bb6ace). Run 18 is the floorplan of that core:

.. code-block:: text

   PASS utilization  starting 53.0% (49677 of 93779 um2) in 2_floorplan.odb, target 53% within 1 point

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Run 18
   * - core (um)
     - 440.64 x 220.32
     - 434.16 x 216.00
   * - cells at synthesis
     - 157,651
     - 157,651
   * - logic cells, as the size check counts them
     - 142,135
     - 142,135
   * - flops
     - 27,647
     - 27,647
   * - starting utilization
     - 51.5%, miss
     - 53.0%, pass
   * - band between the SRAM rows (um)
     - 52.32
     - 48.00

Run 18's synthesis, from the same RTL, gives run 17's cell count, and run
18 goes on from it to placement and the later stages.
