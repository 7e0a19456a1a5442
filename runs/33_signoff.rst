Run 33: ECO route, extraction and the whole sign-off of the mended RTL
======================================================================

Run 33 took the RTL of commit 2fdaa5a through ``make -f flow/Makefile all``
and the ECO's repair rounds (``runs/32_mended_rtl.rst``). This record takes
its repair database through the ECO route and the ECO's final stage, and
gives the whole sign-off, the project's own checks and the hand-off views
on it. The ECO route ran with the flow of commit 62688c5 as
``ECO_ROUTE_RESUME=1 make -f flow/Makefile eco-route``, then
``make -f flow/Makefile eco-final``, at 12 threads.

ECO route
---------

The ECO's repair changed 7,929 nets. Its first incremental attempt stopped
31 minutes in, at 90% of the first iteration with 30,959 violations::

   [ERROR DRT-1231] Pin u_edge_store.staging\[1\]\[155\]$_DFF_P_/SE does not have access point

The second attempt took up the wires of 1,790 nets within 10 um of that
pin and stopped 51 minutes in, at the start of the third iteration, on
another net that the repair had not touched::

   [ERROR DRT-1231] Pin u_schedule.stage_record\[0\]\[57\]$_DFF_P_/SE does not have access point

The third attempt took up 3,476 nets around both pins and routed clean:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Iteration
     - Router violations at its end
   * - 0
     - 39,380
   * - 1
     - 2,507
   * - 2
     - 1,469
   * - 3
     - 103
   * - 4
     - 57
   * - 5
     - 5
   * - 6
     - 0

Its detailed route took 1 h 0 min 33 s at 12 threads with a peak of 27.4
GB, and the attempt 76 minutes with loading and writing. The second
attempt was started from the pin that the first had listed, with
``ECO_ROUTE_RESUME=1`` (commit 62688c5), after the first had been stopped
with the last session's runs. Every DRT-1231 met on this block so far was
on a flop's scan enable pin (run 30 and both here), on nets that the repair
had not touched. Taking up the scan enable nets (1,076 nets, 31,694 pins)
in every attempt would give all those pins access points. That was not
committed or run, so the flow stays as it routed this database.

Extraction
----------

The ECO's final stage (``flow/final_timing.tcl``, 30 minutes with the GDS
merge) read the extracted layout::

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        28319     448.1      523.7     610.2        162.1
   core_clk   fast        28319     280.8      337.1     402.7        122.0
   axi_clk    slow          198     507.9      517.1     522.6         14.7
   axi_clk    fast          198     296.1      303.5     307.2         11.1
   slow  setup worst    -99.6 ps  total       -2.3 ns  failing endpoints 153
   slow  hold worst      0.8 ps  total        0.0 ns  failing endpoints 0
   fast  setup worst    172.9 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst     -0.9 ps  total       -0.0 ns  failing endpoints 1

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 30 after its ECO (release 1.1)
     - Run 33, final stage
     - Run 33, after the ECO
   * - setup, slow (ps, endpoints, TNS)
     - -72.8, 115, -2.5 ns
     - -204.0, 2,086, -77.4 ns
     - -99.6, 153, -2.3 ns
   * - hold, fast (ps, endpoints)
     - -4.2, 6
     - -32.9, 131
     - -0.9, 1
   * - core_clk, slow (mean, spread; ps)
     - 497.5, 180.1
     - 524.8, 146.5
     - 523.7, 162.1
   * - slew violators, slow corner (final report)
     - 33, worst 385.5 ps
     - 827, worst 534 ps
     - 93, worst 443.9 ps
   * - standard cells, area without fill, taps and SRAMs
     - 187,385, 29,959 um2
     - 185,627, 29,588 um2
     - 188,030, 29,857 um2
   * - IR drop, VDD and VSS
     - not taken here
     - 1.32%, 1.21%
     - 1.32%, 1.21%

The extraction reads 36.4 ps worse than the last estimate of the ECO's
rounds (-63.2 ps), against 22.3 ps on run 30. The slow corner's slew misses
fell from 827 to 93 pins, against 33 on the ECO's last estimates. The worst left are the
inputs of two-gate pairs fed by one repair net (``_250317_/A2`` and
``_250316_/B`` at 443.9 ps), and the place buffers' nets that the final
stage already showed.

Whole sign-off
--------------

