Runs 28 to 30: global route without repair rounds
==================================================

Run 27 ended its first global-route repair round at -83.5 ps, worse than
the -64.7 ps of the route before it, and the spread of core_clk grew from
138.4 ps after the tree to 198.7 ps. These runs read why, tried the
rounds again with a margin and a tree with more gate copies, and then took
run 27's first route through detailed routing to the ECO. All three start
from run 26's placement (RTL of 0819f47).

Worst paths at global route
---------------------------

On run 27's routed database, with global route parasitics at the slow
corner, the three worst paths lose 60 to 112 ps to the clock alone::

   u_context.wr_luma_q_map[17] -> u_tile_collect.tile_samples[166]   -83.5 ps
     launch clock 527.0 ps (four delay buffers, 82 ps, above the gate)
     capture clock 467.1 ps
   u_input.beat_row[2] -> u_schedule.stage_record[1][3]              -56.0 ps
     launch clock 536.8 ps (input unit's beat gate, ungated clock)
     capture clock 435.5 ps
   u_context.luma_p_select[37] -> u_luma_filter.s1_p[3][1]           -34.7 ps
     launch clock 552.7 ps, capture clock 440.8 ps

Their data paths are short enough to meet the period with a balanced
clock. The arrivals of all 28,034 core_clk registers were compared on the
same database with placement estimates and with global route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - core_clk at the slow corner (ps)
     - mean
     - earliest
     - latest
   * - placement estimates
     - 486.5
     - 426.9
     - 565.3
   * - global route parasitics
     - 494.7
     - 431.5
     - 630.1

The route adds 8.2 ps on average, with a deviation of 9.7 ps, and 95% of
the registers lie between 440 and 540 ps. The spread is set by two tails.
The 251 registers after 560 ps are the line buffer's channel registers
(access_address, lb_load_data, write_register, read_access_banks), the
schedule's side data registers in the bank's west column, the context's
luma_above registers and the input unit's beat registers. Most of them have
no delay buffer above them. The line buffer's coarse gate copy sits at
x = 101 um and its leaf buffers at x = 58 to 62 um, so its branch crosses
the bank's first column twice, over SRAMs where M1 to M4 are blocked, and
those nets gained 14 to 25 ps each at global route. The input unit's beat
gate is on the ungated clock, so the gate splits of ``flow/cts.tcl`` left
it alone, and its registers span 185 um of the band. The 202 registers
before 450 ps are the luma filter's stage registers (S1 to S3) and
context registers north of the filter.

Run 28: repair rounds with a margin
-----------------------------------

Run 28 repeated run 27's global route with the rounds judged on the total
slack as well as the worst path, and with setup repaired 20 ps beyond zero.
The first route is exactly run 27's::

   eco grt      setup slow worst    -64.7 ps  total     -4.913 ns  failing endpoints 262
   eco repaired1 setup slow worst    -85.1 ps  total     -1.547 ns  failing endpoints 87
   eco repaired1 hold  fast worst    -50.6 ps  total     -1.665 ns  failing endpoints 151
   eco repaired2 setup slow worst   -172.6 ps  total     -3.485 ns  failing endpoints 96
   eco repaired2 hold  fast worst    -44.0 ps  total     -3.223 ns  failing endpoints 274

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        28034     430.8      499.6     670.0        239.2

The margin did not help: round 1 ended 1.6 ps worse than run 27's round
without it. The second round lost 87.5 ps and 1.9 ns, the latest register
moved to 670 ps and 107 pins broke the slew limit, the worst at 652 ps.
Each round ends with a route of the whole block from scratch, because an
incremental update on a route with overflow stops the stage (GRT-0116).
That route moves clock and signal nets that the repair never touched, so
the repair's gains are lost in the noise of the route. The rounds are now
off by default (``MODRA_GRT_REPAIR_ROUNDS = 0``, commit 280ff44), and
setup, hold and slew are repaired in the ECO on extracted parasitics, whose
route is incremental.

Run 29: gates on the ungated clock split too
--------------------------------------------

Run 29 built the tree again on run 26's placement with the fine gates on
the ungated clock split by the 40 um span as well. That made 16 more gate
copies (2,878 against 2,862):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 27
     - Run 29
   * - core_clk after the tree, slow (mean, spread, latest; ps)
     - 486.5, 138.4, 565.3
     - 494.3, 137.2, 573.8
   * - setup after the tree (ps, endpoints)
     - -5.7 (22)
     - -15.6 (9)
   * - hold buffers of the stage
     - 3,296
     - 918
   * - first global route: setup (ps, ns, endpoints)
     - -64.7, -4.91, 262
     - -76.1, -3.64, 237
   * - first global route: hold fast (ps, endpoints)
     - -16.2 (33)
     - -38.6 (238)
   * - first global route: overflow, slew violators
     - 28, 151
     - 61, 270

The tree did not get shorter or narrower, and the first route was worse on
every count but the total, so the change was not kept and run 29's global
route was stopped in its first repair round. The line buffer's branches
over the bank, which set most of the late tail, are not changed by it.

Run 30: the first route to detailed routing
-------------------------------------------

Run 30 is run 27's tree with the rounds off. Its first route equals run 27's
and run 28's (overflow 28, -64.7 ps, 262 endpoints, -4.9 ns; hold -16.2 ps
fast on 33 endpoints; 151 slew violators). It does not meet the bar of
about -30 ps that detailed routing was to wait for. It was routed because
no repair at this stage survived the route after it, and the ECO, which
repairs on the extraction and routes incrementally, is where the misses
are now taken.

