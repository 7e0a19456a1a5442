Test plan
=========

Testbench
---------

The top-level testbench (``tb/modra_dbf_tb.sv``) is written from this
specification and the interface manual, not from the RTL. It drives the
input stream from the reference model's case files in ``tests/cases/``,
which ``python3 model/gen_cases.py`` writes, and checks the write stream
against the model's expected sectors. Every run makes these checks:

* every write beat's address and data is one of the expected sectors,
* every expected sector is written exactly once and nothing else is written,
* the sectors of a tile are written in ascending order,
* irq and IRQ_STATUS.DONE are set at the end of each picture,
* assertions on both streams and on the AXI port: valid is held until ready,
  data is stable while valid is high and ready is low, and no handshake
  takes place while the domain behind the port is in reset.

A run fails with ``BENCH FAIL`` and the first mismatch, or when its watchdog
expires. A passing run ends with ``BENCH PASS``.

Pictures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 60

   * - Picture
     - Size
     - Content
   * - natural
     - 512 x 128
     - natural content with realistic strengths, QP varying by 8x8 and two
       slices. Its second CTU row is the picture bottom.
   * - wide
     - 7,680 x 96
     - full-width rows, the second cut at 32 rows, so CTUs 122 to 239
       reuse header slots 0 to 117
   * - full
     - 128 x 128
     - a whole picture that fills every header field
   * - partial
     - 192 x 72
     - one row of 8 in each bottom CTU, so every bottom chroma unit is cut
   * - small
     - 64 x 8
     - the smallest picture, one cut CTU
   * - strength
     - 256 x 128
     - strength 2 on every 8x8 edge, random QP over -12 to 51, slice
       boundaries between CTU columns and between CTU rows with different
       offsets, and tiles of noise that are stored raw
   * - reset
     - 256 x 64
     - natural content for the reset runs

Runs
~~~~

In every run except ``stalls``, ``in_valid`` and ``wr_ready`` are held high
while the picture is sent.

.. list-table::
   :header-rows: 1
   :widths: 16 56 16 12

   * - Run
     - Checks and figures
     - Review entries
     - Status
   * - ``workload``
     - natural, back to back. Prints ``ctu_cycles`` (limit 1,000) and
       ``tile_latency`` (limit 28, over every tile). Then natural again with
       one CTU offered per 1,000-cycle slot, bracketed by
       ``full_load_from_ns`` and ``full_load_to_ns`` for the full-load power
       figure.
     - DR1, DR6, R2-4
     - passed
   * - ``wide``
     - wide, back to back. Prints ``wide_ctu_cycles`` (limit 1,000). Header
       sectors of the reused slots are compared with the model.
     - DR2, DR3, R2-1
     - passed
   * - ``partial``
     - full, partial and small back to back in one run, so stale header
       fields of the earlier pictures would show.
     - DR4, R2-2
     - passed
   * - ``strength``
     - strength, back to back, compared bit for bit.
     - DR7, DR8
     - passed
   * - ``stalls`` (seeds 1 and 2)
     - natural with random gaps on ``in_valid`` and random ``wr_ready``
       stalls. The design must hold ``wr_*`` stable while stalled.
     - DR7
     - passed
   * - ``core_reset``
     - core reset alone while beats are accepted and writes are under way.
       ``in_ready`` and ``wr_valid`` stay low and no handshake occurs during
       the reset. The registers read back unchanged, STATUS.BUSY reads 0 and
       no done event is raised for the abandoned picture. An input beat is
       offered in the first cycle after release, and then the reset picture
       is sent and checked in full.
     - DR5, R2-3
     - passed
   * - ``axi_reset``
     - AXI reset alone during a picture and during an AXI transaction. The
       s_axi ready and valid outputs stay low and no handshake occurs during
       the reset. The registers read back their reset values except
       STATUS.BUSY, which reads 1 while the picture runs on the core's copy
       of its configuration. A START in that state returns SLVERR. The
       picture completes correctly, and irq then rises with IRQ_STATUS.DONE
       reading 1. An AXI access is made in the first cycle after release.
     - DR5, R2-3, R2-5
     - passed
   * - ``axi``
     - every register and reset value, byte strobes, SLVERR for a write to
       a read-only register, DECERR with read data 0 for an unmapped
       offset, AW before W, W before AW and both together, a read and a
       write of one register in the same cycle, START while BUSY refused
       with SLVERR, IRQ_STATUS write-one-to-clear and the level of irq.
     - R2-5
     - passed
   * - ``idle``
     - clocks running and registers written, no picture, between
       ``idle_from_ns`` and ``idle_to_ns``. No write beat and no interrupt
       may appear.
     - none
     - passed
   * - ``quarter``
     - natural with one CTU offered per 4,000 cycles (one slot in four
       busy, the 4K120 load), between ``quarter_from_ns`` and
       ``quarter_to_ns``.
     - none
     - passed

