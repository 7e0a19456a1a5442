Run 31: release 1.1 rebuilt from a clean checkout
=================================================

Run 30's stages ran as separate flow targets over several variants, so
release 1.1's notes could not say that ``make`` repeats them. Run 31 is a
clean checkout of commit a3faa1d (release 1.1's RTL and flow, with only
text changed since the release commit 6c52afc), built with an empty build
folder on a machine that was new to the project, by
``make -f flow/Makefile all``: the stages up to global route at 8 threads,
detailed routing and the stages after it at 12, as the flow pins them.

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 30 (runs 26, 27 and 30)
     - Run 31
   * - cells at synthesis, without the ten SRAMs
     - 157,702
     - 157,702
   * - placed setup, slow (worst ps, total ns)
     - -4.4, -0.02
     - -4.4, -0.02
   * - core_clk after the tree, slow (mean, spread; ps)
     - 486.5, 138.4
     - 486.5, 138.4
   * - hold buffers of the tree stage
     - 3,296
     - 3,296
   * - global route: setup (ps, ns, endpoints)
     - -64.7, -4.91, 262
     - -64.7, -4.91, 262
   * - global route: hold fast (ps, endpoints), slew violators, overflow
     - -16.2 (33), 151, 28
     - -16.2 (33), 151, 28
   * - core_clk at global route, slow (mean, spread; ps)
     - not recorded
     - 491.2, 149.1
   * - router violations, iteration by iteration
     - 83,660 to 0 in eight
     - 83,660, 15,903, 13,081, 367, 6, 4, 4, 0
   * - final stage: setup, slow (ps, ns, endpoints)
     - -140.0, -38.9, 1,236
     - -140.0, -38.9, 1,236
   * - final stage: hold, fast (ps, endpoints)
     - -19.2, 148
     - -19.2, 148
   * - final stage: core_clk, slow (mean, spread; ps)
     - 498.3, 181.3
     - 498.3, 181.3
   * - standard cells and area after layout, without fill and taps
     - 185,152, 29,706 um2
     - 185,152, 29,706 um2
   * - ECO round 1 on global route estimates: setup (ps, ns, endpoints)
     - -51.5, -1.86, 119
     - -51.5, -1.86, 119
   * - ECO round 2: setup (ps, ns, endpoints), hold fast (ps)
     - -50.5, -0.83, 52, +0.9
     - -50.5, -0.83, 52, +0.9

Stage times on this machine
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Elapsed
   * - synthesis (``1_2_yosys``)
     - 25 min 40 s
   * - floorplan, four steps
     - 3 min 8 s
   * - global placement, timing-driven
     - 16 min 30 s
   * - resizing and detailed placement
     - 7 min 47 s
   * - clock tree and its repair
     - 42 min 29 s
   * - global route
     - 23 min 33 s
   * - detailed route, 12 threads, peak 28.2 GB
     - 1 h 53 min 31 s
   * - fill and final stage with extraction
     - about 17 min

Every figure that run 31 reached equals run 30's, so the stages that run
30 took one by one over several variants are what ``make`` gives from a
clean checkout at a fixed thread count. The ECO route had started when the
run was stopped, so its ECO route, the ECO's final stage, the whole
sign-off, the project's own checks and ``make handoff`` were not run on it.
Its final stage gives run 30's figures, so no new layout picture was taken (see
``runs/30_routed.png``). Detailed routing took 1 h 53 min
here against about an hour on the machine of runs 26 to 30, and the clock
tree stage 42 minutes against about 25, so the pass to the final stage
took 4 h 20 min, and the ECO's two rounds about 36 minutes more.

Top of the tree
---------------

The core_clk arrival at the input of each buffer at the top of the tree,
at the slow corner, with the global route estimate and with the final
stage's extraction (``6_final.spef``)::

   buffer                              location          global route  extracted (ps)
   clkbuf_0_core_clk                   (220.5, 105.3)    111.8         114.2
   clkbuf_1_1_0_core_clk   (east)      (255.6, 105.3)    154.5         161.1
   clkbuf_1_0_0_core_clk_split         (152.6, 112.6)    182.9         199.1
   clkbuf_1_0_0_core_clk   (west)      ( 62.2, 150.4)    208.0         232.9
   clkbuf_2_2_0_core_clk   (east)      (267.9,  68.6)    230.8         239.6
   clkbuf_2_1_0_core_clk   (west)      ( 62.2, 149.8)    264.4         292.5

