First route of the full design
==============================

The placed database of run 06 (RTL of commit 62ec21d, the same RTL as the
bench of a858570) was taken through the clock tree, global and detailed
routing, the final report and GDS with the flow of the commits named below,
each stage restarted from the database of the stage before. The clock tree
stage ran with 8 threads, global routing with 10 and 14, detailed routing
with 14. The RTL still missed setup by about 440 ps at placement, so this
run was made to see every later stage and every sign-off miss once, not to
close.

Clock tree (a858570)
--------------------

The tree was built without the double-spacing rule on its root nets (run
11 had 1,237 clock nets among its overflowing gcells). Setup repair after
the tree worked on the worst fifth of the failing endpoints and took 39
minutes, hold repair 22 minutes.

.. code-block:: text

   [INFO RSZ-0094] Found 2240 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 448 out of 2240 (20.00%) violating endpoints...
   final | 39 | 7038 | 145 | 6 | 199 | +0.1% | -226.480 | -9492.4 | -124192.8 | 2168
   [INFO RSZ-0046] Found 15804 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7297 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - After the tree
     - After repair
     - After global route
   * - setup WNS, slow (ps)
     - -517
     - -229
     - -233
   * - setup TNS, slow (ns)
     - -290.9
     - -125.6
     - -131.0
   * - hold WNS, fast (ps)
     - not taken
     - -55
     - -76
   * - hold failing endpoints, fast
     - 15,804
     - 272
     - 904
   * - core_clk mean arrival, slow (ps)
     - 540
     - 541
     - 553
   * - core_clk spread, slow (ps)
     - not taken
     - 122
     - 153

Setup repair swapped 6,288 cells to a faster threshold voltage and resized
750. The worst endpoints stayed on the tile store's write data, the path
that commit 57d1c66 takes the owner flag out of. Hold repair stopped at
``s_axi_bresp[0]/SE`` (-107 ps), a scan enable that no buffer in front of
the flop can mend.

Global route (a858570 to 0cbbdb5)
---------------------------------

With the layer adjustments of M5, M6 and M7 cut to 0.2, 0.1 and 0.15, the
router found M6 with 2.03 million tracks where run 11 had 1.57 million, and
five extra iterations left 327 of 11.9 million resources over:

.. code-block:: text

   M4             1848261        900046           48.70%             3 /  0 / 186
   M6             2031229        846460           41.67%             3 /  0 / 113
   Total         11928864       4766703           39.96%             8 /  1 / 327
   [INFO GRT-0018] Total wirelength: 3198715 um

The stage itself failed three times after the route. An incremental update
closed without ``-allow_congestion`` stopped it (GRT-0116), and antenna
repair dropped the route so that the parasitic estimate stopped it
(EST-0005). The flow now leaves out the empty incremental update and the
antenna repair, which the kit has no rules for. Each attempt cost 18
minutes, of which pin access took 12.

Detailed route (0cbbdb5)
------------------------

Pin access took 7 minutes and the first iteration 28 minutes with 14
threads and up to 28.7 GB. It left 119,926 violations, three quarters of
them on M2 and M3, where the cells' pins are reached:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 119926.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing     1413      0   3290      0   7301      0   1878      0    209      0    150      0     43
   Short                0      1  12347    596   4461    100   3102    112    978     78   1379     16     43
   eolKeepOut           0      0  32670      0   8619      0   7206      0    930      0    222      0     21
   Total wire length = 2795713 um.
   Total number of vias = 3006145.

The flow's limit of 15 iterations would have taken the rest of the working
day at this count, so the stage was run again with
``DETAILED_ROUTE_END_ITERATION=1`` on the command line, which stops after
the second iteration and keeps whatever remains, so that the later stages
and the sign-off can read a routed database.

The stage took 87 minutes. The second iteration brought the count to
37,986, still mostly at the pins on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37986.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing     1122    794      0   4404      0    943      0    138      0     33      0      3
   Short                0   2414    143   1770     28   1570     33    204      5     97      1      2
   eolKeepOut           0   7860      0   3497      0   4562      0    786      0    141      0      9
   Total wire length = 2793769 um.
   [INFO DRT-0267] cpu time = 06:03:01, elapsed time = 00:36:01, memory = 24267.92 (MB), peak = 29714.63 (MB)

Global routing had left only 327 resources over, so the violations come from
pin access in dense rows more than from a lack of tracks. The database holds
201,262 instances after the tree, of which 173,204 came from synthesis and
14,854 are hold buffers. In the final picture the router's markers (white
crosses) lie in the band between the SRAM rows, along channel B and in the
logic east of the bank, where the cells are densest. The next route needs
fewer hold buffers (scan chains ordered by clock-tree branch, since 90% of
the hold endpoints were scan inputs in run 10), cell padding or a lower
placement density in the channels, and more detailed-route iterations.

Final report and GDS (0cbbdb5)
------------------------------

.. image:: 12_routed.png

The final stage extracted the routed database (202,364 nets) and read the
parasitics at each corner. These figures rest on a route that still has
violations, shorts among them, and on the SRAMs' abstract views, so they
are estimates:

