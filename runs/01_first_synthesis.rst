First synthesis of the full RTL
===============================

The first synthesis that held every unit ran on the working tree as the top
was being wired, before that wiring and the filter modules were committed.
It used ``ABC_AREA = 1`` and LANES 16, with the settings of the synthesis
section of the floorplan chapter.

.. code-block:: text

   Chip area for module '\modra_dbf': 49815.763320
     of which used for sequential elements: 7975.551600 (16.01%)
   193291 4.98E+04 cells

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - First synthesis
   * - standard cells
     - about 50,000
     - 193,281 (168,998 logic, 24,283 buffers and ties)
   * - flops
     - about 14,000 bits
     - 27,351
   * - fine clock gates added by synthesis
     -
     - 470
   * - standard-cell area
     - about 11,000 um2
     - 23,673 um2
   * - SLVT share of cells
     - at most 32%
     - 10.9%

The count is far from the plan. Flop bits per unit before optimization were
8,619 in the compressor, 5,479 in the packer, 3,285 in the luma filter,
2,941 in the tile store unit, 2,115 in the context, 1,986 in tile
collection, 1,433 in the line buffer, 1,309 in the header unit, 1,287 in
the input stage and 1,251 in the writer. The compressor alone holds more
than half of the planned total. The outline follows the count (floorplan
chapter, Outline), and the specification's planned size has to be corrected
to it. The logic cells also exceed 1.5 times the limits' 100,000 cells,
which sign-off's size check will fail.

Timing at synthesis (ideal clocks, no wires, slow corner, func mode) left
4,613 endpoints failing. The worst was -381 ps into ``u_input.ready``, at
the end of about 60 gates of admission logic.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - u_context
     - 3,171
     - -324
   * - ports
     - 729
     - -352
   * - u_edge_store
     - 691
     - -331
   * - u_tile_collect
     - 13
     - -277
   * - u_input
     - 8
     - -381
   * - u_header
     - 1
     - -266

Yosys took 13 minutes for this netlist.
