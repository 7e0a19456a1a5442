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
* no tile latency exceeds 28 cycles in a picture sent back to back with
  ``wr_ready`` held high,
* where a run leaves a gap of 200 cycles in the input before the first beat
  of a unit, ``in_ready`` is high over the last 31 cycles of the gap,
  because a drained design has none of the interface manual's reasons to
  hold the input back,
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
   * - tall
     - 64 x 1,032
     - one CTU column of 17 CTU rows, the last with one row of 8, so
       HEIGHT_ROWS8_MINUS1 is 128 and the line buffer is read at the top of
       CTU rows 1 to 16. Natural content, with 107 luma and 135 chroma tiles
       of a flat level that carry groups of widths 8 to 11 and still fit two
       sectors (see below). In CTU rows 6 to 9 every 8x8 luma edge has
       strength 1 or 2 and QpY is random over 28 to 51 (see below).
   * - pair
     - 128 x 16
     - natural content in two CTUs side by side, with one raw tile
   * - noise
     - 128 x 80
     - uniform noise, so all 240 tiles are stored raw, in two CTU columns
       and two CTU rows with a bottom row of two rows of 8. Strength 0 on
       40% of the edges, QpY 26 to 34 by 8x8, two slices. Sent back to back,
       it keeps the write port busy while the CTUs of the last row close.

The flat tiles of ``tall`` are built group by group from the mapped
residuals that each group must hold, and the strengths around them are 0,
so the filter leaves them as built. Over them, every field bit of every
group position (0 to 15) at every width from 8 to 11 is 0 in some group and
1 in another, in luma and in chroma tiles. The one exception is bit 10 of
the first value of group 0, because that sample is predicted as 512 and
no 10-bit sample lies 512 or more above or 513 or more below it. The
generator stops with an error if a bit is missing or the filter changes a
flat tile.

The luma of CTU rows 6 to 9 in ``tall`` is made of 8x8 ramps with random
steps between them. Noise of up to 24 is added only where lines 1 and 2 of
a segment meet the two middle samples of each side, so lines 0 and 3 pass
the decisions and the weak filter sees spread values, and its clips at tC
and tC/2 are reached, on all four lines. Of the picture's 997 luma segments
with a strength above 0, 130 take the strong filter and 865 the weak one.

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
   * - ``stalls`` (two runs)
     - a list of stall cases given by ``+cases=`` (see below), each from a
       reset of both domains. ``wr_ready`` is drawn low in the case's share
       of the cycles and also falls for 10 to 80 cycles at a time, starting
       in 2% of the cycles. A gap of 1 to 4 cycles, or of 10 to 40 in one
       gap of ten, follows the case's share of the beats on ``in_valid``.
       The design must hold ``wr_*`` stable while stalled. A case with
       no stalls and no gaps is held to the tile latency bound of 28
       cycles.
     - DR7, R2-4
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
   * - ``tall``
     - tall, back to back. Prints ``tall_ctu_cycles`` and
       ``tall_tile_latency``. Then pair, whose last right-edge flush is that
       of CTU 0, so a flush state left over from it would let CTU 1 of the
       next picture read the tile store too early. Then partial with a gap
       of 200 cycles in the input before a quarter of its units, each
       checked for ``in_ready``.
     - none
     - passed

The three power windows give the activity for the power figures at full
load, at 4K120 and at idle.

The runs are made by ``make bench``, which calls the sign-off command's
design and bench checks. On the RTL of 2e5ebc6 (``signoff run
signoff/modra_dbf.toml --only design,bench -j 4``) eleven runs pass and the
second stall run fails at its last case (see below). Run one after another
from that check's build, the twelve take 7.2 s together, of which the two
stall runs take 2.4 s and 1.6 s. They print these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Result
     - Limit
   * - ``ctu_cycles``
     - workload
     - 834
     - 1,000
   * - ``tile_latency``
     - workload
     - 28
     - 28
   * - ``wide_ctu_cycles``
     - wide
     - 663
     - 1,000
   * - ``wide_tile_latency``
     - wide
     - 28
     - 28
   * - ``tall_ctu_cycles``
     - tall
     - 542
     - 1,000
   * - ``tall_tile_latency``
     - tall
     - 28
     - 28

