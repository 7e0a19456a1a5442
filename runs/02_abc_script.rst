ABC script
==========

The closing notes for ASAP7 found ``ABC_AREA = 1`` faster on a smaller
design. Both ABC scripts were run on one and the same canonicalized RTL
(the working tree shortly after run 01, with ``u_input.ready`` already
shortened), with all other settings equal, and timed at synthesis as in
run 01.

.. code-block:: text

   ABC_AREA = 1   Chip area for module '\modra_dbf': 48683.728380
   ABC_AREA = 0   Chip area for module '\modra_dbf': 49171.895940

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ABC_AREA = 1``
     - ``ABC_AREA = 0``
   * - standard cells
     - 186,901
     - 185,310
   * - standard-cell area
     - 22,541 um2
     - 23,029 um2
   * - SLVT share
     - 10.6%
     - 12.9%
   * - failing endpoints at synthesis
     - 878
     - 5
   * - worst slack at synthesis
     - -181 ps (ports), -127 ps (u_header), -63 ps (u_edge_store)
     - -67 ps (ports)

The speed script meets almost all of the clock for 2% more cell area and
fewer cells, so the flow keeps ``ABC_AREA = 0``. Both SLVT shares are far
below the 32% limit. The five remaining misses are port paths, which
sign-off counts from the mean clock arrival once the tree is built.

Not checked here: timing after placement with the area script. A placement
of run 01's netlist was stopped after global placement, which took 27
minutes, so only the speed script reached detailed placement (run 04).
