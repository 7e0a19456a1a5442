Frozen RTL at placement
=======================

The RTL frozen at commit 8a3ac9f was synthesized with the flow of that
commit and then floorplanned and placed with the flow of commit bc0726e,
whose only change is the outline derived from this synthesis. Placement ran
with 3 threads and took 17 minutes of global placement on a machine also
running a detailed route. Timing is the func mode at the slow corner with
ideal clocks and placement parasitics, with scan flops, clock gates,
derates and uncertainty in.

The RTL holds this session's front-end timing changes: the line buffer's
program steps and store selects a step ahead (b46ab96), input admission
without in_valid in the CTU step (89309b1, 4930314), edge parameters
registered at their inputs (f5c5df6), the tile port's owner flag taken into
the select registers (57d1c66), and the smaller luma filter (efe44c5). It
also holds the fix of the tile store fault under heavy write stalls
(6439c78).

.. code-block:: text

   172992 4.9E+04 cells
   Chip area for module '\modra_dbf': 48956.316060
   PASS utilization  starting 53.2% (51643 of 97082 um2) in 2_floorplan.odb
   tns max -12397.03
   wns max -153.28
   worst slack min -11.95

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 06 (62ec21d)
     - Run 13 (8a3ac9f)
   * - cells at synthesis
     - 173,204
     - 172,992
   * - logic cells, as the size check counts them
     - 154,866
     - 154,589
   * - core
     - 432 x 216 um
     - 440.64 x 220.32 um
   * - starting utilization after the scan swap
     - 55.2% (run 05)
     - 53.2%
   * - setup WNS (ps)
     - -436
     - -153
   * - setup TNS (ns)
     - -202.1
     - -12.4
   * - hold, ideal clocks (ps)
     - -8.2
     - -12.0

All that still misses by more than 33 ps is the tile port's select:

.. code-block:: text

   u_tile_collect.act_select -> u_edge_store.sram_write_data    128   -153.3
   u_tile_collect.act_select -> tile_samples                    128   -126.5
   edge_select -> tile_samples                                   18   -124.6
   flush_port_select -> tile_samples                              6    -98.8
   u_edge_store.read_chroma_2 -> u_context.chroma_edge            1    -32.6
   lb_load_word -> u_context.luma_above                           4     -6.1

Each of the 18 select bits gates a 160-bit luma word or a 40-bit chroma
quarter in the context's AND-OR tree for all 640 bits of ``tile_samples``
and the tile store's write data, so it reaches thousands of loads through a
buffer chain. The owner flag that run 06 showed in front of them is gone.
The next change is to keep copies of each select register, each driving
one slice of the tree.

.. image:: 13_placed.png

The placement's own global route left 228 resources over after ten extra
iterations (35 minutes). On the placed database the floorplan and scan
check passed 29 of 29 items, once its utilization item counted the scan
flops (commit 4af1c33, 53.9% after placement), and the constraint and
supply checks passed in both modes. Before that commit the check had
counted the cells at synthesis and missed at 50.8%.