A stall case is written as picture, share of cycles with ``wr_ready``
low in percent, share of beats followed by a gap in percent, and seed
(``natural:35:30:26``). Before each case the bench resets both domains and
applies the case's seed again while nothing draws random numbers, so the
case repeats the single run ``+test=stalls +picture=natural
+stall_percent=35 +gap_percent=30 +seed=26`` cycle for cycle, wherever it
stands in the list. The two runs hold these cases:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Cases
   * - first
     - ``natural:35:30`` with seeds 1, 26, 62, 209 and 261,
       ``natural:30:30:3``, ``natural:60:30:14``, ``natural:80:30:15``,
       ``reset:80:30:21``, ``reset:80:60:9``
   * - second
     - ``natural:35:30:2``, ``strength:80:30:24``, ``strength:30:30:6``,
       ``strength:60:30:5``, ``strength:50:30:9``, ``partial:30:30:8``,
       ``partial:60:30:10``, ``partial:80:30:11``, ``partial:80:60:12``,
       ``noise:0:0:1``

Eleven of the cases failed on the RTL before the tile store was corrected.
Sector 0 of the last Cb tile (index 79) of a bottom-row CTU held the body
of the next CTU's tile 79 in ``natural:35:30`` with seeds 26, 62, 209 and
261, ``natural:60:30:14``, ``natural:80:30:15``, ``strength:50:30:9`` and
``reset:80:30:21``. The design stopped for good at a bottom-row CTU in
``strength:80:30:24``, ``strength:60:30:5`` and ``reset:80:60:9``, which the
progress watchdog reported. The other eight passed. With the two lists on
that RTL, the first run failed at ``natural:35:30:26``::

  sector 0 of tile 847, whose first sector is 001009ed
  ERROR stalls: wrong data in sector 001009ed (picture natural, core cycle 34093, 34093.2 ns)

and the second at ``strength:80:30:24``::

  ERROR stalls: watchdog: no beat taken and no sector written for 20000 cycles
  (2688 of 3072 beats, 1002 of 1261 writes) (picture strength, core cycle 54531, 54531.2 ns)

On the corrected RTL every case of both lists passes. The longest tile latency in a stall case is 458 cycles
(``reset:80:60:9``), and the slowest case takes 2,172 cycles a CTU.

The case ``noise:0:0:1`` failed on the RTL of 2e5ebc6, before the header
unit took write-outs into its dump buffer. A tile of the last CTU was
written 31 cycles after its completing beat::

  picture noise: 1780 cycles from first beat to last write, 445 a CTU, longest tile latency 31
  ERROR stalls: tile latency 31 cycles, over the bound of 28 (picture noise, core cycle 98081, 98081.2 ns)

The picture's seed is 11, and seeds 1 to 20 of the same generator all gave
31 cycles on that RTL. On the RTL of 2fdaa5a the case passes at 28 cycles
(bench check on that commit). It can be run alone with ``+test=stalls
+cases=noise:0:0:1``.

Clock gate monitor
~~~~~~~~~~~~~~~~~~

A clock gate is open only while its module has work in flight, so every
gate of the design must be closed while no picture runs and no register
access is in flight. The monitor in ``tb/clock_gate_monitor.sv`` is bound
into every instance of the kit's gate cell (``ICGx2_ASAP7_75t_L``) and fails
the run at the first rising edge of a gated clock while the testbench marks
the design at rest. Two spans are marked: the 10,000 cycles of ``idle`` and
the rest of the ``quarter`` window, from 100 cycles after the picture's
DONE has been cleared. A run in which the monitor sees no cycle at rest
fails as well.