The global route estimate puts the western branch 53.5 ps behind the
eastern one at the first level, and the extraction 71.8 ps. Two levels
down the western buffer over the line-buffer bank has gained 28.1 ps from
the estimate to the extraction and the eastern one 8.8 ps. The branches
that cross the bank, where the SRAMs block M1 to M4,
route longer than the global route estimates them, and that part of the
spread appears only once they are routed (181.3 ps extracted against 149.1
ps at global route).

Capture clocks of failing paths
-------------------------------

Run 30's worst path launched 166.5 ps after it captured, and most of its
failing endpoints were clocked before their clock's mean. The ECO gained a
step for that (``flow/eco_clock.tcl``, step 3, from commit 92f715a): from
its second round on, each register that captures a failing setup path at
the slow corner gets BUFx2 delay buffers at its clock pin, one at a time,
while its paths out keep 10 ps of setup and its paths in keep 5 ps of hold
(or lose none where they had less), and a buffer that breaks either or
gains nothing is taken out again. Port registers, SRAMs and clock gates
are left out. It ran alone, without the repair around it, on two of run
31's databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step alone, slow corner
     - before
     - after
   * - global route database, global route parasitics read as SPEF: setup
       (ps, ns, endpoints)
     - -87.5, -7.47, 256
     - -71.7, -2.23, 123
   * - the same: hold fast (ps, endpoints)
     - -39.7, 403
     - -39.7, 401
   * - registers delayed, buffers
     -
     - 238 of 244, 488

On that database the step gained 33.1 ps on average at each register that
it delayed (1 to 4 buffers of about 16 ps at the slow corner and 10 ps at
the fast one). Hold at the fast corner limited most registers to one or
two buffers: the context's luma selects and ``tile_samples`` had 15 to 21
ps of hold on their inputs, so the worst endpoint, ``luma_p_select[189]``,
gained one buffer (-87.5 to -71.7 ps) with 257 ps of setup left on its
paths out. Note that reading the global route estimate back as SPEF leaves
the tree's split nets, which are named like their buffers, without their
internal nodes (STA-1652), so this database read -87.5 ps there against
the -64.7 ps of the global route stage itself. The figures compare the
step's before and after on the same reading.

The step then ran alone on the final stage's database with its extraction,
ahead of any repair, worst endpoint first. It was stopped after 563 of the
registers, because the run ended: 508 of them were delayed, by 33.8 ps of
setup on average. The worst endpoint, ``tile_samples[6]`` at -140.0 ps,
took one buffer (to -124.2 ps) with 21.0 ps of hold on its inputs, and run
30's worst capture, ``stage_record[1][44]``, one buffer with 18.1 ps, so
the step moves the worst path by about 16 ps only. What bounds it is the
hold slack of the short paths into the same registers, which a delay at
their own start points could free. Inside the ECO's rounds (variant ``eco_s``, commit 92f715a, on run 31's
final stage) the first round equals run 31's, and the step in the second
round delayed 110 of the 113 registers that still failed, with 198
buffers (28.8 ps of setup each on average). The second round's figures, on
global route estimates of its nets, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the second round
     - run 31 (no step)
     - ``eco_s`` (step)
   * - setup (ps, ns, endpoints)
     - -50.5, -0.83, 52
     - -34.7, -0.24, 17
   * - hold, fast (ps)
     - +0.9
     - +0.9
   * - port registers beyond 50 ps, clock leaf nets over 55 ps
     - 2, 3
     - 2, 3

The round gained 16.8 ps against 0.9 ps without the step, so a third round
was running when the session's runs were stopped. Its ECO route and
extraction have not been run, and run 30's extraction read 22.3 ps below
its last estimate.
