Run 30: ECO route, extraction and the whole sign-off
====================================================

Run 30's ECO (``runs/28_route_noise.rst``) ended its repair rounds at
-50.5 ps on global route estimates. This record takes its database through
the ECO route and the final stage, and gives the whole sign-off, the
project's own checks, the hand-off views and the power figures on it. The
flow is that of commit 02ae856, run as
``make -f flow/Makefile eco-route eco-final ECO_FROM=run29 ECO_VARIANT=eco``
on the repair database of the ECO's third attempt.

ECO route and extraction
------------------------

The first incremental attempt stopped after 9 minutes with DRT-1231 on a
net that the repair had not touched (the scan enable pin of
``u_context.luma_unit[3][439]``). The second attempt took up the wires
within 10 um of that pin and routed from 2,535 violations to none in 23.7
minutes at 12 threads, with a peak of 27.2 GB. The final stage extracted the
result::

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        28034     441.2      497.5     621.3        180.1
   core_clk   fast        28034     278.2      320.3     422.5        144.3
   slow  setup worst    -72.8 ps  total       -2.5 ns  failing endpoints 115
   slow  hold worst      5.8 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst     -4.2 ps  total       -0.0 ns  failing endpoints 6

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 23 (release 1.0)
     - Run 30, final stage
     - Run 30, after the ECO
   * - setup, slow (ps, endpoints, TNS)
     - -65.7, 453, -6.79 ns
     - -140.0, 1,236, -38.9 ns
     - -72.8, 115, -2.5 ns
   * - hold, fast (ps, endpoints)
     - -7.9, 11
     - -19.2, 148
     - -4.2, 6
   * - core_clk, slow (mean, spread; ps)
     - 674, 206
     - 498.3, 181.3
     - 497.5, 180.1
   * - slew violators, slow corner (final report)
     - not taken
     - 639
     - 33, worst 385.5 ps
   * - standard cells, area without fill, taps and SRAMs
     - 181,330, not taken
     - 185,152, 29,706 um2
     - 187,385, 29,959 um2

The extraction reads 22.3 ps worse than the last estimate of the ECO's
rounds (-50.5 ps), close to the 18.6 ps of release 1.0.

Where the estimates part
------------------------

