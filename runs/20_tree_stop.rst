Run 20: the new RTL stopped in the tree stage
==============================================

Run 20 was the first layout of the RTL of commit 49dbaeb (the front end's
clock enables of 89d6aa5 and the edge parameters' ``CHROMA`` parameter) with
the synthesis of 3342cc6, which keeps the RTL's register names, and the
flow of commit 1b2ced5. It was stopped by hand in the tree stage's setup
repair, because the RTL change of 89d6aa5 had put two new paths far beyond
what repair can recover.

Synthesis and placement
-----------------------

Synthesis gave 161,889 cells and 47,532 um2. The rtl check on the
synthesized netlist passed all 7 items (779 s), so the six register points
of held_chroma are gone. The floorplan's starting utilization was 53.5%.
Placement ended at -231.8 ps and a TNS of -133.0 ns, against -74.7 ps and
-7.5 ns in run 19.

::

   failing endpoints by start and end register (count, worst slack in ps)
     u_tile_collect.act_select -> u_tile_collect.tile_samples                    297   -231.8
     u_tile_collect.act_select -> u_edge_store.flush_tile                        212   -191.0
     u_input.beat_valid -> u_context.chroma_rows                                1278    -95.7
     u_input.beat_valid -> u_context.luma_unit                                  1554    -88.9

The flow's placement check then failed on utilization (54.4% against
53 within 1), because it measured the placed database, with the scan enable
trees and placement's buffers, where the target is the floorplan's. The
check now reads utilization from the floorplan's database (commit 1bf20ca).

The beat_valid paths grew because 89d6aa5 put ``beat_valid`` into the
coarse enables of the schedule, the context and the input unit. Its net
then reached from the west pins to the far side of the core, and repair
drove it through a chain of seven buffers that took 407 ps before the first
gate of the context's write decode.

The select path runs from act_select in the tile collector (x = 265 um) to
a source's AND-OR term by the bank (x = 76 um), back across to the tile
bus's OR tree (x = 240 um) and on to tile_samples (x = 342 um). It was 41.7
ps short with 20 endpoints in run 19. No change was made for it.

Tree stage
----------

The first try of the stage stopped in the legalization after the tree::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  delaybuf_268_core_clk
   [ERROR DPL-0036] Detailed placement failed.

The builder had left the delay buffer on the core's north edge at
x = 98.9 um, between line-buffer SRAMs 1 and 2, beyond the placer's reach
of 500 sites from a free row. The stage now retries a failed legalization
with a reach of 2,000 sites and 200 rows (commit 1b2ced5), and the second
try passed it.

The tree stage then made 69 gate copies, rebuilt the scan_en tree (1,370
buffers) and the test_mode tree (39 buffers) with the copies among their
sinks, and split 593 clock nets. 179 of the 602 port registers lay more
than 50 ps from the mean arrival, all behind the input unit's beat gate
copy, 72 to 96 ps late at the slow corner. Setup repair began at -363.3 ps
with 11,132 failing endpoints, the worst at the input unit's gate copy::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS | StTNS | EnTNS | Viol | Worst
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -363.279 | -35493.4 | -915522.6 | 11132 | u_input.u_clock_gate.u_gate_copy0/ENA
    480*|      39 |     294 |       51 |      1 |  23 | +0.0% | -190.966 | -25861.3 | -348018.8 | 11132 | u_input.u_clock_gate.u_gate_copy0/ENA

It was moving about 40 iterations a minute over 11,132 endpoints, and it
was stopped after 20 minutes.

Cause and fix
-------------

The input unit's coarse gate was opened directly from ``in_valid``, so that
a beat after a quiet spell is taken in its own cycle. The port's input
delay is 400 ps, and the gate's clock arrives ahead of its registers by
the insertion delay of the tree below it, so the gating check cannot be
met. Placement with ideal clocks had shown +95 ps on the same path. The
RTL of commit fb609c2 therefore runs the input unit on the ungated clock,
with the fine gates that synthesis puts on its register enables, and gives
the context its own copy of ``beat_valid``. Bench, coverage (99.8% of lines,
99.4% of branches) and the mutant check pass on it. The mutant draw changed
with the RTL and now leaves a fourth survivor, in the clock enable of
``dbf_config``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19
     - Run 20
   * - cells at synthesis
     - 157,651
     - 161,889
   * - setup at placement, worst (ps)
     - -74.7
     - -231.8
   * - setup at placement, total (ns)
     - -7.5
     - -133.0
   * - setup after the tree, before repair (ps)
     - not taken
     - -363.3 (11,132 endpoints)
   * - port registers beyond 50 ps after the tree
     - 35
     - 179

Run 21 takes the RTL of fb609c2 through the same flow.