``signoff run signoff/modra_dbf.toml --record -j 8`` ran on the ECO's
database and GDS from 04:52 to 08:11, beside the project's own checks,
``make handoff`` and a CI run, with the flow of commit 62688c5. It ended
SIGNOFF FAIL: 25 checks passed, slack and electrical are open on their
rows of ``signoff/pending``, and clocks failed on one item alone::

   FAIL  clocks       16 of 17 items passed, 10333 s
           fail pending/*: nothing fails under the pending row modra_dbf:clocks: remove the row

Every measured item of the clocks check passed, so release 1.1's clocks
row was removed from ``signoff/pending`` after this run. The check was not
run again with the row removed.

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
     - 159,503 cells at synthesis (143,272 logic cells); bench 16 of 16;
       gatesim 24 of 24; coverage 99.8% of lines and 99.1% of branches;
       mutants 27 of 30 and 18 of 20 (86.7% and 90.0% by the design's own
       bench), the same five survivors as on commit 2fdaa5a; DRC on 203
       of 1,012 windows, 102,002 markers in 16 stock rules not judged; LVS
       7 of 7 with the SRAMs as black boxes
   * - frozen, antenna, rebuilt, levels, faults
     - N/A
     - nothing frozen, no antenna rules in the kit, no rebuilt view, no
       hardened block, no fault listed
   * - slack
     - open, 33 of 36
     - setup -99.6 ps at the slow corner in func mode (153 of 62,818
       endpoints, -2.28 ns); hold -0.9 ps at the fast corner in both modes
       (1 endpoint)
   * - electrical
     - open, 7 of 13
     - 94 pins over the 0.32 ns slew limit at the slow corner in both
       modes (63 fast, 59 typical); no capacitance or fanout miss
   * - clocks
     - fail, 16 of 17
     - every measured item passed; the failing item is the stale pending
       row of release 1.1
   * - record
     - N/A
     - 26 figures written to ``runs/signoff.csv``

The worst setup path::

   u_schedule.slot_pointer[0][2]$_SDFF_PP0_/CLK (SDFHx1)     0.6001
   u_schedule.slot_pointer[0][2]$_SDFF_PP0_/QN               0.6595 v
   place45455/Y (BUFx10)   42.3 fF                           0.7169 v
   _152889_/Y (INVx3)      slew 0.099                        0.8896 ^
   _219805_/Y (AND4x2)                                       1.1536 ^
   place38345/Y (BUFx4)                                      1.4578 ^
   u_schedule.stage_record[0][12]$_DFF_P_/D                  1.5328 ^
   u_schedule.stage_record[0][12]$_DFF_P_/CLK                1.4694
   slack (VIOLATED)                                         -0.0996

It launches 130.7 ps after it captures: the launch goes through the
schedule's coarse gate copy ``u_gate_copy0_region1`` and a fine gate, the
capture through ``u_gate`` and another fine gate. Release 1.1's worst path
(run 30) was in the same group and launched 166.5 ps late. The failing
endpoints by group:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - From, to
     - Endpoints
     - Worst (ps)
   * - ``u_schedule.slot_pointer`` to ``u_schedule.stage_record``
     - 4
     - -99.6
   * - ``u_tile_collect.act_select`` to ``u_tile_collect.tile_samples``
     - 47
     - -53.5
   * - ``u_context.luma_p_select`` to the luma filter's ``s1_p``
     - 7
     - -34.8
   * - ``u_context.luma_q_select`` to the luma filter's ``s1_q``
     - 19
     - -33.5
   * - ``u_tile_collect.act`` to ``u_context.luma_above``
     - 11
     - -32.9
   * - ``u_tile_collect.act_select`` to ``u_edge_store.flush_tile``
     - 10
     - -32.2
   * - ``u_schedule.slot_pointer`` to the context's selects
     - 11
     - -24.2
   * - clock gate enables (ENA), from the input unit, schedule, edge
       store and line buffer
     - 30
     - -58.8
   * - ``in_valid`` to the input unit's registers
     - 7
     - -14.7
   * - others
     - 7
     - -9.1

The one hold miss is ``u_context.luma_unit[3][158]`` to
``u_context.corner_luma[158]``, -0.9 ps at the fast corner. The worst slew
misses, 443.9 ps, are inputs of gates on nets of placement buffers, such
as the 16 loads of ``place42766`` (BUFx3); no port buffer is among the 94.

Project checks, hand-off and power
----------------------------------

``make -f scripts/checks.mk checks`` passed on the same database (04:52
to 06:23): the four-state simulation on the synthesized netlist and on the
RTL, the scan shift through 16 chains of 28,513 flops, a starting
utilization of 53.7%, 6.7% SLVT cells (12,659 of 188,030), 99.6% of flops
behind clock gates (28,407 of 28,517), both SDC checks, and the power
ratios. ``make handoff`` then built the GDS, LEF, three Liberty models, two
netlists, three SPEF files and two SDC files, and every read-back passed
(06:23 to 07:17). ``make -f scripts/handoff.mk handoff-check-bad`` failed
on each of its five bad views, as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Load
     - Run 30 (release 1.1)
     - Run 33
     - Target
   * - full load, standard cells
     - 29.577 mW
     - 29.306 mW
     - reference
   * - 4K120
     - 10.311 mW, 34.9%
     - 10.246 mW, 35.0%
     - 40%
   * - idle
     - 2.962 mW, 10.0%
     - 3.002 mW, 10.2%
     - 15%

SRAM power is an estimate from the SRAMs' abstract views (3.059, 1.731 and
1.289 mW) and is not counted in the ratios.

Not run or not checked
----------------------

No second ECO on the routed database was run in this session, so the
setup, hold and slew misses above stand as routed. The scan enable take-up
in the ECO route, which the DRT-1231 pattern suggests, was not run.