Each repair round in run 30 reached its 20 ps margin on Steiner estimates
and lost about 70 ps when its rewired nets took global route estimates. The
three estimates of the 2,361 rewired nets with more than 0.3 fF of wire
were compared net by net (the ECO's Steiner and global route SPEF of its
last round, and the final stage's extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ratio, median over the nets
     - wire capacitance
     - wire resistance
   * - global route estimate to Steiner estimate
     - 1.15
     - 1.90
   * - extraction to global route estimate
     - 1.03
     - 0.91
   * - extraction to Steiner estimate
     - 1.19
     - 1.66

The global route estimate is therefore close to the extraction, and the
Steiner estimate that the repair judges its own nets on is optimistic,
mainly in resistance. A trial ECO (variant ``ecoc``) set the signal wire
resistance and capacitance of the Steiner estimate to 1.90 and 1.15 times
the platform's values. Its design repair and first setup pass went from
-140.0 ps to -196.7 ps on 2,457 endpoints, with the worst slack moving
between -131 and -364 ps while the pass ran, so it was stopped in its first
round and the change was not kept. Why the scaled estimates diverged was
not found; the nets of resized cells, which keep their extraction in the
rounds' SPEF, take the scaled Steiner estimate inside the repair, which is
one candidate.

What sets the worst path
------------------------

The worst setup path of the sign-off runs from
``u_schedule.slot_pointer[1][0]`` to ``u_schedule.stage_record[1][44]``.
Its launch clock arrives at 597.5 ps through the schedule's gate copy
``u_gate_copy0_region3``, whose branch leaves the root through a 120 ps
stage (``clkbuf_1_0_0_core_clk``), and its capture clock at 431.0 ps
through the schedule's main gate. The 166.5 ps between them, less 20.4 ps
of reconvergence credit, is twice the miss, so the miss is the tree's
spread and not the data path (875 ps of cells and wire). The tree's spread
is 180.1 ps at the slow corner against the target of 120 ps.

Top of the tree
---------------

The core_clk arrivals at the top of the tree were read on the ECO's
extraction at the slow corner (input pin arrival of each buffer)::

   core_clk_root54479     BUFx16f  (323.7,   2.7)   in    8.0 ps
   wire54476              BUFx12f  (316.3,  39.1)   in   37.1 ps
   wire54475              BUFx12f  (280.6,  80.5)   in   73.5 ps
   clkbuf_0_core_clk      BUFx16f  (220.5, 105.3)   in  113.6 ps   net to level 1 spans 238.5 um
   clkbuf_1_1_0_core_clk  BUFx12f  (255.6, 105.3)   in  160.3 ps
   clkbuf_1_0_0_..._split BUFx12f  (152.6, 112.6)   in  198.4 ps
   clkbuf_1_0_0_core_clk  BUFx12f  ( 62.2, 150.4)   in  232.3 ps

The clock port lies on the south edge at the centre of the logic region
east of the bank (``flow/pins.tcl``), 100 um east of the core's centre,
where the builder put the tree's root. Reaching the root takes 113.6 ps of
the 497.5 ps mean.
The root then drives its three first-level buffers over one unbuffered net,
so the western branch, which clocks the line-buffer bank and the input band,
starts 72.0 ps after the eastern one, before any balancing, and the builder,
which estimated the net with M5's resistance, padded the other branches.
One trial of the first point was run at the tree stage (variant ``t7``,
run 26's placement, run 27's scripts with ``-distance_between_buffers 80``
added to the builder's arguments). It was worse and was not kept, and its
global route was stopped:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree, slow corner
     - Run 27
     - Trial t7
   * - core_clk mean, spread (ps)
     - 486.5, 138.4
     - 465.0, 179.0
   * - setup (ps, endpoints)
     - -5.7, 22
     - -25.1, 234
   * - hold buffers
     - 3,296
     - 5,659

Buffers every 80 um shortened the mean by 21.5 ps but widened the spread by
40.6 ps. A root placed nearer the port, or the port nearer the root, and
buffers on the first-level net alone, are still to be tried.

Whole sign-off
--------------

``signoff run signoff/modra_dbf.toml --record -j 8`` ran on run 30's ECO
database and GDS from 16:45 to 18:35, beside the project's own checks and
``make handoff``, on the flow commit 02ae856. It ended SIGNOFF OPEN: 25
checks passed, and slack, clocks and electrical are open on their rows of
``signoff/pending``. The routing check took 110 minutes of it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure or reason
   * - lock, size, structure, design, coverage, bench, equiv, crossings,
       rtl, grid, gatesim, mutants, parasitics, corners, macros,
       placement, drc, power, lvs, exceptions, constrained, sdc, ir,
       routing, goals
     - pass
     - 157,702 cells at synthesis; gatesim 24 of 24; mutants 28 of 30 and
       18 of 20 (90.0% each by the design's own bench); DRC on 203 of
       1,012 windows, 101,547 markers in 15 stock rules not judged; LVS 7
       of 7 with the SRAMs as black boxes; wire length 2.680 m
   * - frozen, antenna, rebuilt, levels, faults
     - N/A
     - nothing frozen, no antenna rules in the kit, no rebuilt view, no
       hardened block, no fault listed
   * - record
     - N/A
     - 26 figures written to ``runs/signoff.csv``
   * - slack
     - open, 33 of 36
     - setup -72.8 ps at the slow corner (115 of 62,408 endpoints,
       2.51 ns); hold -1.9 ps at the fast corner in both modes (3
       endpoints), worst ``in_data[87]`` to ``u_input.beat_data[87]``
   * - clocks
     - open, 11 of 16
     - core_clk port skew 55.8 ps at the slow corner, 2 of 528 port
       registers over 50 ps (1 typical, 1 fast); clock pin slew at the
       typical corner 92.8 ps at 1 of 28,232 pins
   * - electrical
     - open, 7 of 13
     - 33 pins over the 0.32 ns slew limit at the slow corner, worst the
       enable of the context's fine gate ``_278874_`` at 0.386 ns

.. code-block:: text

   fail setup/func/SS: -0.072815 ns (at least 0), u_schedule.slot_pointer[1][0]$_SDFF_PP0_/QN to u_schedule.stage_record[1][44]$_DFF_P_/D; 115 of 62408 endpoints miss, by 2.506 ns in all
   fail hold/func/FF: -0.001889 ns (at least 0), in_data[87] to u_input.beat_data[87]$_DFF_P_/D; 3 of 62406 endpoints miss, by 0.002913 ns in all
   fail port_skew/func/SS/core_clk: 0.055832 ns (at most 0.05), u_input.beat_data[140]$_DFF_P_/CLK at 0.5533, mean 0.4975; 2 of 528 port registers over
   fail slew/func/TT: 92.813 ps (at most 60), u_input.beat_data[158]$_DFF_P_/CLK; 1 of 28232 pins over
   fail slew/func/SS: 33 pins over; worst _278874_/ENA 0.3855 ns (at most 0.32), _278874__part1/ENA 0.3804 ns (at most 0.32)

The enable net of ``_278874_`` reaches six copies of that gate, which the
tree split by location across the context, from one BUFx16f that the ECO's
design repair inserted; the repair read it within the limit on Steiner
estimates.

Own checks and hand-off
-----------------------

``make -f scripts/checks.mk checks`` on the same database:

.. code-block:: text

   PASS four_state_sim  no control output is X or Z in or after reset (1_2_yosys.v)
   FAIL four_state_sim  iverilog stops, see build/checks/rtl/four_state/compile.log
   PASS scan_shift  16 chains, 28228 flops, every bit shifted back (6_final.v)
   PASS utilization  starting 53.4% (50104 of 93779 um2) in 2_floorplan.odb, target 53% within 1 point
   PASS slvt_share  6.4% SLVT cells (12077 of 187385) in 6_final.odb, limit 32%
   PASS gated_flops  99.6% of flops behind clock gates (28122 of 28232) in 6_final.odb, limit 90%
   PASS power_ratios/idle  idle at 10.0% of full load, limit 15%
   PASS power_ratios/quarter  4K120 at 34.9% of full load, limit 40%

The RTL run of the four-state check fails to compile. Icarus Verilog 13
stops on the member selects of a function's result in the edge store
(``flush_action_of(r, s).applies`` and two more, from commits 3e65702 and
1684e48). With those three rewritten in a scratch copy of the RTL, it
stops next on variable indices in a constant expression in the input unit
(lines 605 and 610). The failure stays in as a miss; the netlist run
passes. ``checks-bad`` caught every planted bad input, and ``make
handoff`` built every view and read each back, with ``handoff-check-bad``
failing on each of its five bad views as it should.

Power
-----

Standard-cell power at the typical corner, on the checks' own extraction,
with SRAM power from the SRAMs' abstract views as an estimate:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Load
     - Run 23 (release 1.0)
     - Run 30 after the ECO
     - SRAMs (estimate)
   * - full load
     - 20.674 mW
     - 29.577 mW
     - 3.063 mW
   * - 4K120
     - 8.121 mW, 39.3%
     - 10.311 mW, 34.9%
     - 1.732 mW
   * - idle
     - 2.956 mW, 14.3%
     - 2.962 mW, 10.0%
     - 1.289 mW

Idle power is unchanged. Full load grew by 8.9 mW, and the clock tree draws
17.814 mW of it (the context's 9.518 mW), so the shallower tree with more
gate copies costs power under load and the ratios gained margin from the
larger full-load figure. By unit at idle, the shared trunk takes 1.472 mW
(49.7%), the context 0.606 mW and the input unit 0.325 mW.

The routed picture is ``runs/30_eco_routed.png``.

Release run
-----------

``signoff run signoff/modra_dbf.toml --release -j 8`` ran on the release
commit 6c52afc, which carries this record's figures in ``runs/signoff.csv``,
from 18:37 to 20:35, on the same database. It ended SIGNOFF FAIL: 26 checks
passed, the record check among them with 28 of 28 figures, and slack,
clocks and electrical failed with the figures above, since a release run
takes no pending row. The verdict is kept in ``runs/30_release.txt``.

Not run
-------

A pass from a clean checkout with ``make signoff``, which would build run
30 in one variant from synthesis, was not run. A second ECO pass on this
extraction was not run, since the rounds' gap between estimates would take
back most of what it repaired.
