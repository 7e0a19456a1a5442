Runs 22 and 23: the ECO on run 21 and the release sign-off
==========================================================

Run 22 took run 21's final database (RTL of commit fb609c2) through the
timing ECO of commit e1cab9b with ``make -f flow/Makefile all``: the new
clock step, two rounds of setup and hold repair with design repair, the
ECO route and the final stage on a fresh extraction. The machine that held
run 22 was replaced before its sign-off had ended, and its build folder
went with it. Run 23 built everything again on the new machine with
``make -f flow/Makefile all`` from commit ba01440, whose flow, constraints
and RTL equal run 22's, with the same pinned thread counts (8 up to global
route, 12 from detailed route on). The figures of run 22 below were read
from its logs before the machine was replaced. The sign-off lines are run
23's.

Clock step
----------

The step (``flow/eco_clock.tcl``) runs on the extraction, inside the
router's incremental update, ahead of the repair. It addresses the two
clock misses that sign-off found on run 21.

Clock pin slew. The typical corner's limit is 60 ps, and the step loads
the slow and fast corners only, so it takes 55 ps at the slow corner,
where run 21 read 5 ps above the typical corner. In run 22, 117 leaf nets
were over 55 ps (worst 99.0 ps). The step sized up 115 of their drivers
and split 127 nets in two, which left 20 over 55 ps (worst 74.8 ps) on the
extraction that the split nets no longer matched. On the global route
estimates of the changed nets, 7 were left over 55 ps, worst 64.2 ps and
61.7 ps on the clock nets of SRAM banks 0 and 4 behind their ICGx8DC
gates.

Port registers. 269 port registers lay more than 50 ps from their clock's
mean arrival at the slow corner before the step, worst
``u_input.beat_data[158]`` 104.8 ps late. The copy of the input unit's beat
gate that clocks the late ones (``_288295__copy0``) was moved three buffers
up its branch, onto ``delaynet_380_core_clk``, for a predicted worst of
33.9 ps. One gate and 89 early port registers got a delay buffer at their
clock pin. After the global route estimates no port register lay beyond
50 ps; the worst was ``u_input.unit_row[2]`` at 42.2 ps early.

The split nets are named ``NAME_net`` after their new buffer. A first
version named the net after the buffer itself, and the SPEF reader then
took the net's internal nodes for the buffer's pins (STA-1652, FLW-0964 on
127 nets); commit e1cab9b renamed them.

Repair
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point (run 22, slow corner setup; fast corner hold)
     - Setup (ps, endpoints)
     - Hold (ps, endpoints)
     - Parasitics
   * - before the ECO
     - -155.0 (4,058)
     - -42.5 (126)
     - extraction
   * - first repair
     - -2.3 (2)
     - +5.0
     - extraction, Steiner estimates on changed nets
   * - after its global route
     - -89.5 (567, -10.36 ns)
     - -10.6 (8)
     - extraction, global route estimates on changed nets
   * - second repair
     - -7.5 (2)
     - +5.0
     - the same, Steiner estimates on the nets it changed
   * - after its global route
     - -47.1 (334, -3.571 ns)
     - +3.7 (slow corner +8.3)
     - extraction, global route estimates on changed nets
   * - final stage after the ECO route
     - -65.7 (453, -6.8 ns)
     - -7.9 (11)
     - fresh extraction

Each repair reached nearly zero on the Steiner estimates of the nets it
changed and lost 87 ps (first round) and 40 ps (second round) when those
nets took their global route estimates, so the Steiner estimate, not the
repair, set where each round stopped. Design repair took the slew
violators from 323 to 4 on the estimates. The
ECO added 939 cells and resized 1,309 in its first pass. The repair's
estimate after the second pass was 18.6 ps optimistic against the fresh
extraction (-47.1 against -65.7 ps), against about 50 ps on run 21's main
route (-102.3 ps at global route, -155.0 ps extracted), because only the
nets that the ECO changed carry an estimate here.

The ECO route ended with no violation after six iterations (2,323 after
the first) in 25.5 minutes, at a peak of 26.7 GB with 12 threads, in its
first attempt.

Final stage
-----------

