Run 21: fourth pass
===================

Run 21 took the RTL of commit fb609c2 through the flow of the same commit:
synthesis that keeps the RTL's register names, the input unit on the
ungated clock, setup repair on every failing endpoint after the tree,
repair on the global route's parasitics, the scan enable trees rebuilt
after the gate copies, and the leaf clock nets around an SRAM split. Every
stage ran with 8 threads, detailed routing with 12. Run 20, the same flow
on the RTL before fb609c2, stopped in the tree stage
(``runs/20_tree_stop.rst``).

Synthesis and placement
-----------------------

Synthesis gave 162,039 cells and 47,545 um2. The rtl check passed all 7
items on the synthesized netlist. The floorplan's starting utilization was
53.5%. Placement ended at -81.6 ps and -10.1 ns, against -231.8 ps and
-133.0 ns in run 20. The beat_valid paths into the context are gone from
the list, and the select path that run 20 had at -231.8 ps is at -59.9 ps::

   failing endpoints by start and end register (count, worst slack in ps)
     u_input.beat_comp -> u_context.luma_unit                                    211    -81.6
     u_tile_collect.head_lane -> u_tile_collect.act_select                       112    -75.7
     u_edge_store.flush_count -> u_edge_store.flush_port_select                   24    -66.0
     u_tile_collect.act_select -> u_tile_collect.tile_samples                     14    -59.9

Tree
----

The stage made 86 gate copies and rebuilt the scan_en tree (1,371 buffers
in 5 levels) and the test_mode tree (33 buffers in 3 levels) with the
copies among their sinks. It split 742 clock nets, by slew or because
their registers lay around an SRAM or over 80 um. Setup repair on all
8,795 failing endpoints began at -335.7 ps, the worst at a fine gate
copy's enable, and stopped at -51.5 ps with 541 left. Hold repair added
4,982 cells. The stage took 32 minutes.

Of the 603 port registers, 199 lay more than 50 ps from their clock's mean
arrival before the port step and 74 after it. All 74 hang behind a copy of
the input unit's beat gate, 51 to 61 ps late at the slow corner.

Global route
------------

Before its repair the global route read setup -94.5 ps (826 endpoints)
and hold -29.6 ps at the fast corner. Repair took setup to +0.2 ps on the
first route's parasitics and added 409 hold cells. Routed again after
legalization, the block read -102.3 ps, but on 258 endpoints and -2.1 ns
in all, against -151.7 ps, 1,274 endpoints and -39.5 ns in run 19 at the
same point, where no repair ran.
Overflow fell from 35 to 20, on M4 and M6.

Clock arrivals
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - core_clk at the slow corner (ps)
     - Run 19 mean
     - Run 19 spread
     - Run 21 mean
     - Run 21 spread
   * - after the tree
     - 570
     - 152
     - 634
     - 133
   * - global route
     - 579
     - 221
     - 643
     - 145
   * - final stage, extracted
     - 605
     - 255
     - 673
     - 198

The tree now holds the spread to 133 ps, and global routing adds 12 ps
where run 19's added 69. Extraction still adds 53 ps to the spread and
30 ps to the mean, which is where the remaining setup and hold misses of
the final stage come from.

Detailed route
--------------

The detailed router ended with no violation after six iterations in 59
minutes, at a peak of 27.4 GB with 12 threads: 77,045, 13,942, 10,836, 176,
1 and 0 violations. Run 19 had needed eight iterations and 69 minutes.

.. image:: 21_routed.png
   :width: 600

Final stage
-----------

.. code-block:: text

   slow  setup worst   -155.0 ps  total     -111.7 ns  failing endpoints 4058
   slow  hold worst      9.7 ps  total        0.0 ns  failing endpoints 0
   fast  setup worst    149.9 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst    -42.5 ps  total       -0.6 ns  failing endpoints 126