The three power windows give the activity for the power figures at full
load, at 4K120 and at idle.

The runs are made by ``make bench``, which calls the sign-off command's
design and bench checks. All eleven runs pass on the RTL and print these
figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Result
     - Limit
   * - ``ctu_cycles``
     - workload
     - 825
     - 1,000
   * - ``tile_latency``
     - workload
     - 28
     - 28
   * - ``wide_ctu_cycles``
     - wide
     - 654
     - 1,000
   * - ``wide_tile_latency``
     - wide
     - 28
     - 28

Other checks
------------

The project's own checks are make targets. Those in ``scripts/checks.mk``
each have a twin with the suffix ``-bad``, which runs the check on a planted
fault from ``tests/cases/checks`` and passes only if the check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 30 44 14 12

   * - Check
     - What it shows
     - Review entries
     - Status
   * - ``make model-test``
     - every tile of every case decodes back to its samples, hand-worked
       filter segments match, and a sector with one bit flipped is caught
     - none
     - passed (17 tests)
   * - register unit bench, ``tb/unit/regs_tb.sv``
     - every register and response, AW and W in each order, a read and a
       write together, START while BUSY, both handshakes on both clock
       phases, each reset alone and both together, no AXI ready or valid
       output and no irq high in reset, BUSY kept through an AXI reset
     - DR5, R2-3, R2-5
     - passed
   * - back-end unit bench, ``tb/unit/back_end_tb.sv``
     - every write of the four back-end cases against the model, the ring
       of 122 slots with reused slots of fewer tiles, a small picture on
       slots left by the ring and by a reset, 8 cycles from tile to first
       write beat, ``wr_valid`` low in reset
     - DR3, DR4, DR5, R2-1
     - passed
   * - ``four-state-sim``, ``four-state-sim-rtl``
     - in Icarus, no control output is unknown after reset from an unknown
       power-on state, on the synthesized netlist and on the RTL
     - DR4, DR5, R2-3
     - passed on a trial netlist, RTL not run
   * - ``scan-shift``
     - a pattern shifts through each of the 15 core_clk chains and the
       axi_clk chain of the final netlist, and no chain ends on a
       synchronizer stage
     - DR10
     - passed on a stand-in netlist
   * - ``check-floorplan`` (``flow/Makefile``)
     - macro orientation and position, keep-outs, pin sides and layers,
       15 plus 1 chains of near-equal length, routing on M1 to M7
     - DR10, DR11
     - planned
   * - ``utilization``
     - starting utilization of 53% at the floorplan
     - DR9
     - missed on a stand-in floorplan (51.1%)
   * - ``slvt-share``, ``gated-flops``
     - at most 32% SLVT cells and at least 90% of flops behind clock gates
     - none
     - passed on a trial netlist (10.9%, 100.0%)
   * - ``power-ratios``
     - idle power at most 15% and 4K120 power at most 40% of full load,
       from the three windows of the testbench
     - none
     - planned
   * - ``port-clock-skew``
     - clock arrival at the port registers near its mean, at both corners
     - none
     - planned
   * - sign-off
     - the testbench on RTL and netlists, coverage, mutants, equivalence,
       the reset crossing check, timing in both modes, layout, IR drop and
       power
     - R2-3
     - planned

The two unit benches were run with the commands given in the control and
back-end sections and ended with ``BENCH PASS``. The results of the checks
on netlists are those that the sign-off scripts section reports. None of
them has run on a routed database of the design yet.
