Performance
===========

Throughput
----------

The block must take one 64x64 CTU in every 1,000-cycle slot of core_clk,
sustained. Each resource below serves a CTU at its own rate, and the slowest
one in each phase of the input sets the CTU time. A steady CTU has a left and
a right neighbour in its row. The last CTU of a row also finishes the tiles
that a right neighbour would otherwise finish.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 8 20 8

   * - Resource
     - Rate
     - Steady CTU
     - Cycles
     - Last CTU of a row
     - Cycles
   * - input port
     - one 4x4 block a cycle
     - 384 beats (256 luma, 64 Cb, 64 Cr)
     - 384
     - 384 beats
     - 384
   * - luma filter lane
     - one segment a cycle
     - 256 segments
     - 256
     - 264 segments
     - 264
   * - chroma filter lane
     - one segment a cycle
     - 128 segments
     - 128
     - 136 segments
     - 136
   * - compressor (16 lanes)
     - one tile in 4 cycles
     - 96 tiles
     - 384
     - 144 tiles
     - 576
   * - right-edge tile store
     - one 128-bit word a cycle
     - 240 reads, 240 writes
     - 480
     - 240 reads
     - 240
   * - header store
     - a merge in 3 cycles, 4 for the first of a slot, a write-out within
       its closing merge
     - 96 merges, one CTU written out
     - about 290
     - 144 merges, two CTUs written out
     - about 435
   * - line buffer
     - one word a cycle
     - 16 reads, 16 writes
     - 32
     - 16 reads, 16 writes
     - 32
   * - write port
     - one sector a cycle
     - at most 96 tiles of 3 sectors and 2 header sectors
     - 290
     - at most 144 tiles of 3 sectors and 4 header sectors
     - 436

The header SRAM has no write mask, so a merge reads the word and writes it
back, and the first merge into a slot also clears the slot's other word. A
merge takes less than the 4 cycles between tiles, so the header store keeps
pace with the compressor.

The last CTU of a row finishes 144 tiles: 90 of its own (all but the six of
its bottom tile row, which wait for the row below), the 48 held from its left
neighbour, and six from the CTU above. It also filters its own deferred
segments within each unit, eight luma and eight chroma, because no right
neighbour follows.

Phases of a CTU
~~~~~~~~~~~~~~~

The input carries a CTU's luma units first and its chroma units after them,
so the resources are loaded differently in the two phases.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 14

   * - Phase
     - Beats
     - Limiting resource
     - Cycles
   * - luma
     - 256
     - input port and luma lane (the compressor is also fully loaded, with
       64 luma tiles of 4 cycles)
     - 256
   * - chroma
     - 128
     - tile store: 32 held chroma tiles read and 32 written, five words
       each
     - 320
   * - steady CTU, measured
     - 384
     - both phases, with pipeline fill and admission
     - 895
   * - last CTU of a row and first CTU of the next, measured
     - 768
     - compressor, 144 tiles, then a CTU with no held tiles
     - 1,381

In the luma phase every unit finishes two luma tiles on average, so the
compressor takes 8 cycles for every 8 beats and has no spare cycle. In the
chroma phase the tile store sets the pace and the compressor is busy for
about 128 of the 320 cycles. Admission by in_ready holds the input back
wherever a resource falls behind, so the two phases overlap less than their
limits (576 cycles together) suggest. The measured rows of the table are
from ``make throughput`` on the RTL of commit 2fdaa5a (and the same on 2e5ebc6),
at full rate over natural
content. A row of 30 CTUs takes 26,441 cycles and a row of 15 takes 13,016,
so a row of n CTUs takes 895 n - 409 cycles. A steady CTU takes 895 cycles
and leaves 105 cycles (10.5%) of its slot unused. The last CTU of a row and
the first of the next take 1,381 cycles together, 409 fewer than two steady
CTUs.

The testbench measures the CTU time as ``ctu_cycles`` over the natural
picture and as ``wide_ctu_cycles`` over a 7,680 x 96 picture, whose rows end
at 7,680. Both figures include the drain at the picture end and the slower
last unit row, and a picture of few CTU rows or with a cut bottom row reads
below the steady figure. The measured figures are in the test plan (section
Runs).

Tile latency
------------

Tile latency and its bound of 28 cycles are defined in the Tile latency
section of the specification. The figures in this section are derived from
the plan's step costs. The testbench measures only the worst tile over a
picture, which is 28 cycles over the natural picture, the 7,680 x 96
picture and the 64 x 1,032 picture, so the bound is met with no cycle to
spare.

Step costs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step
     - Cycles
   * - completing beat accepted and registered
     - 1
   * - further blocks until the closing segment issues
     - 0 to 5
   * - filter pipeline of the closing segment (RD, S1, S2, S3, WR)
     - 5
   * - tile hand-off
     - 1
   * - width pass, for each tile ahead of it in the compressor and for
       itself
     - 4
   * - group offsets and raw decision
     - 1
   * - first sector packed
     - 2
   * - hold of the packer by the header unit
     - 0
   * - write register
     - 1

