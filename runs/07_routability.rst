Routability-driven global placement
===================================

In runs 04 and 05 global placement spent most of its time in routability
passes (seven in run 04), and each ended without reaching its congestion
target. A placement of commit a4bdd1e with the same flow ended alike:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 5361 (1.82%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed
                   routing congestion, could not reach target.
   [INFO GRT-0018] Total wirelength: 2418328 um

Global routing of those placements found almost no overflow, so the
passes were paying for congestion that the router does not see. The
a4bdd1e floorplan was placed again from the same pin placement with
``GPL_ROUTABILITY_DRIVEN = 0``, everything else equal, and both databases
were reported by the same script.

.. image:: 07_placed.png

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routability on
     - Routability off
   * - global placement time
     - 1,835 s
     - 1,099 s
   * - global-route overflow
     - 1 (M4)
     - 0
   * - wire length
     - 2.42 m
     - 2.38 m
   * - WNS
     - -511 ps
     - -419 ps
   * - TNS
     - -324.1 ns
     - -276.8 ns
   * - worst hold, fast corner, ideal clocks
     - -9.4 ps
     - -9.8 ps

.. code-block:: text

   Total   11224462   3471561   30.93%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2381487 um

The flow now places without routability passes. Runs 04 and 05 placed one
netlist twice and differed by 80 ps of WNS, so the slack gained here is
within the spread of the placer. The time saved and the routing result
are not. In both placements the worst paths run from the tile collector's
select (``u_tile_collect.act`` and ``act_valid``) into the tile store's
write data and ``tile_samples``, at -511 and -419 ps, the shape that the
front end's later commits address (run 06).

Both times were taken with the machine's load average between 14 and 20 on
15 cores.
