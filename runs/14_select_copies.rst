Select copies at placement
==========================

Run 13 left every path beyond 33 ps on the tile port's select fan-out.
Commit bf459ca keeps eight copies of the hand-off queue's select and of the
tile store's flush select and four of the edge select, each driving one
slice of the context's AND-OR tree, in registers that synthesis keeps apart.
The RTL of commit 4af1c33 was taken through the same flow and outline as
run 13, with 3 threads, while a detailed route and a CI run shared the
machine.

.. code-block:: text

   174366 4.9E+04 cells
   Chip area for module '\modra_dbf': 48968.709060
   tns max -1547.19
   wns max -66.48
   worst slack min -11.93

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13 (8a3ac9f)
     - Run 14 (4af1c33)
   * - cells at synthesis
     - 172,992
     - 174,366
   * - logic cells, as the size check counts them
     - 154,589
     - 156,136
   * - flops
     - 27,384
     - 27,648
   * - setup WNS (ps)
     - -153
     - -66
   * - setup TNS (ns)
     - -12.4
     - -1.5
   * - hold, ideal clocks (ps)
     - -12.0
     - -11.9

.. code-block:: text

   u_tile_collect.act_select -> u_edge_store.sram_write_data    41   -66.5
   u_context.wr_luma_q_map -> tile_samples                      12   -53.8
   is_luma_slot -> u_schedule.u_luma_params.held_qp_p            1   -50.4
   flush_port_select -> u_edge_store.sram_write_data             2   -36.0
   u_tile_collect.act_select -> tile_samples                     7   -30.7
   u_tile_collect.act_valid -> u_context.luma_above             14   -28.8

The select copies took 87 ps off the worst path and nine tenths of the
TNS. The worst group is still the store's write data from the select, now
41 endpoints instead of 128, and the context's write map into the tile port
and the schedule's luma side data follow near -50 ps. The placement target
of -50 ps is missed by 16 ps. The size check counts 1,547 more logic cells
than in run 13.

Not taken in this run: the layout picture, the placement's global-route
overflow and the floorplan checks, which were still running when the
record was written.
