Front-end timing changes at placement
=====================================

The RTL of commit 62ec21d was taken through the flow of commit 62ec21d to
detailed placement, 6 threads, in the 432 x 216 um outline of run 05. It
holds the front end's changes made after run 05: one-hot read selects into
the filters' S1 (407b13e), a one-hot tile port select kept in registers
(c0f814d), one-hot write maps in the context (62ec21d), a registered flush
select and flush copies (23566ea, d3700b8), registered line-buffer controls
(8444bf0) and an input register that loads on ``in_ready`` (38d00ce). It
also holds the smaller compressor and packer (9b9a608, 50cc830). Timing is
the func mode at the slow corner with ideal clocks and placement
parasitics, with scan flops, clock gates, derates and uncertainty in.

.. code-block:: text

   173204 4.89E+04 cells
   Chip area for module '\modra_dbf': 48949.696740
   worst slack max -435.84
   tns max -202086.69
   worst slack min -8.24

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 05 (1e9400f)
     - Run 06 (62ec21d)
   * - cells at synthesis
     - 184,920
     - 173,204
   * - setup WNS (ps)
     - -601
     - -436
   * - setup TNS (ns)
     - -678.3
     - -202.1
   * - hold, ideal clocks (ps)
     - -7.0
     - -8.2

The context's read multiplexers, the flush select and the write decode no
longer appear among the failing paths. The worst group is now the owner
flag of the tile port:

.. code-block:: text

   u_tile_collect.act_port -> u_edge_store.sram_write_data    128   -435.8
   u_tile_collect.act_port -> tile_samples                    640   -371.0
   u_line_buffer.entry -> u_line_buffer.g_bank                147   -182.3
   in_valid -> u_input.ctu                                     13   -111.3
   u_schedule.queued_head -> rd_chroma_tc                       5    -95.8

``act_port`` chooses between the tile store's and the tile collector's
one-hot selects for all 640 bits of the tile port and for the tile store's
write data. From the register it crosses the block through eight buffers
before the AND-OR tree, and 450 ps are spent in buffering alone. The next
fix is to copy the owner flag into the select registers themselves, so that
each select bit already carries its owner, and to register the tile store's
write data from its own copy. The line-buffer address path and the input
admission after the 400 ps input budget come next.

Not checked here: hold with a built clock tree, shift mode, congestion
after this placement (the report's global route was still running when the
record was written) and the layout picture of this run.
