Stage checks on the placed design
=================================

The first run of ``checks`` on run 04's database failed twice, as it
should have.

.. code-block:: text

   Warning: There are 7 unconstrained endpoints.
     _335178_/ENA
     beat_comp[0]$_DFF_P_/SI
     u_schedule.stage_valid[1][3]$_SDFF_PP0_/SI
   MISS supplies: 182 supply pins on no net

The unconstrained endpoints all traced back to one clock gate added by
synthesis, ``_335192_``, whose enable optimization had left tied to a
TIEHI cell. OpenSTA passes no edge through a gate whose enable is held at
1, so its four registers had no clock arrival, and the gate enables and
scan inputs that they drive were untimed. The scan swap now removes such
gates and hands their registers the input clock. The 182 supply pins were
those of the 91 buffers that ``repair_design`` adds after global placement,
which ORFS connects only later. A ``global_connect`` after that step now
connects them.

The netlist of run 03 was placed again with both fixes.

.. code-block:: text

   [INFO FLW-0904] Removed 1 clock gates with an enable tied high.
   check_floorplan: 29 passed, 0 failed
   check_stage: 3 passed, 0 failed          (func and shift, after global and detailed placement)
   check_floorplan: 24 passed, 6 failed     (tests/cases/floorplan_bad.tcl, expected)
   M2   1768348   811261   45.88%   1 / 0 / 5
   M4   1848261   739316   40.00%   1 / 0 / 4
   M6   1567871   487062   31.07%   1 / 0 / 3
   Total 11222543 3702649  32.99%   3 / 0 / 12
   [INFO GRT-0018] Total wirelength: 2526522 um

.. image:: 05_placed.png

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 04
     - Run 05
   * - unconstrained endpoints in func
     - 7
     - 0
   * - supply pins on no net
     - 182
     - 0
   * - WNS
     - -521 ps
     - -601 ps
   * - TNS
     - -729.5 ns
     - -678.3 ns
   * - worst hold, fast corner, ideal clocks
     - -9.6 ps
     - -7.0 ps
   * - global-route overflow
     - 15 gcells
     - 12 (M2 5, M4 4, M6 3)

The worst path is still ``u_edge_store.flush_count`` into ``tile_samples``,
now at -601 ps. The 80 ps between the two runs come from a different
placement of the flush select's buffer tree, not from the fixes. Signoff's
early run passed lock, placement, exceptions, constrained and sdc on this
database's global placement with a scratch copy of the sign-off
configuration that adds ``[[timing.port]]`` entries for the scan ports in
func and for every port in shift. Without them, the committed configuration
fails sdc on those ports, because no entry gives their budgets, drivers
and loads.

The machine's load average stood at about 24 on 15 cores during this run,
so its global placement took 42 minutes against 20 in run 04, and the
stage checks 12 minutes with one thread. Neither time is a figure for CI.