Global routing had estimated -102.3 ps and -2.1 ns. The global route
estimate runs optimistic on this block, as it did on run 19 (-151.7 ps
against -216.8 ps extracted), and the setup repair at global routing
therefore stopped short of what extraction asks for. The ECO on this
database has not been run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 19
     - Run 21
   * - setup after the tree (ps, endpoints)
     - -29.2 (77)
     - -49.1 (547)
   * - setup at global routing, after its repair (ps, endpoints)
     - -151.7 (1,274), no repair
     - -102.3 (258)
   * - global route overflow
     - 64
     - 20
   * - detailed route iterations, minutes
     - 8, 69
     - 6, 59
   * - setup at the final stage (ps, endpoints, ns)
     - -216.8 (3,183, -125.2)
     - -155.0 (4,058, -111.7)
   * - hold at the final stage, fast corner (ps, endpoints)
     - -80.9 (198)
     - -42.5 (126)
   * - core_clk spread after extraction (ps)
     - 255
     - 198

Checks on the final stage's database
------------------------------------

Sign-off ran its slack, electrical and rtl groups on the final stage's
database (``-D layout=base``), with 6 jobs, in 33 minutes.

.. code-block:: text

   fail setup/func/SS: -0.15496 ns (at least 0), u_tile_collect.act_select[119]$_SDFFE_PP0P_/QN to u_tile_collect.tile_samples[313]$_DFF_P_/D; 4044 of 58367 endpoints miss, by 111.4 ns in all
   fail hold/func/FF: -0.042462 ns (at least 0), u_input.comp[1]$_SDFFE_PP0P_/QN to u_input.beat_comp[1]$_DFF_P_/D; 129 of 58365 endpoints miss, by 0.6368 ns in all
   fail slew/func/SS: 322 pins over; worst place50086/A 0.5643 ns (at most 0.32), _185947_/B2 0.5635 ns (at most 0.32)

The rtl check passed all its items on the routed netlist, so its pending
row was removed. None of the slew pins is a gate copy's SE pin, which
reached 0.40 ns in run 19. Of the project's own scripts, scan shift (16
chains, 27,672 flops), the four-state simulations, starting utilization
(53.5%), SLVT share (7.0%) and gated flops (99.6%) pass. Port clock skew
misses::

   MISS port_clock_skew/slow/core_clk  499 port registers, worst u_input.beat_data[158]$_DFF_P_/CLK at 774 ps, 101 ps from the mean 673 ps, 279 over the limit of 50 ps
   MISS port_clock_skew/fast/core_clk  499 port registers, worst u_input.beat_data[158]$_DFF_P_/CLK at 527 ps, 82 ps from the mean 445 ps, 182 over the limit of 50 ps

All of them hang behind a copy of the input unit's beat gate. The tree
stage had placed them 51 to 61 ps late at the slow corner, beyond what its
port step could correct with two moves of the gate up the tree, and
extraction made them later still. Splitting the leaf nets around the bank
removed run 19's 108 um leaf, but not the lateness of the branch above it.

The power ratios pass on the routed netlist with extracted parasitics at
the typical corner, with the testbench's activity:

.. code-block:: text

   workload    20.418 mW standard cells     3.079 mW SRAMs (estimate)  100.0% of pins annotated  13463 to 29464 ns
   quarter      7.921 mW standard cells     1.736 mW SRAMs (estimate)  100.0% of pins annotated  51 to 64052 ns
   idle         2.814 mW standard cells     1.289 mW SRAMs (estimate)  100.0% of pins annotated  158 to 10158 ns
   PASS power_ratios/idle  idle at 13.8% of full load, limit 15%
   PASS power_ratios/quarter  4K120 at 38.8% of full load, limit 40%

4K120 fell from run 19's 56.9% to 38.8%, because the coarse gates now
close in the empty slots. Idle rose from 10.6% to 13.8%, within 1.2 points
of its limit. The input unit's tree now toggles at rest, since the unit
runs on the ungated clock, which is the likely cause. Its share was not
measured separately.

The clocks group (66 minutes with 3 jobs) misses on port skew and clock
pin slew::

   fail port_skew/func/SS/core_clk: 0.10103 ns (at most 0.05), u_input.beat_data[158]$_DFF_P_/CLK at 0.7739, mean 0.6729; 285 of 529 port registers over
   fail slew/func/TT: 91.438 ps (at most 60), u_context.luma_above[2][54]$_DFF_P_/CLK; 231 of 27676 pins over

The worst clock pin slew fell from run 19's 266 ps to 91.4 ps, and the
pins over the limit from 294 to 231.

Not run on this database: the routing, DRC and LVS groups, the whole
sign-off with its record, and the ECO.
