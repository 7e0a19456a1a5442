Runs 32 and 33: the mended RTL through the flow
===============================================

The RTL of commit 2fdaa5a holds both mends of the faults that tests showed
(the header unit's dump buffer, commit 875c8fc, and the core's BUSY and
done levels masked with its reset, commit 038f0ba). Run 32 took it through
``make -f flow/Makefile all`` from an empty build folder, on the flow of
commit 92f715a (release 1.1's flow with the ECO's capture clock step), at
the pinned thread counts: 8 up to global route, 12 for detailed routing
and every stage after it. The run reached the final stage and was stopped
in the ECO's first round when its session ended, and its build folder was
lost with the machine. Run 33 is the same command on commit c49f4f7 (the
same RTL and flow; only text changed since) from an empty build folder on
another machine of the same kind.

``runs/32_placed.png`` shows run 32's placed design (run 33's placement
gave the same figures), and ``runs/33_routed.png`` run 33's routing at the
final stage, both in the floorplan of release 1.1.

Stage by stage
--------------

Slow corner, func mode; hold at the fast corner. The stage logs give the
figures (``3_6_place_timing``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``
and ``6_report``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 31 (release 1.1's RTL)
     - Run 32
     - Run 33
   * - cells at synthesis, with the ten SRAMs
     - 157,712
     - 159,513
     - 159,513
   * - placed setup, after the stage's repair (worst ps, total ns)
     - -4.4, -0.02
     - -3.0, -0.01
     - -3.0, -0.01
   * - placed global route estimate: overflow
     - not taken
     - 121
     - 121
   * - core_clk after the tree (mean, spread; ps)
     - 486.5, 138.4
     - 509.7, 141.1
     - 509.7, 141.1
   * - buffers of the tree stage's hold repair, in all
     - 3,296
     - 5,555
     - 5,555
   * - setup after the tree (ps, endpoints)
     - not recorded
     - -7.8, 42
     - -7.8, 42
   * - global route: setup (ps, ns, endpoints)
     - -64.7, -4.91, 262
     - -102.8, -7.99, 455
     - -102.8, -7.99, 455
   * - global route: hold fast (ps, endpoints), slew violators, overflow
     - -16.2 (33), 151, 28
     - -27.8 (75), 227, 32
     - -27.8 (75), 227, 32
   * - core_clk at global route (mean, spread; ps)
     - 491.2, 149.1
     - 517.4, 143.0
     - 517.4, 143.0
   * - router violations, iteration by iteration
     - 83,660, 15,903, 13,081, 367, 6, 4, 4, 0
     - 83,565, 15,931, 12,923, 292, 9, 4, 3, 3, 0
     - 83,565, 15,931, 12,923, 292, 9, 4, 3, 3, 0
   * - final stage: setup (ps, ns, endpoints)
     - -140.0, -38.9, 1,236
     - -204.0, -77.4, 2,086
     - -204.0, -77.4, 2,086
   * - final stage: hold, fast (ps, endpoints)
     - -19.2, 148
     - -32.9, 131
     - -32.9, 131
   * - final stage: core_clk (mean, spread; ps)
     - 498.3, 181.3
     - 524.8, 146.5
     - 524.8, 146.5
   * - final stage: hold, slow (ps, endpoints)
     - not recorded
     - -35.3, 15
     - -35.3, 15
   * - final stage: pins over the slew limit, both corners (the ECO's
       reading of the final database before its first round)
     - not recorded
     - not recorded
     - 827
   * - final stage: edge store SRAM, worst setup into it (ps)
     - not recorded
     - -14.2
     - -14.2
   * - standard cells and area after layout, without fill and taps
     - 185,152, 29,706 um2
     - 477,762 cells with fill and taps (the same total as run 33)
     - 185,627, 29,588 um2
   * - static IR drop at the final stage, VDD and VSS (flow's own
       analysis, slow corner)
     - not recorded
     - not recorded, 1.21%
     - 1.32%, 1.21%

At synthesis the size check (``signoff run --only size``, on run 33's
netlist) counts 143,272 logic cells of 159,503, buffers and ties aside,
against 150,000 allowed, and 28,754 registers. Every figure that both runs
reached is the same, so the flow repeats on a second machine at the
pinned thread counts.

Why the mended RTL times worse
------------------------------

The mends add 285 registers in the header unit and none of its paths
fails. The failing groups are those of release 1.1: the context's select
registers into the luma filter's first stage and the collector's selects
into ``tile_samples``. A global route of run 33's ``5_1_grt.odb`` in a
session of its own, with the stage's layer adjustments and clock wire
setting and its own parasitic estimate, read -192.0 ps and -26.5 ns at the
slow corner (the stage itself reported -102.8 ps on its own route), in
these groups among others (failing endpoints, worst ps)::

   u_context.luma_p_select -> u_context.u_luma_filter.s1_p         55  -192.0
   u_tile_collect.act_select -> u_tile_collect.tile_samples       126  -132.1
   u_input.beat_column -> u_context.luma_q_select                  94  -129.6
   u_context.wr_luma_q_map -> u_tile_collect.tile_samples          26  -128.0
   u_schedule.slot_pointer -> u_schedule.stage_record               4  -120.3
   u_input.beat_column -> u_context.luma_p_select                 126   -94.1

The worst path, ``luma_p_select[22]`` to ``s1_p[2][5]``, launches 113.0
ps after it captures (601.4 ps behind the context's gate ``region27`` and
a second gate, against 488.4 ps behind the luma filter's ``region1``), and
its launching scan flop (SDFHx1, the only scan flop, with one drive
strength) drives 25.6 fF at 331 ps of slew, over the 320 ps limit, before
the first repair buffer. The same reading of run 32's database at
placement estimates gave -22.1 ps, so about 170 ps of this path is the
routed wire, not the logic. Against run 31 the tree's mean arrival rose by
23 ps (509.7 against 486.5 ps after the tree) and its hold repair inserted
5,555 buffers against 3,296 (5,364 endpoints with hold misses before the
repair; the worst endpoint that its log prints every ten buffers is a scan
input, ``SI``, in 529 of 552 lines). The changed RTL is on none of these
paths: its added cells give another placement, and the tree and routed
wires follow from it.

At the final stage 827 pins are over the 320 ps slew limit, against 33
after run 30's ECO. The worst reach 534 ps at the inputs of cells fed by
buffers that placement inserted (such as ``place41009``, a BUFx5 with
eight loads), so the routed wires of those nets are far longer than the
placement's estimate of them. The ECO's design repair works on these
before its timing repair.

Stage times on run 33's machine
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Elapsed
   * - synthesis (``1_2_yosys``)
     - 26 min 36 s (beside a CI run)
   * - floorplan, four steps
     - 2 min 14 s
   * - global placement, timing-driven
     - 16 min 46 s (beside a CI run)
   * - resizing and detailed placement
     - 8 min 31 s
   * - clock tree and its repair
     - 51 min 42 s (beside the placement timing report)
   * - global route
     - 36 min 35 s
   * - detailed route, 12 threads, peak 27.6 GB
     - 1 h 57 min 20 s (its first 37 minutes beside the global route
       reading above, at 3 threads)
   * - fill, GDS merge and final stage with extraction
     - 22 min 13 s

From an empty build folder the final stage came 4 h 48 min after the
start, so on a machine of this speed the ECO and the whole sign-off do not
fit in the same sitting as the stages before them.

ECO rounds of run 33
--------------------

The ECO (``flow/eco.tcl`` with the capture clock step of commit 92f715a)
ran its repair on run 33's final database. Figures at the slow corner on
the global route estimates of the nets it changed, hold at the fast
corner (``eco_1_repair`` log):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After
     - setup (ps, ns, endpoints)
     - hold fast (ps), slew pins
   * - the final stage (before the ECO)
     - -204.0, -77.4, 2,086
     - -32.9, 827
   * - round 1 (1,988 cells added, 1,199 resized)
     - -60.6, -2.60, 201
     - -1.0, 32
   * - round 2 (capture clock step: 166 of 168 registers delayed, 287
       buffers)
     - -63.2, -0.41, 31
     - +1.2, 33

The ECO route had just started when the session's runs were stopped, so
the ECO's extraction, the whole sign-off, the project's own checks and the
hand-off views were not run on the mended RTL.