A unit issues its segments in the slot order of the front end: the vertical
segments V0 to V3 (x = 0 rows 0 to 3, x = 0 rows 4 to 7, x = 8 rows 0 to 3,
x = 8 rows 4 to 7), then the deferred segment H(-4) and the horizontal
segments H0, H4 and H8. With the blocks back to back, V0 to V3 reach RD at
cycles 3 to 6 after block (0,0) is accepted, since the previous unit's
horizontal segments hold RD before that, and V3 waits for block (2,1)
there. H(-4) follows at cycle 7. Counted from the acceptance of block (0,0),
a tile is handed over at cycle 8 when V0 closes it, at cycle 9 when V1
closes it and at cycle 12 when H(-4) closes it. In the last CTU of a row the
flushed segment H12 (columns 12 to 15) reaches RD at cycle 11 and its tiles
are handed over at cycle 16. The back end then writes a tile's first sector
8 cycles after it takes the tile, and it takes a tile every 4 cycles. The
header unit adds no cycle. Its write-outs wait only for write cycles that no
tile sector wants, and with ``wr_ready`` high its merge queue has room
whenever the packer pushes, even where four CTUs close within a few tiles in
the picture's last CTU. The bound is derived in the back-end section
(Write-out).

Both filter passes are counted. A tile closed by a horizontal segment also
depends on a vertical segment of the same unit, and the bypass to RD gives
the horizontal segment that result without waiting for WR, so the vertical
pass adds no cycle beyond the issue order above.

Latency of each tile class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Blocks of a unit are named by column and row, (0,0) to (3,1). The compressor
takes the tile with the earliest completing beat first, and tiles with the
same completing beat in the order in which they are handed over. Each figure
is the latency of the group's last tile, counted from its own completing
beat. The column "alone" gives it for a unit whose blocks come back to back
while the compressor is free. The column "planned" gives it with the
admission that the last column states, where the backlog is the number of
cycles until the compressor is free, taken when the unit's block (0,0) is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 8 32

   * - Tile class
     - Tiles finished together
     - Alone
     - Planned
     - Admission
   * - lone tile
     - one tile, handed over within 12 cycles
     - 20
     - 20
     - back to back
   * - luma pair
     - rows 8j-4 to 8j+3 of a strip, by H(-4) of the next unit after its block
       (0,0)
     - 24
     - 24
     - back to back
   * - luma pair read back
     - as the luma pair, with one tile from the tile store (previous CTU,
       columns 48 to 63) or from the line buffer (CTU above, rows 60 to 63)
     - 24
     - 24
     - back to back, with the stored tile read ahead
   * - chroma group at a CTU's left edge
     - four held tiles: three after block (0,0) (two by H(-4), one by V0)
       and one after block (0,1) by V1
     - 27
     - 27
     - back to back, with three tiles read ahead and the fourth read within
       the unit
   * - row-end luma
     - four tiles in the last unit of a row: the left unit's pair after
       block (0,0) and the unit's own pair after block (3,0) by H12
     - 26
     - 26
     - back to back, after which the next unit waits for the compressor
   * - row-end chroma
     - four tiles in the last chroma unit of a row: three after block (3,0)
       (two by H12) and one after block (3,1)
     - 24
     - 28
     - backlog at most 15 cycles (the chroma group before it leaves 16)
   * - bottom-row luma
     - three tiles in the picture's last unit row: the pair after block
       (0,0) and the lower tile after block (0,1) by V1
     - 25
     - 28
     - backlog at most 13 cycles, which spaces the units 12 cycles apart
       (back to back the second, third and fourth units reach 28, 32 and 36)
   * - bottom-row chroma at a CTU's left edge
     - five held tiles in the picture's last unit row: three after block
       (0,0) and two after block (0,1)
     - 31
     - 28
     - a pause of at least three cycles before block (0,1) that does not
       delay H(-4)
   * - bottom-right luma
     - six tiles in the last unit of the picture's last unit row: the left
       unit's pair and lower tile, and the unit's own pair and lower tile
       after blocks (3,0) and (3,1)
     - 30
     - 28
     - a pause of at least five cycles before block (3,0), with a backlog of
       at most 12 cycles
   * - bottom-right chroma
     - five tiles in the last chroma unit of the picture's last unit row:
       three after block (3,0) and two after block (3,1)
     - 27
     - 28
     - backlog at most 11 cycles (the chroma group before it leaves about
       17)

In the picture's last unit row no edge lies below, so the lower tiles finish
inside the unit instead of waiting for the next unit row. That raises the
compressor's work there to 12 cycles for every 8 beats in luma, and to five
tiles in one unit at a chroma left edge. The pauses are placed between the
blocks of a unit and never hold the input for more than a few cycles a unit.
At the step costs above, a pause before block (0,1) helps only if it leaves
H(-4) in place, because that segment closes the older tiles of the group.

A held tile is read from the tile store as five 128-bit words. The store
reads up to three tiles ahead of the compressor. A group of four or five held
tiles needs one or two more tiles read within the unit, so those reads take
the store's port ahead of its writes. Each tile that is not ready at its
hand-off adds 5 cycles to its group.

As built
~~~~~~~~

The front-end section gives the latency of every tile class for the pipeline
as built, and its figures differ from the ones above in three ways. Each
slot is chosen in a stage IS ahead of RD, one cycle later than the step
costs assume, so the luma pair reaches 25. An idle chroma lane issues V0 one
cycle after block (0,0), which hands over the first tile of a chroma group
earlier. The pauses are set for that timing: block (0,1) of a chroma unit at
a CTU's left edge in the last unit row is accepted 3 cycles after block
(0,0), which also delays H(-4) by two cycles, block (3,0) of the last luma
unit of a row in the last unit row 9 cycles after it, and block (3,1) of the
last chroma unit 10 cycles after it. Where no pause is involved, the
admission limits of the front end agree with the backlog limits above to
within one cycle. The front-end section reports a worst tile latency of 28
cycles from its own harness on every case except the smallest.