The design's own testbench may not reach inside the design, so the monitor
is built with ``tb/modra_dbf_tb.sv`` as a second bench of the same top,
listed under ``[[extra_bench]]`` in the sign-off configuration with the
``idle`` and ``quarter`` runs. The coverage and mutant checks run it beside
the twelve runs, and a release judges the mutants by the design's own bench
alone. On the RTL all 23 gates stay closed over the 10,000 cycles of
``idle`` and the 3,140 cycles of ``quarter``. With ``picture_active`` stuck
at 1 in the enable of ``dbf_config``, the gate opens whenever ``front_done``
is high, and ``idle`` fails in its first cycle at rest::

  ERROR idle: clock gate open with no picture running and no register access
  (modra_dbf_tb.dut.u_config.u_clock_gate.u_gate.monitor) (picture natural,
  core cycle 159, 158.5 ns)

Coverage
~~~~~~~~

Line and branch coverage is taken by the sign-off command's coverage check
over all twelve runs (``signoff run signoff/modra_dbf.toml --only
coverage``). The bar is 90% of the lines and 90% of the branches, and the
instances of a module are counted once. Points that constants switch off are
not counted. On the present RTL the runs reach these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - File
     - Lines
     - Branches
   * - ``dbf_chroma_filter.sv``
     - 39 of 39
     - 16 of 16
   * - ``dbf_compress.sv``
     - 118 of 118
     - 36 of 36
   * - ``dbf_config.sv``
     - 30 of 30
     - 13 of 13
   * - ``dbf_context.sv``
     - 353 of 353
     - 153 of 155
   * - ``dbf_edge_params.sv``
     - 86 of 86
     - 70 of 70
   * - ``dbf_edge_store.sv``
     - 385 of 386
     - 168 of 169
   * - ``dbf_header.sv``
     - 116 of 120
     - 44 of 46
   * - ``dbf_input.sv``
     - 271 of 271
     - 196 of 200
   * - ``dbf_line_buffer.sv``
     - 107 of 107
     - 46 of 46
   * - ``dbf_luma_filter.sv``
     - 87 of 87
     - 58 of 58
   * - ``dbf_pack.sv``
     - 56 of 56
     - 19 of 19
   * - ``dbf_regs.sv``
     - 110 of 110
     - 77 of 77
   * - ``dbf_reset_sync.sv``
     - 3 of 3
     - none
   * - ``dbf_schedule.sv``
     - 332 of 332
     - 182 of 183
   * - ``dbf_tile_collect.sv``
     - 290 of 290
     - 134 of 134
   * - ``dbf_writer.sv``
     - 20 of 20
     - 17 of 17
   * - total
     - 2,403 of 2,408 (99.8%)
     - 1,229 of 1,239 (99.2%)

The points that no run reaches are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``default`` items of the header sequencer and of the edge store's
       flush actions for chroma
     - The state register holds only the nine listed states. The flush
       actions are looked up for steps 0 to 6 alone, and the chroma case
       has an item for each of them.
   * - header sequencer in CLEAR_OTHER with the merge that closes its CTU
     - CLEAR_OTHER follows only the first merge into a header slot. That
       merge cannot close its CTU, because every CTU has at least 12 tiles
       and the slot's flag is cleared only by the dump of that CTU.
   * - forecast class of a cut chroma unit at the top of a CTU column other
       than the first (``at_top`` arms of four lines in ``dbf_input.sv``)
     - Only a picture of a single CTU row whose height is an odd multiple of
       8 and which is more than one CTU wide reaches it, and no case picture
       has that shape.
   * - P-block bypass of a luma segment at its issue in the context, the
       side-0 arm of the chroma edge loaded from bus B for odd units, and
       the bypass of the current beat's chroma ``bs_h`` in the schedule
     - Not reached by any run, including every stall case of the two
       lists. No argument has been made that they cannot be reached.

No exclusion is written. The check matches an exclusion by module and line
text, and the unreachable lines have the same text as lines that are reached
(a second ``default`` item in both modules, ``else if (head_closes_ctu)``),
so an exclusion would remove reached points too.