.. code-block:: text

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        26879     497.2      574.2     668.1        170.8
   core_clk   fast        26879     313.2      375.8     463.9        150.6
   axi_clk    slow          197     597.6      610.1     624.6         26.9
   slow  setup worst   -299.0 ps  total     -405.5 ns  failing endpoints 5285
   slow  hold worst   -105.9 ps  total       -2.2 ns  failing endpoints 106
   fast  setup worst     78.0 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst   -100.1 ps  total      -19.6 ns  failing endpoints 1252

The GDS was written in under a minute. The SRAMs have no layout in the
kit, so their cells stay empty in it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - clock tree
     - 4,348
     - 4,020
   * - global route
     - 1,055
     - 7,804
   * - detailed route
     - 5,208
     - 29,714
   * - final report
     - 1,244
     - 10,437

The project's checks on the final database: SLVT share 9.3% (18,735 of
201,262 cells, pass), flops behind clock gates 100.0% (27,071 of 27,076,
pass), utilization 55.3% at the start on the first outline and 59.9% at
the end.

Sign-off on the routed database
-------------------------------

The sign-off command was started on run 12's final database and GDS at
06:12, in groups side by side (timing, layout and logic, 3 jobs each), with
the configuration of a858570 and ``patience = 4``. The function, project
and deck groups and the project's own scripts were not started, since the
session ended first. Checks that had ended by then:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Result
     - Figure or reason
   * - size
     - miss
     - 154,866 logic cells against 150,000 (RTL of 62ec21d)
   * - structure
     - pass
     - no latch, loop, constant output, unread input or bad net
   * - equiv
     - pass
     - final netlist equal to the synthesized one, with scan_en and
       test_mode at 0
   * - crossings
     - miss
     - 106 crossings between core_clk and axi_clk with no entry, because
       the configuration did not declare the two clocks related
       (``related_clocks`` is set since)
   * - antenna
     - pass
     - the kit has no antenna rules
   * - placement
     - pass
     - every instance placed legally, taps in reach
   * - grid
     - pass
     - every supply pin on its net, each supply net passes the grid check

Whole sign-off on the routed database, interrupted
--------------------------------------------------

The whole sign-off (``signoff run signoff/modra_dbf.toml --record -j 8``)
was started again on run 12's final database and GDS with the
configuration of commit 6eba9a3, and with the RTL, testbench, cases, model
and ``design.json`` of commit 62ec21d, so that the RTL check compares the
netlist with the RTL it came from. The machine was restarted before the
run ended, so ``runs/signoff.csv`` was not written, and the ir, routing,
macros, grid, record and goals checks had not reported. The timing group
took 70 to 106 minutes, LVS 39 and DRC 47. Checks that had reported:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or reason
   * - lock, design, bench, structure, coverage, equiv, placement, mutants
     - pass
     -
   * - gatesim
     - 22 of 23
     - only its pending row fails
   * - crossings
     - 3 of 4
     - passes with ``related_clocks``; only its pending row fails
   * - power, parasitics, corners
     - pass but for their pending rows
     -
   * - size
     - miss
     - 154,866 logic cells against 150,000 (RTL of 62ec21d)
   * - lvs
     - miss
     - 2,365 shorts, from the router violations left after two iterations
   * - drc
     - miss
     - 16 rules outside the stock set, among them M4.S.2 (718) and
       M4.AUX.3 (492), in 203 of 1,012 windows; 125,542 markers of stock
       rules
   * - electrical
     - miss
     - 1,455 pins over the slew limit at the slow corner, worst a clock
       gate's SE at 0.81 ns against 0.32 ns; scan_in[13] meets logic with
       no port buffer
   * - slack
     - miss
     - setup -299 ps at the slow corner (5,148 endpoints) and -26 ps at
       the typical one (in_valid); hold -60 ps slow, -87 ps typical and
       -100 ps fast, on scan-in paths, in func and shift mode alike
   * - clocks
     - miss
     - core_clk port skew 77 ps against 50 ps (71 registers); clock slew
       at the typical corner 204 ps against 60 ps (1,780 pins)
   * - rtl
     - miss
     - one output (s_axi_rresp[1]) and 12,763 registers differ, and 335
       RTL registers have no partner: the run 12 netlist was not made from
       the RTL of 62ec21d alone, whose synthesis had changed during the
       run (a858570 to 0cbbdb5)

The project's own checks on the same database: scan_shift passes on all
16 chains (27,072 flops) with the cell models of commit d81f20f, which
give flop and latch outputs a 10 fs delay (before it, 8 chains returned
about half of their bits wrong), and scan-shift-bad still fails on its
planted faults; port_clock_skew misses at slow core_clk (77 ps, 71
registers over 50 ps) and fast core_clk (2 registers) and passes on
axi_clk; four_state_sim passes on the synthesized netlist. power_ratios
was stopped after its Verilator build of the final netlist had taken more
than 40 minutes and about 10 GB.