Detailed routing took 52.5 minutes at 12 threads and ended clean after the
seventh iteration::

   [INFO DRT-0199]   Number of violations = 83660.
   [INFO DRT-0199]   Number of violations = 15903.
   [INFO DRT-0199]   Number of violations = 13081.
   [INFO DRT-0199]   Number of violations = 367.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The final stage's report, on the extraction, against release 1.0's runs::

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        28034     441.5      498.3     622.7        181.3
   core_clk   fast        28034     278.4      320.9     423.6        145.1
   slow  setup worst   -140.0 ps  total      -38.9 ns  failing endpoints 1236
   fast  hold worst    -19.2 ps  total       -0.6 ns  failing endpoints 148

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 21 (release 1.0)
     - Run 30
   * - global route, setup (ps, endpoints)
     - -102.3 (258), after one repair
     - -64.7 (262), no repair
   * - extracted, setup (ps, endpoints)
     - -155.0 (4,058)
     - -140.0 (1,236)
   * - extracted, hold fast (ps, endpoints)
     - -42.5 (126)
     - -19.2 (148)
   * - core_clk extracted, slow (mean, spread; ps)
     - 672.9, 197.6
     - 498.3, 181.3
   * - router violations, first to last iteration
     - 77,045 to 0 in six
     - 83,660 to 0 in eight
   * - standard cells and area after layout, without fill and taps
     - not taken
     - 185,152 cells, 29,706 um2

The mean arrival meets the target of 500 ps on the extraction. The spread
does not: it is 181.3 ps against 120 ps, set by the same tails as at global
route. The routing picture is ``runs/30_routed.png``.

Run 30's ECO
------------

The ECO rounds of commit 08f7f8c ran here on a routed database for the
first time, and stopped twice before their route:

* The first attempt legalized with every filler still in place and failed
  on 1,227 cells (DPL-0036). ``remove_fillers`` ran after the repair, as in
  release 1.0, and left all 280,512 fillers. Run alone on the same
  database it removes them, and why it did not in the ECO was not found.
  The fillers now come out before the first change (commit acd4459).
* The second attempt ran its first round and stopped in the second with
  EST-0104 (inconsistent parasitics state) in ``repair_design``. The clock
  step, sourced at global scope, had reset the round counter to 0, so the
  second round ran the clock step and the design repair again, which only
  the first round may do. The counter is renamed (commit cc71147).

The first round of the second attempt, on the extraction and then on
global route estimates of the nets it changed::

   eco before   setup slow worst   -140.0 ps  total    -38.856 ns  failing endpoints 1236
   eco before   hold  fast worst    -19.2 ps  total     -0.648 ns  failing endpoints 148
   eco before   slew violators 641  capacitance violators 0  (both corners)
   eco scan inputs within 15 ps of hold: 1659, a delay cell each
   eco repair0  setup slow worst     20.1 ps  total      0.000 ns  failing endpoints 0
   eco routed0  setup slow worst    -51.5 ps  total     -1.860 ns  failing endpoints 119
   eco routed0  hold  fast worst    -10.6 ps  total     -0.018 ns  failing endpoints 3
   eco clock routed0  port registers 633, 106 beyond 30 ps, 2 beyond 50 ps, worst +55.0 ps at u_input.beat_data\[140\]$_DFF_P_

The repair reached its 20 ps margin on its own estimates, and the global
route estimates of the 4,309 rewired nets took 71.6 ps of it back, so the
margin calibrated on run 23 (18.6 ps) is far short of this round's gap.
The third attempt, with both fixes, repeated that first round figure for
figure and ran a second::

   eco repair2  setup slow worst     20.0 ps  total      0.000 ns  failing endpoints 0
   eco routed2  setup slow worst    -50.5 ps  total     -0.827 ns  failing endpoints 52
   eco routed2  hold  slow worst      8.0 ps  total      0.000 ns  failing endpoints 0
   eco routed2  hold  fast worst      0.9 ps  total      0.000 ns  failing endpoints 0
   eco routed2  slew violators 22  capacitance violators 0  (both corners)
   eco round 2: setup slow worst -51.5 to -50.5 ps, gain 0.9 ps

The second round halved the failing endpoints and the total but gained
0.9 ps of worst slack, so the rounds stopped there. Each round again lost
about 70 ps between its own estimates and the global route estimates of
the 4,300 nets that it rewired, and which paths carry that gap was not
read. The ECO's route, its extraction and the sign-off on its database
were still to run when this record was written, so no extracted figure
after the ECO is given here.
