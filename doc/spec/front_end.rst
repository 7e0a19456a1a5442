Filter front end
================

The front end takes the input stream, filters every edge segment in the
16x8-unit order and hands finished tiles to the compressor. It is made of six
modules:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``dbf_input``
     - input register, picture position counters, CTU number and header
       slot, admission (``in_ready``)
   * - ``dbf_schedule``
     - segment order, arrival of blocks, side data of the neighbours,
       deferred segments, tile events
   * - ``dbf_context``
     - sample context in flops, segment read and write-back, the filter
       datapath (``dbf_edge_params``, ``dbf_luma_filter``,
       ``dbf_chroma_filter``)
   * - ``dbf_line_buffer``
     - eight line-buffer SRAMs, word map and the schedule at CTU starts
   * - ``dbf_edge_store``
     - right-edge tile store, read-ahead buffers, flush of held tiles
   * - ``dbf_tile_collect``
     - hand-off queue, tile output register, owner CTU and slot,
       ``front_done``

Units and segments
------------------

A unit is 16x8 samples (4x2 blocks) of one component. Luma has four units
across a CTU and Cb and Cr have two. A unit issues its segments in a fixed
order of eight slots. The vertical segments come first: x = 0 rows 0 to 3
(V0), x = 0 rows 4 to 7 (V1), x = 8 rows 0 to 3 (V2) and x = 8 rows 4 to 7
(V3). The horizontal segments on the unit's top edge follow, with columns
offset by four: columns -4 to -1 (H(-4), the left unit's deferred segment),
0 to 3 (H0), 4 to 7 (H4) and 8 to 11 (H8). Columns 12 to 15 cannot be
filtered yet, because the next unit's V0 still writes columns 13 to 15, so
they wait for the next unit's H(-4).

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Slot
     - Reads blocks (column, row)
     - Waits for
     - Side data (P, Q)
   * - V0
     - left (3,0), own (0,0)
     - (0,0)
     - left (3,0), (0,0)
   * - V1
     - left (3,1), own (0,1)
     - (0,1)
     - left (3,1), (0,1)
   * - V2
     - (1,0), (2,0)
     - (1,0) and (2,0)
     - (1,0), (2,0)
   * - V3
     - (1,1), (2,1)
     - (1,1) and (2,1)
     - (1,1), (2,1)
   * - H(-4)
     - above-left (3,1), left (3,0)
     - V0 issued
     - above-left (3,1), left (3,0)
   * - H0, H4, H8
     - above (m,1), own (m,0)
     - (m,0)
     - above (m,1), (m,0)

A slot that does not exist (the picture's left and top edges, H(-4) in the
first CTU of a row, V1 and V3 of a cut chroma unit) or whose strength does
not filter (luma 0, chroma below 2) takes its cycle but sends nothing into
the filter and writes nothing back. A unit whose edges all have strength 0
therefore issues no segment and its samples go to the tiles unchanged.

The last CTU of a row has no right neighbour, so the last unit of each of its
unit rows issues a ninth slot, H12 (columns 12 to 15), which waits for the
unit's block (3,0) and, if the unit has a block row 1, for (3,1).

Pipeline
~~~~~~~~

A slot passes six stages, each one cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - IS
     - the slot is chosen from registered state; side data goes into
       ``dbf_edge_params``
   * - RD
     - the P and Q blocks are read from the context and presented to the
       filter together with beta and tC
   * - S1, S2, S3
     - the filter's three stages
   * - WR
     - the result is held in the write register and written back to the
       context at the end of the cycle

A block accepted in cycle t is in the input register in cycle t+1 and in the
context from t+2, and a slot that waits for it can be chosen in t+1. With the
blocks back to back and a busy filter, the slots of a unit whose block (0,0)
is accepted in cycle T are chosen in cycles T+3 (V0) to T+10 (H8), and the
next unit follows without a gap.

Write-to-read bypass
~~~~~~~~~~~~~~~~~~~~

RD reads the next-state value of every context register rather than its
output. A result in WR is therefore seen by a slot in RD in the same cycle.
Two slots touch the same samples only at a distance of four or more: V0 and
H(-4) (columns -3 to -1), and V2 and H4 (columns 5 to 7, chroma column 7).
At a distance of four the producer is in WR while the consumer is in RD, and
the bypass gives the consumer the filtered samples. At five or more the
producer has already written back. Every slot writes back its whole P and Q
blocks, and no two slots closer than four touch the same block, so a
write-back never overwrites a newer value.

Context
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Registers
     - Size
     - Contents
   * - luma above, A0 to A3
     - 4 x 16x4
     - rows 8j-4 to 8j-1 of unit column g after vertical filtering
   * - luma unit, U0 to U3
     - 4 x 16x8
     - the unit of column g in the current unit row
   * - luma edge, EA, EU, EL
     - 3 x 4x4
     - columns 60 to 63 of the previous CTU: above, rows 0 to 3 and rows 4
       to 7 of the unit row
   * - chroma rows, R0 to R3
     - 4 x 32x2
     - the four tile rows of the current chroma unit row, shared by Cb and
       Cr
   * - chroma above, CA (Cb, Cr)
     - 2 x 32x2
     - rows 8j-2 and 8j-1 of the component
   * - chroma edge, CE0 to CE3, CEA (Cb, Cr)
     - 6 x 4x2
     - columns 28 to 31 of the previous CTU
   * - side data
     -
     - strength, QpY and offsets of every block of the unit row, QpY of the
       row above, and the deferred segments' side data for each unit row of
       the previous CTU (strength, QpY and offsets of its blocks (3,0) and
       (3,1)), kept because H.265 takes the offsets from the slice that
       holds q0,0

Rows 8j-4 to 8j-1 are final input to the y = 8j edge, because the y = 8j-8
edge writes rows 8j-11 to 8j-6 at most. When the pair of tiles of column g
has been handed over, the lower half of the unit is copied into the above
registers of its column.

Line buffer
-----------

The line buffer holds rows 60 to 63 of luma and rows 30 and 31 of Cb and Cr
of the CTU row above, after vertical filtering. One 256-bit word holds four
luma columns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 159:0
     - luma, rows 60 to 63 of columns 4w to 4w+3, sample 4*row+column
   * - 199:160
     - Cb, rows 30 and 31 of columns 2w and 2w+1, sample 2*row+column
   * - 239:200
     - Cr, likewise
   * - 246:240
     - QpY of the 8x8 block at rows 56 to 63 and columns 8*(w/2) to
       8*(w/2)+7
   * - 255:247
     - zero

Word w of CTU column c is held in SRAM ``w mod 8`` at address
``2c + w/8``, so 240 of the 256 words of each SRAM are used. The words of
columns 60 to 63 (w = 15) can only be written once the next CTU's x = 64 edges
have filtered them.

Right-edge tile store
---------------------

The tile store holds the tiles of the previous CTU that wait for the next
CTU's left edge: 16 luma tiles of columns 48 to 63 (rows 0 to 59 of the
previous CTU and rows 60 to 63 of the CTU above it) and 16 Cb and 16 Cr
tiles. Tile k of luma, Cb and Cr starts at word 5k, 80+5k and 160+5k. A tile
is stored with its body first and the four columns that the next CTU still
filters last, so that one or two words give those columns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tile bits
     - Luma
     - Chroma
   * - body
     - 479:0, columns 0 to 11, row by row
     - 559:0, columns 0 to 27, row by row
   * - edge
     - 639:480, columns 12 to 15, row by row
     - 639:560, columns 28 to 31, row by row

Word i of a tile holds tile bits 128i+127 to 128i.

Hand-off
--------

Each tile is tied to the slot that finishes it and is queued for hand-off
when that slot leaves WR. Tiles are handed over in the order in which they
are queued.