Mutant check
~~~~~~~~~~~~

The sign-off command's mutant check draws its mutants from the RTL as
Yosys reads it. It counts a mutant as caught when a run of the design's own
bench or of the clock gate monitor fails, and a release counts the design's
own bench alone. Both draws were run on the RTL of 2fdaa5a (``signoff run
signoff/modra_dbf.toml --only mutants -j 4``, and the same with ``--seed
2``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Draw
     - Bar
     - Caught
     - Design's bench alone
   * - default, all modules
     - 26 of 30
     - 27
     - 26
   * - default, control logic
     - 14 of 20
     - 18
     - 18
   * - seed 2, all modules
     - 26 of 30
     - 30
     - 30
   * - seed 2, control logic
     - 14 of 20
     - 19
     - 19

In the default draw, three mutants proved equivalent and two set aside (a
RAM's chip enable and a clock gate's test pin) were replaced. The monitor's
``idle`` run alone catches ``picture_active`` held at 1 in the gate enable
of ``dbf_config``, which changes no output. Five mutants survive: the flush
queue index, ``slope_wide[0]``, the chroma write hit of quarter 1, the
``program_comp`` reset value and ``act[0]`` stuck at 1 in the tile
collector. The last two are in control logic. Bit 0 of the packed action
register ``act`` is its last field, ``chroma_edges``, so the last survivor
is the ``act.chroma_edges`` mutant of the table below.

In the seed 2 draw, three mutants proved equivalent and three set aside were
replaced, and the one survivor is ``edges_owned`` stuck at 1 in the edge
store, a control mutant.

No test is written for the survivors below. One is proved equivalent,
one is proved never to reach an output in the order in which the front end
delivers flush records, one never meets a bypass match in the order in
which the chroma lane issues its slots, and for the others the table gives
the argument that they cannot change an output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``slope_wide[0]`` inverted in the sum that forms ``low_margin`` of
       line 3 of the chroma filter (default draw)
     - The other terms of that sum (four times the step, eight times tC
       and 4) have bit 0 clear, so the inversion changes bit 0 of
       ``low_margin`` alone, and only bit 13 is read. Yosys proves the
       mutated filter equivalent to the original (``equiv_make`` with the
       mutated net left unpaired, ``equiv_simple``, ``equiv_induct``).
   * - reset value of ``program_comp`` bit 1 in the edge store, 2 in place
       of 0 at a picture start (default draw)
     - Programs of CTU column 0 only step their counters. The mutant skips
       the luma and Cb steps of CTU 0, and both versions then wait in the
       same state for CTU 0's flush, which cannot come before CTU 0's last
       beat. A picture one CTU wide never leaves column 0.
   * - bit 0 of the index inverted where ``chroma_quarter[1]`` reads
       ``chroma_write_hit`` for result quarter 0 in the context, so quarter
       1 takes the match of quarter 0 (default draw)
     - Quarter 1 is compared only with result quarter 1, so the bit that
       the mutant replaces is always 0, and the one it reads instead is set
       only when the P0 register of the slot in IS is that of the slot
       leaving S3, which issued four cycles earlier. The lane issues at
       most one slot a cycle and steps its slot pointer by one at each
       issue, and a unit has eight slots, or nine where it issues H12. Two
       slots four cycles apart are therefore one to four slots apart and
       differ in slot number. Two slots of different numbers never name
       the same P0 register, except H12 of unit column 0 and H(-4) of unit
       column 1, and H12 issues only in unit column 1. The match is
       therefore never set, and quarter 1 reads the same value in both
       versions. ``tb/unit/run_chroma_bypass.sh`` proves the two facts of
       the slot order by k-induction (SymbiYosys, depth 12) on the
       schedule alone, within one picture. A picture starts only when the
       previous one is done and no slot is in flight. A copy of the RTL
       that fails on a match of quarter 0 with result quarter 0 at an
       issue passed all twelve runs of the bench, in which quarter 3 took
       result quarter 0 in 812 filtered segments and no other quarter
       matched.
   * - bit 1 of the queue index of the record behind the head
       (``flush_read + 1``) stuck at 1 in ``lane_leave`` of the edge store
       (default draw)
     - The entry is read only when a lane holds two records as its head
       pops, and a lane never holds two. The input unit admits the next
       luma unit in unit column 3 only after ``flush_column_release`` and
       the next chroma unit in unit column 0 only after the rows are
       released. Each release comes with the last action of the record,
       so the record has popped before the next one is formed. The queue's branch
       of ``lane_leave`` is therefore taken only by a pop that empties the
       queue, and the head it loads is not valid and has no action.
       ``tb/unit/run_flush_queue.sh`` proves this by k-induction
       (SymbiYosys, depth 8) on the edge store alone. The proof assumes the
       admission rule above and that no luma record arrives while a chroma
       record is queued, which holds because a CTU's chroma units follow
       its luma units and the next CTU waits at its boundary for
       ``flush_idle``. Without either assumption the proof fails. With a
       check of the lane counts in a copy of the RTL, no lane held two
       records in the twelve runs of the bench or in 120 runs of the
       front-end unit bench (eight pictures, three stall loads, five
       seeds).
   * - ``act.chroma_edges`` stuck at 1 in the tile collector (default
       draw) and ``edges_owned`` stuck at 1 in the edge store (seed 2)
     - Each of them changes only when the edge registers are taken to be
       free. The first edge step of every program also needs a read-ahead
       buffer (1, or 0 for a first unit row), and that buffer is freed no
       earlier than the edges, so no program starts sooner. On the RTL of
       62ec21d, over 1,890 stalled runs of seven pictures the first mutant
       failed only where the design itself failed, and over 210 such runs
       neither did the second.

The back-end unit bench was run with the command given in the back-end
section and ended with ``BENCH PASS``, and the flush queue proof
(``tb/unit/run_flush_queue.sh``) and the chroma bypass proof
(``tb/unit/run_chroma_bypass.sh``) ended with ``DONE (PASS)``. The results of
the checks on netlists are those that the sign-off scripts section reports.
None of them has run on a routed database of the design yet.

Register unit bench
~~~~~~~~~~~~~~~~~~~

The register unit bench and its command are described in the control
section (Unit testbench). Four of its cases place the fall of
``core_rst_n`` so that edge 3, the first edge at which the core domain is
in reset, is an ``axi_clk`` edge. Their checks record a miss and go on, and
the run fails at its end if any of them missed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Checks
     - Result before the mend (RTL of 2e5ebc6)
   * - START takes effect at edge 1 and is taken at edge 2
     - a STATUS read sampled at edge 3 and a later one return BUSY = 0,
       and no second picture is started after the reset
     - fails: BUSY = 1 at edge 3
   * - START transferred at edge 1 with a picture running, so that it takes
       effect at edge 3
     - OKAY, BUSY reads 1 during the reset, ``picture_start`` at the first
       ``core_clk`` edge out of reset, one picture, and the core's copy
       taken from the registers
     - fails: SLVERR, BUSY 0, no picture
   * - STATUS read transferred at edge 1 with a picture running, sampled at
       edge 3
     - BUSY = 0
     - fails: BUSY = 1
   * - done condition met before edge 1 or, in a second run of the case,
       before edge 2, so that the event reaches the register side at edge 3
     - ``irq`` stays low, the event is not taken, and DONE reads 0
     - fails: ``irq`` high and DONE 1 in both

On the RTL of 2e5ebc6 every other case passes, and the run ends with
``BENCH FAIL: 13 checks missed`` on Verilator 5.046. With BUSY and the done
request masked by the core's reset but STATUS.BUSY still counting an
acknowledged start request, only the first case fails. On the mended RTL
(commit 038f0ba) every case passes and the run ends with ``BENCH PASS``.