.. code-block:: text

   run 22, flow/eco 6_report.log, extracted
   slow  setup worst    -65.7 ps  total     -6.8 ns  failing endpoints 453
   slow  hold worst      12.9 ps
   fast  setup worst    163.6 ps
   fast  hold worst     -7.9 ps                       failing endpoints 11
   core_clk slow corner: mean arrival 674.1 ps, spread 205.6 ps (581.2 to 786.9); fast corner spread 172.8 ps

.. image:: 23_routed.png
   :width: 600

The picture is the final report's routing view of run 23, which rebuilt run 22.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 19, routed ECO
     - Run 21, final stage
     - Run 22, routed ECO
   * - setup, slow corner (ps, endpoints)
     - -143.5
     - -155.0 (4,058)
     - -65.7 (453)
   * - setup TNS (ns)
     - -43.4
     - -111.7
     - -6.8
   * - hold, fast corner (ps, endpoints)
     - -38.8
     - -42.5 (126)
     - -7.9 (11)
   * - core_clk spread, slow corner (ps)
     - not taken
     - 198
     - 205.6
   * - router violations
     - 0
     - 0
     - 0

No second ECO round was run. Run 22's figures were read at the end of the
session that made it, with no time left in it for a second round, and run
23, which rebuilt them, left no time in its own session either: the
machine replacement cost the whole rebuild from synthesis. Whether a
second round recovers 10 ps or more of setup has therefore not been
measured.

Run 23: the rebuild
-------------------

Run 23 started from an empty build folder at 13:18 and wrote the ECO's
GDS at 17:21 (4 hours 3 minutes on 15 cores, with the sign-off of the
bench, coverage, mutant and size checks beside it). At every point that
run 21's and run 22's records give, it read the same figures:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Point
     - Runs 21 and 22
     - Run 23
   * - port registers beyond 50 ps after the tree's port step
     - 199 before, 74 after
     - 199 before, 74 after
   * - hold buffers of the tree stage
     - 4,982
     - 4,982
   * - setup at global route after its repair (ps, endpoints)
     - -102.3 (258)
     - -102.3 (258)
   * - detailed route violations by iteration
     - 77,045, 13,942, 10,836, 176, 1, 0
     - 77,045, 13,942, 10,836, 176, 1, 0
   * - final stage: setup slow, hold fast (ps)
     - -155.0 (4,058), -42.5 (126)
     - -155.0 (4,058), -42.5 (126)
   * - ECO clock step: leaf nets over 55 ps before and after, port
       registers beyond 50 ps
     - 117 and 20, 269 to 0 (predicted)
     - 117 and 20, 269 to 0 (predicted)
   * - ECO repair: first round, global route, second round, global route
       (setup ps)
     - -2.3, -89.5, -7.5, -47.1
     - -2.3, -89.5, -7.5, -47.1
   * - ECO final stage: setup slow, hold fast (ps)
     - -65.7 (453), -7.9 (11)
     - -65.7 (453), -7.9 (11)

The flow therefore repeats exactly at its pinned thread counts, and the
sign-off below judges the same database as run 22's.

Whole sign-off
--------------

