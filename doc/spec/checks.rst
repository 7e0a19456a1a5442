Sign-off scripts
================

The sign-off command does not measure every target of the specification.
The project's own scripts cover the rest: control outputs after reset, the
scan chains, utilization, the SLVT and gated-flop shares and the power
ratios. The clock arrival at the port registers is judged by the sign-off
clocks check alone. An own script measured it up to release 1.0, over a
smaller set of registers (499 against the sign-off check's 529 on run 23),
and read no register beyond 50 ps where the sign-off check found six, so it
was retired. Each has a make target in ``scripts/checks.mk``.
``make -f scripts/checks.mk checks`` runs them all and fails if any of them
fails.

.. list-table::
   :header-rows: 1
   :widths: 20 26 28 26

   * - Target
     - Script
     - Input
     - Limit
   * - ``four-state-sim``
     - ``scripts/four_state_sim.sh``
     - synthesized netlist (``1_2_yosys.v``)
     - no control output X or Z
   * - ``four-state-sim-rtl``
     - ``scripts/four_state_sim.sh``
     - the RTL files of ``design.json``
     - no control output X or Z
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - final netlist (``6_final.v``)
     - 16 whole chains, every bit shifted back
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - ``2_floorplan.odb``, ``6_final.odb``
     - 53% at the start, within 1 point
   * - ``slvt-share``
     - ``scripts/slvt_share.tcl``
     - ``6_final.odb``
     - at most 32% of cells
   * - ``gated-flops``
     - ``scripts/gated_flops.tcl``
     - ``6_final.odb``
     - at least 90% of flops
   * - ``power-ratios``
     - ``scripts/power_ratios.sh``
     - ``6_final.v``, ``6_final.odb``, parasitics, SDC, testbench
     - idle 15%, 4K120 40% of full load
   * - ``power-units``
     - ``scripts/power_units.tcl``
     - ``6_final.odb``, parasitics, the activity of ``power-ratios``
     - none, a breakdown whose rows must add up to the ratios' figures

The flow's results are read from ``build/flow/results/asap7/modra_dbf/base``
and every script writes under ``build/checks``. Make variables of the same
names (``SYNTH_NETLIST``, ``FLOORPLAN_ODB``, ``FINAL_ODB``,
``FINAL_NETLIST``) point a check at other files. The parasitics are
extracted once from ``6_final.odb`` with the kit's ``rcx_patterns.rules``
into ``build/checks/6_final.spef``.

Output
------

Every script prints one line for each item that it judges, then exits with
0 only if all of them passed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Meaning
   * - ``PASS``
     - the item is within its limit
   * - ``MISS``
     - the item is beyond its limit, with its figure
   * - ``FAIL``
     - the check could not run: a missing file or tool, a line it could not
       parse, a crash or a time-out

The word is followed by a key without a colon (``gated_flops``,
``power_ratios/idle``) and the figure, so that a miss can stand in
``signoff/pending`` as it is printed.

Four-state simulation
---------------------

The harness ``scripts/four_state_harness.sv`` instantiates ``modra_dbf`` in
Icarus (``-g2012``). axi_clk rises with every second rising edge of
core_clk. Both resets are held low for 16 core_clk cycles with the clocks
running and every other input at a defined value: valids low, readies high,
data zero, ``scan_en`` and ``test_mode`` low. The control outputs
(``in_ready``, ``wr_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``irq``) are sampled
at every falling edge of core_clk for the last 8 cycles of reset and for 32
cycles after both resets are released together. Any sample that is X or Z
is a miss, and the first one of each output is printed.

The RTL run is part of ``checks``. Icarus 13 cannot select a member of a
function's result or of an element of a two-dimensional array, and cannot
select a bit of a packed array row that a loop index picks. The RTL takes
such a value into a variable first.

Cells come from the kit's RVT models in ``platforms/asap7/verilog/stdcell``.
LVT and SLVT copies are made under ``build/checks`` by renaming. The SRAM
models are copied there too, without their specify blocks, which Icarus
cannot parse. The copies also write the addressed word instead of ORing the
new data into it, as the kit's models do.

Scan shift
----------

The script traces each chain in the final netlist from ``scan_in[k]``
through buffers and inverters (BUF, HB, INV, CKINV) to the one scan input
(SI) that it reaches, then from that flop's output, until it reaches
``scan_out[k]``. It counts the inversions on the way, including the QN
output of every SDFH flop. A miss is reported for a chain that is missing,
reaches no SI or more than one, ends on another chain's output, meets a flop
twice, or holds a flop that is not clocked from its own clock port (core_clk
for chains 0 to 14, axi_clk for chain 15). A chain that ends on the first
stage of a reset synchronizer is a miss, and so is any flop other than the
synchronizers that no chain holds.

The netlist then runs in Icarus with ``scan_en`` and ``test_mode`` high and
both clocks at 100 MHz in phase. Random bits enter every chain for as many
cycles as the longest chain plus 100. Each chain must return its 100 bits
after exactly its traced length, inverted where the trace counted an odd
number of inversions. A wrong or unknown bit is a miss. The lengths are
printed for every chain.

Utilization
-----------

Utilization is the area of the standard cells, taps and macros over the core
area. Fillers and decaps are left out. The starting utilization is taken
from ``2_floorplan.odb``, which already holds the scan flops and the taps,
and must be 53% within 1 point. The final utilization is printed from
``6_final.odb`` and has no limit. The starting figure is judged even when
the final database is missing, which fails the check.

The core in ``flow/config.mk`` is 434.16 by 216.00 um (93,779 um2). The
SRAMs fill 26,542 um2 of it, 28.3 points, so at 53% the standard cells and
taps fill 24.7 points and one point is about 4% of their area. The outline
is derived from the area after the scan swap, so the scan flops and taps are
part of the target, and the point covers the spread between synthesis runs
without moving the outline. A larger error means that the cell count
behind the outline is wrong, which the design review treats as a fault
(DR9), and the outline is then derived again.

SLVT share
----------

Every standard cell is counted except taps, fillers and decaps. SLVT cells
are those whose names end in ``_ASAP7_75t_SL``. The script also reads a
Verilog netlist, linked against the kit's LEFs.

Gated flops
-----------

Every flip-flop (DFF, SDF and ASYNC_DFF cells) is traced from its clock pin
back through buffers and inverters. It is gated when the trace ends on the
output of an ICG cell whose enable is driven, and not gated when it ends on a
clock port, on any other cell or on an ICG whose enable is tied high. The
ungated flops are printed by what clocks them. The two reset synchronizers
are among them.

Port clock skew
---------------

One OpenROAD session is run for each corner: the SS libraries for slow and
the FF libraries for fast, with the SRAMs' own Liberty in both. The
extracted parasitics are read and ``constraints/func.sdc`` is read as for a
built tree, with every clock propagated. The registers on port paths are the
endpoints of paths from the inputs ``in_*``, ``wr_*`` and ``s_axi_*``, and
the startpoints of paths to the outputs ``in_*``, ``wr_*``, ``s_axi_*`` and
``irq``. The latency of a register is taken midway between the early and
late arrival of the rising clock edge at its clock pin, with the SDC's
derates. The mean is taken over every register of the clock, SRAMs left out.

A port register must lie within the larger of 5% of the period and 30 ps of
the mean, which is 50 ps on core_clk and 100 ps on axi_clk. A register that
the timer gives no arrival of its clock, such as one behind a clock gate
whose enable is tied high, is a miss of its own. For each clock
and corner the script prints the mean insertion delay, the earliest and
latest register, the skew between them and the port register farthest from
the mean.

Power ratios
------------

The testbench runs ``+test=workload``, ``+test=quarter`` and
``+test=idle`` on the final netlist in Verilator. The cells are modelled
from the functions in the typical Liberty, the clock gates by their own
latch model and the SRAMs by the model copies above. Each run is made once
whole, which must end in ``BENCH PASS`` and print its window
(``full_load_from_ns`` and ``full_load_to_ns``, ``quarter_*``, ``idle_*``).
It is then made once more with counters on every net of the netlist.

``scripts/power_activity.py`` copies the netlist and adds one process for
each group of 64 nets that cell pins or ports touch, which passes their
values to ``scripts/power_counts.cpp`` whenever one of them changes. A value
is taken as settled once simulation time moves on, so a net that changes
and returns within one time step makes no toggle. The counters take the
toggles after the edge of core_clk that opens the window up to and
including the edge that closes it, and the time high between the two.
``scripts/power_window.sv`` ends the run 0.2 ns after the window, and the
script writes a SAIF file with an entry for every cell pin and port. It
fails where the counts are missing, end before the window does or lack a
net. The source files that hold the testbench's processes are compiled
without optimization, because gcc takes over ten minutes to optimize its
main process.

Verilator's own SAIF trace is not used. Verilator 5.046 stops with an
internal error (V3Localize, AstVarRef not under function) when it traces
nets that a waiting process of the testbench drives through cells, such as
those behind the routed netlist's input buffers on ``in_data``. A task
forked with ``join_none`` that writes a vector read by six buffer cells is
enough to show it. On a small netlist the counters gave the same toggles
and time high as the trace, once the trace's extra toggle for a net that is
high when it opens was taken off.

Power is computed in OpenROAD at the typical corner, on ``6_final.odb`` with
the extracted parasitics and the port loads and drivers of the SDC in its
own units. No clock is created, so that every pin takes the activity of the
simulation, and clock gating is counted as simulated. The SRAM views are
copied with their clocked arcs made combinational, because the timer takes
no activity from a clocked output otherwise. At least 95% of the pins must
be annotated, and core_clk must toggle at 1 GHz within 1%. Glitches are not
counted, because the simulation has no delays.

The ratios compare standard-cell power, every instance except the SRAMs.
The SRAM power from their Liberty views is printed beside it as an
estimate, because those views are abstract models given for the typical
corner only, and is not part of the ratios. The simulation has two states,
so X and Z are not seen, and taps, fillers and decaps have no signal pins.

Run 18 (RTL of 6267fb5) gave these figures on its final netlist and
extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 22 18

   * - Test
     - Window (ns)
     - Standard cells (mW)
     - SRAMs, estimate (mW)
     - Of full load
   * - workload
     - 13,463 to 29,464
     - 21.763
     - 3.070
     - 100%
   * - quarter
     - 51 to 64,052
     - 12.194
     - 1.733
     - 56.0%, miss
   * - idle
     - 158 to 10,158
     - 2.088
     - 1.289
     - 9.6%, pass

Every pin was annotated. The full-load figures equal those of the sign-off
power check on the same run and window (24.833 mW in all, 3.070 mW of it in
the SRAMs). The units' coarse clock gates are open for 48% of the quarter
window against 55% at full load, though the quarter test sends a CTU in
only one slot of four, which is where the 4K120 miss comes from.

Power by unit
-------------

``scripts/power_units.tcl`` reads the SAIF files, port constraints and
figures that ``power-ratios`` wrote and splits each run's standard-cell
power by unit, the unit being the prefix of the register and SRAM names
(``u_input``, ``u_context``). The clock network is traced from the clock
ports to every register and SRAM clock pin, and a clock cell whose loads
lie in more than one unit is counted as the shared trunk. A register's
clock pin power is read from OpenSTA's power debug output and counted
with the clock. Every other cell is given to the unit of the registers,
SRAMs and clock gates that its output reaches through the fewest cells,
by majority, and a cell that reaches none of them to the unit of its
drivers. The script fails if a clock pin is not reached, a line of the
debug output cannot be read, or the rows differ from report_power or from
the ratios' figure by more than 1 uW.

Failure cases
-------------

Each target has a twin with the suffix ``-bad``, which plants a fault with
a file from ``tests/cases/checks`` and passes only if the check reports it
as a miss. ``make -f scripts/checks.mk checks-bad`` runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Planted fault
     - Expected miss
   * - ``four-state-sim-bad``
     - ``four_state_unreset.sv``, a top whose irq flop has no reset
     - irq unknown
   * - ``scan-shift-bad``
     - ``scan_faults.py`` ties one SI low and ends chain 15 on the axi
       synchronizer's first stage
     - a broken chain, chain 15 on the synchronizer
   * - ``utilization-bad``
     - ``utilization_no_macros.tcl`` removes the SRAMs from the floorplan
     - starting utilization
   * - ``slvt-share-bad``
     - ``slvt_all.tcl`` swaps every cell for its SLVT twin
     - SLVT share
   * - ``gated-flops-bad``
     - ``gates_bypassed.tcl`` moves every gated clock pin to the gate's
       input clock
     - gated share
   * - ``power-ratios-bad``
     - ``gates_open.py`` ties the test enable of each unit's coarse clock
       gate high (the fine gates stand in for register enables, and opening
       them stops the testbench)
     - idle ratio
   * - ``power-units-bad``
     - ``power_units_no_input.tcl`` removes every register of the input
       unit from the database
     - rows that do not add up to the idle figure

Status
------

The checks last ran on run 23: the RTL of commit fb609c2 taken from
synthesis through the timing ECO to a routed database with no router
violation, run with ``make -f scripts/checks.mk checks`` and ``FINAL_ODB``
and ``FINAL_NETLIST`` set to the ECO's results. Every target passed.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Target
     - Last run on
     - Result
   * - ``four-state-sim``
     - the flow's synthesis of run 23
     - pass
   * - ``four-state-sim-rtl``
     - the RTL of commit 6e228c5
     - pass
   * - ``scan-shift``
     - the ECO's final netlist of run 23
     - 16 chains, 27,672 flops, every bit back, pass
   * - ``utilization``
     - the floorplan of run 23
     - starting 53.5% (50,137 of 93,779 um2), pass
   * - ``slvt-share``
     - the ECO's final database of run 23
     - 7.5% (13,690 of 181,330 cells), pass
   * - ``gated-flops``
     - the same database
     - 27,566 of 27,676 flops (99.6%), pass
   * - ``port-clock-skew``
     - the same database with its extracted parasitics
     - core_clk 42 ps at worst at the slow corner (mean 674 ps) and 44 ps
       at the fast corner, 0 of 499 port registers beyond 50 ps; axi_clk
       9 ps and 8 ps at worst; pass, where the sign-off clocks check found
       6 of 529 beyond 50 ps (the script is retired since)
   * - ``power-ratios``
     - the ECO's final netlist of run 23 with its extracted parasitics
     - idle 14.3% of full load, 4K120 39.3%, pass (figures in the
       integration notes, Power figures)
   * - ``power-units``
     - the same netlist and activity
     - each load's rows add up to its figure, pass

The bad cases were not run on run 23's databases.

Every check has also run on a small block with the same ports, taken
through the same flow to a routed database outside the repository. Every
``-bad`` target has run there and reported its miss. The bad cases of the
four-state simulation, utilization, SLVT share and gated flops have also
been reported as misses on the design's own netlist and databases. The
power ratios' bad case opens only the coarse gates since commit a26b554,
because opening every gate stopped the testbench on the design's netlist
before any power was measured. On run 18's final netlist it ties the test
enable of 39 gates high, and idle rises to 46.8% of full load (10.982 of
23.464 mW), which is reported as a miss.
