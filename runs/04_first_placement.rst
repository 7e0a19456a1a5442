First placement
===============

The netlist of run 03 was placed in the 432 x 216 um outline, 8 threads,
through detailed placement. The flow was that of commit 8e52aa0 with the
banded chain order, which was committed with this record. Timing is the
func mode at the slow corner with ideal clocks and placement parasitics,
scan flops, clock gates, derates and uncertainty included.

.. code-block:: text

   2_1_floorplan        50 s    Swapped 26524 flops for scan flops, kept 4 out of scan.
   3_3_place_gp       1197 s    Routability finished. Reverting to minimal observed
                                routing congestion, could not reach target.
   3_4_place_resized   109 s    Instance count before 197329, after 197420
   3_5_place_dp        188 s    Found 0 overlaps between adjacent cells.
   Scan chain 0: 1755 flops on core_clk, 3140 um between flops.
   Scan chain 15: 195 flops on axi_clk, 306 um between flops.
   tns max -729523.44
   wns max -521.16
   worst slack min -9.58
   [WARNING GRT-0115] Global routing finished with congestion.

.. image:: 04_placed.png

Cells fill the band, the logic region and the east edge, while channels A
and B stay almost empty apart from the band. The line-buffer write data is
one bus for all eight SRAMs, so its register sits in the band, not in a
channel. Global routing left 15 gcells over capacity by one track, all
horizontal, in the band and over the north SRAMs of columns 3 and 4.
Routing is not what limits this placement.

.. list-table::
   :header-rows: 1
   :widths: 52 14 14 20

   * - Start and end registers
     - Endpoints
     - Worst (ps)
     - Cause
   * - u_edge_store.flush_count to u_edge_store.sram_write_data
     - 128
     - -521
     - one select drives about 2,800 flops across the die
   * - u_edge_store.flush_count to tile_samples
     - 640
     - -510
     - same select
   * - rd_luma_slot to u_context.u_luma_filter.g_s1_line
     - 315
     - -386
     - context read multiplexer into filter stage S1
   * - u_edge_store.flush_count to u_context.luma_above
     - 640
     - -308
     - same select
   * - u_edge_store.flush_count to u_context.chroma_above
     - 1,280
     - -222
     - same select
   * - in_valid to u_input.tiles_open and u_input.ready
     - 6
     - -184
     - admission logic after the 400 ps input budget
   * - beat_column to rd_luma_tc, rd_chroma_tc, rd_luma_beta
     - 17
     - -165
     - edge parameter lookup
   * - u_context.wr_luma_slot to u_context.luma_unit
     - 346
     - -107
     - context write decode
   * - u_line_buffer.entry to u_line_buffer.g_bank
     - 91
     - -100
     - line-buffer address into the SRAM inputs

In the worst path ``flush_count`` passes six gates and then eight buffers
that carry it across the block, 490 ps before the multiplexer that it
selects. No floorplan or placer setting removes a fanout of this size. The
select has to be decoded a cycle earlier and registered once for each
destination in the front end's RTL. The other lines are logic depth in the
front end (context, input, edge parameters), which also needs RTL stages.

The only port miss, scan_out[0] by 15 ps against a 500 ps budget, came from
chain 0 ending in the western stripe, about 200 um from its pin. The func
mode's scan budgets were then cut to a nominal 100 ps, since nothing
samples the scan ports in that mode.

Not checked here: hold (clocks are ideal until the tree is built), shift
mode timing and IR drop. Global placement took 20 of the 26 minutes, most
of it in seven routability passes.