``signoff run signoff/modra_dbf.toml --record -j 9`` ran on run 23's
routed ECO database and GDS from 17:19 to 19:17, beside the project's
own checks and ``make handoff``. It ended SIGNOFF FAIL: 24 checks passed, slack, clocks
and electrical were open on their pending rows, and routing failed only
because its pending row, written for run 19, had nothing left failing
under it. The row is removed with this record. Every other failure
then stands on a pending row, which is what SIGNOFF OPEN asks; the run was
not repeated to show it (the routing check alone took 118 minutes). The bench, coverage,
mutant and size checks had also run with ``--record`` on the same
checkout at 13:19, before the layout existed, and wrote the first figures
of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or reason
   * - lock, design, size, structure, bench, coverage, equiv, placement,
       grid, lvs, gatesim, rtl, mutants, drc, parasitics, corners, macros,
       crossings, power, exceptions, constrained, sdc, ir
     - pass
     - 145,376 logic cells at synthesis against 150,000; gatesim 24 of 24;
       mutants 29 of 30 and 18 of 20; DRC on 203 of 1,012 windows, 97,039
       markers in 16 stock rules not judged; LVS 7 of 7 with the SRAMs
       as black boxes
   * - frozen, rebuilt, antenna
     - N/A
     - nothing frozen, no rebuilt view listed, no antenna rules in the kit
   * - slack
     - open, 33 of 36
     - setup -65.7 ps at the slow corner in func mode (452 of 58,367
       endpoints, 6.79 ns), worst u_tile_collect.act_select[134] to
       u_tile_collect.tile_samples[605]; hold -7.9 ps at the fast corner
       in both modes (12 endpoints), worst u_context.luma_unit[3][258] to
       the scan input of u_context.luma_unit[1][258]
   * - clocks
     - open, 11 of 16
     - core_clk port skew 91.5 ps at the slow corner, 6 of 529 port
       registers over 50 ps (4 typical, 3 fast), worst
       u_input.tiles_open[2] early; clock pin slew at the typical corner
       over 60 ps at 33 of 27,676 pins, worst 83.0 ps
   * - electrical
     - open, 7 of 13
     - 7 pins over the 0.32 ns slew limit at the slow corner, worst the
       port buffer of s_axi_rdata[20] at 0.338 ns; 1 at the typical and
       fast corners (place52225/A, 0.323 ns)
   * - routing
     - pass but for its old pending row, now removed
     - 6 of 7; wire length 2.631 m; no open, short or violation of the
       technology LEF's rules
   * - goals
     - pass, 5 of 5
     - the power check's figure is 52.753 mW over the workload window,
       of which 29 mW are the SRAMs' stated estimates
   * - levels, faults, record
     - N/A
     - no hardened block, no fault listed; the record wrote 26 figures

.. code-block:: text

   fail setup/func/SS: -0.065686 ns (at least 0), u_tile_collect.act_select[134]$_SDFFE_PP0P_/QN to u_tile_collect.tile_samples[605]$_DFF_P_/D; 452 of 58367 endpoints miss, by 6.789 ns in all
   fail hold/func/FF: -0.007903 ns (at least 0), u_context.luma_unit[3][258]$_DFF_P_/QN to u_context.luma_unit[1][258]$_DFF_P_/SI; 12 of 58365 endpoints miss, by 0.03291 ns in all
   fail port_skew/func/SS/core_clk: 0.091524 ns (at most 0.05), u_input.tiles_open[2]$_SDFF_PP0_/CLK at 0.5826, mean 0.6741; 6 of 529 port registers over
   fail slew/func/TT: 83.035 ps (at most 60), u_context.luma_above[0][426]$_DFF_P_/CLK; 33 of 27676 pins over
   fail slew/func/SS: 7 pins over; worst output936/Y 0.3379 ns (at most 0.32), output943/Y 0.3337 ns (at most 0.32)

Cause and fix by class
----------------------

* Setup. The ECO took setup from -155.0 ps to -65.7 ps and the failing
  endpoints from 4,058 to 452. Each repair round stopped where the
  Steiner estimates of its own nets said it had met timing, and the
  global route estimates then took 87 ps and 40 ps back. A further round
  would start from the extraction of run 23; it was not run.
* Hold. The worst of the 12 fast-corner misses, 7.9 ps short, is a
  scan-input path between two of the context's line registers, where the
  ECO's second round had read +3.7 ps on its estimates; the other 11 were
  not read one by one. Where they are scan inputs too, a delay cell at
  the SI pin delays no functional path; that round was not run.
* Port skew. The ECO's clock step and the project's script count 499
  core_clk port registers, from the paths that start or end at a port;
  sign-off counts 529. The 6 that sign-off finds over 50 ps, worst
  u_input.tiles_open[2] 91.5 ps early, lie among the 30 that the step did
  not see, so the step left them as the tree placed them. The project's
  script therefore passes (0 of 499) where sign-off does not; that is a
  weakness of the script, listed in the release notes.
* Clock pin slew. The step judged 55 ps at the slow corner on its
  estimates and left 7 leaf nets over that after the global route
  estimates. At the typical corner on the extraction, 33 pins are over
  60 ps (run 21: 231, worst 91.4 ps). The margin of 5 ps between the two
  corners, taken from run 21, was too small for the resized and split
  nets.
* Slew. The ECO's design repair left 4 pins on its estimates; the
  extraction shows 7 at the slow corner, the worst two the BUFx2 port
  buffers of s_axi_rdata[20] and [27], which drive the 10 fF port load.

The project's own checks on the same database passed every target (the
specification's chapter on checks, Status), and ``make handoff`` built
every view and read each back.
