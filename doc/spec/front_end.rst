Filter front end
================

The front end takes the input stream, filters every edge segment in the
16x8-unit order of "Five-Stage Pipeline Hardware Architecture Design for
Deblocking Filter in HEVC" (section 3.1) and hands finished tiles to the
compressor. Luma and chroma have a filter lane each, and each lane issues at
most one segment a cycle. Samples of the current CTU are held in flops. Rows
of the CTU row above are held in the line buffer, and tiles that wait for the
next CTU's left edge are held in the right-edge tile store.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``dbf_input``
     - input register, position of the next beat, CTU number and header
       slot, admission (``in_ready``), start of the line-buffer program,
       ``front_done``
   * - ``dbf_schedule``
     - unit queue and slot order of each lane, side data of the unit row,
       deferred side data of the previous CTU, ``dbf_edge_params`` for each
       lane, tile records
   * - ``dbf_context``
     - sample registers, segment read and write-back, ``dbf_luma_filter``
       and ``dbf_chroma_filter``, read ports for hand-off, flush and the line
       buffer
   * - ``dbf_line_buffer``
     - eight line-buffer SRAMs and the program that runs between two CTUs
   * - ``dbf_edge_store``
     - right-edge tile store, four read-ahead buffers, read programs and the
       flush queue
   * - ``dbf_tile_collect``
     - hand-off queue, tile output register, owner CTU and slot, closing
       flag

Units and slots
---------------

A unit is 16x8 samples (4x2 blocks) of one component, with four units across
a luma CTU and two across a chroma CTU. A block is named by its column and
row in the unit, (0,0) to (3,1), and arrives in the order of the
specification. Each unit issues eight slots in a fixed order, four vertical
segments and then four horizontal ones on the unit's top edge.

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 30

   * - Slot
     - Segment
     - Waits for blocks
     - P and Q side data
   * - V0
     - x = 0, rows 0 to 3
     - (0,0)
     - left (3,0), (0,0)
   * - V1
     - x = 0, rows 4 to 7
     - (0,1)
     - left (3,1), (0,1)
   * - V2
     - x = 8, rows 0 to 3
     - (1,0), (2,0)
     - (1,0), (2,0)
   * - V3
     - x = 8, rows 4 to 7
     - (1,1), (2,1)
     - (1,1), (2,1)
   * - H(-4)
     - y = 0, columns -4 to -1
     - none
     - above-left (3,1), left (3,0)
   * - H0, H4, H8
     - y = 0, columns 0 to 3, 4 to 7, 8 to 11
     - (0,0), (1,0), (2,0)
     - above (m,1), (m,0)

Columns 12 to 15 of the top edge are filtered by the next unit's H(-4),
because that unit's V0 writes columns 13 to 15 first. In the last CTU of a
row, which has no right neighbour, the last unit of each unit row issues a
ninth slot, H12, which waits for blocks (3,0) and (3,1). In that CTU the last
chroma unit's V3 also waits for block (3,0), because it finishes the tile of
rows 2 and 3. In every other CTU the H8 slot of the last unit of a unit row
waits for blocks (3,0) and (3,1), because its record flushes tiles that hold
them and a gap in the input can delay them past H8. A chroma unit cut by the
picture bottom has no V1 or V3, and its cycles pass idle.

A slot that does not exist (the picture's left and top edges, H(-4) in the
first CTU of a row) or whose strength does not filter (luma 0, chroma below
2) takes its cycle but sends nothing to the filter and writes nothing back.
A unit whose edges all have strength 0 therefore issues no segment, and its
samples reach the tiles unchanged.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - IS
     - the lane picks its next slot from registered state and the block in
       the input register; the slot's side data is registered in
       ``dbf_edge_params``
   * - RD
     - the P and Q blocks are read and oriented into filter lines;
       ``dbf_edge_params`` works out beta and tC from the registered side data
   * - S1, S2, S3
     - the filter's three stages
   * - WR
     - the result is held in the write register and written back at the end
       of the cycle

A block accepted in cycle T is in the input register in T+1, so a slot that
waits for it can be chosen in T+1 and reads it from the context in T+2. A
lane takes a new unit only when the unit ahead of it has reached H(-4), and
an idle lane issues V0 in the cycle after block (0,0) is accepted. With the
blocks back to back the slots of a unit then issue at fixed cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - IS cycle, from block (0,0) accepted in T
     - V0
     - V1
     - V2
     - V3
     - H(-4)
   * - lane busy with the unit ahead
     - T+3
     - T+4
     - T+5
     - T+6
     - T+7
   * - idle lane
     - T+1
     - T+2
     - T+5
     - T+6
     - T+7

Write-to-read bypass
~~~~~~~~~~~~~~~~~~~~

RD reads the next-state value of every context register. A result in WR is
therefore seen by a slot in RD in the same cycle. Two slots of a lane touch
the same samples only at a distance of four slots or more: V0 and the next
H(-4) (columns -3 to -1, chroma column -1), and V2 and H4 (columns 5 to 7,
chroma column 7). At a distance of four the producer is in WR while the
consumer is in RD, and the bypass gives the consumer the filtered samples.
Every slot writes back its whole P and Q blocks. No other slot writes those
blocks while it is in flight, so a write-back never replaces a newer value.
The hand-off register also loads next-state values, so a tile can leave in
the cycle after its last write-back.

The read multiplexers of RD are AND-OR trees with one-hot selects, one
select bit for each context register that the operand can name. A luma P
operand has 33 such registers and a Q operand 25, and the four chroma
quarters have 26, 26, 13 and 17 of the 108 chroma registers. The sets are
worked out from the slot decode itself, over every slot, column and
component value. The selects are decoded from the slot in IS and
registered when the slot issues, so the schedule passes its IS values to
the context as well (``is_luma_issue``, ``is_luma_slot``,
``is_luma_column`` and the chroma equivalents with ``is_chroma_cr``). The
bypass match is registered in the same cycle. It compares the issued slot
with the slot that leaves S3, because that slot is in WR when the issued one
reaches RD. A matched operand has its register select cleared and the
write-register select set instead. A chroma quarter is compared only with
the result quarters whose sets share a register with its own, which are 6
of the 16 pairs.
In the order of slots the two P quarters never match the result's P
quarter of the same number, because slots four cycles apart differ in slot
number, and two chroma slots of different numbers name the same P register
only where one of them is H12 of unit column 0, which never issues.

The register numbers that WR writes are kept as write maps, one-hot
registers with a bit for every register in the set of the operand (one map
for P and one for Q in luma, one for each quarter in chroma). They are
decoded from the S3 tag as the write register loads and are cleared when no
result arrives, so every write enable and every bypass match of the tile
and edge ports is a single map bit.

The map bits of EA, EU and EL are kept as four more copies, one for each
40-bit slice of the edge port, in the same way as the edge port select
(copies of P for all three and of Q for EU, since no Q operand names EA or
EL). With a single flop for each, the bypass of all 160 bits and the
register's write enable were driven through a buffer chain, and the path
into ``tile_samples`` missed the clock by 54 ps after placement (run 14).
The original map bits keep only the write enables.

Context
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Registers
     - Size
     - Contents
   * - luma unit, U0 to U3
     - 4 x 16x8
     - the unit of each column in the current unit row
   * - luma above, A0 to A3
     - 4 x 16x4
     - rows 8j-4 to 8j-1 of each column after vertical filtering
   * - luma edge, EA, EU, EL
     - 3 x 4x4
     - columns 60 to 63 of the previous CTU: above, upper and lower half of
       the unit row
   * - luma corner
     - 4x4
     - rows 60 to 63, columns 60 to 63 of the CTU, kept for the next CTU
   * - chroma rows, R0 to R3
     - 4 x 32x2
     - the four tile rows of the current chroma unit row, shared by Cb and Cr
   * - chroma above, Cb and Cr
     - 2 x 32x2
     - rows 8j-2 and 8j-1 of each component
   * - chroma edge, CE0 to CE3
     - 4 x 4x2
     - columns 28 to 31 of the previous CTU beside R0 to R3
   * - chroma edge above, Cb and Cr
     - 2 x 4x2
     - columns 28 to 31 of the previous CTU, rows 8j-2 and 8j-1
   * - chroma corner, Cb and Cr
     - 2 x 4x2
     - rows 30 and 31, columns 28 to 31 of the CTU, kept for the next CTU

Rows 8j-4 to 8j-1 are final input to the y = 8j edge, because the y = 8j-8
edge writes rows 8j-11 to 8j-6 at most. When the pair of tiles of luma column
g has been handed over, the lower half of U(g) is copied into A(g), and in
the same way R3 is copied into the chroma above registers of its component
once the unit row's tiles have left. At the start of a CTU the above
registers are loaded from the line buffer.

The side data of the unit row (strength, QpY and offsets of every block) is
kept by the schedule. The QpY of the row above is taken when a unit starts,
before its own blocks replace it. For the first unit of each unit row the
schedule keeps the previous CTU's side data of the last unit's blocks (3,0)
and (3,1), one entry for each unit row and component, because H.265 takes
the offsets of a deferred segment from the slice that contains q0,0.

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
``2c + w/8``, so 240 of the 256 words of each SRAM are used. Each SRAM's
read data passes a one-hot multiplexer into the channel register, and the
context registers load it in the next cycle.

Between two CTUs the line buffer runs one program, one word a cycle, once
the previous CTU has no slot, record or flush left. It writes the previous
CTU's words 0 to 14, its word 15 as well if it ends a row, and the word 15 of
the CTU before it, whose columns 60 to 63 the previous CTU's x = 64 edges
have just filtered. It then reads word 15 of the CTU above-left and the next
CTU's words 0 to 14 (15 as well at a row end). Writes are skipped in the last
CTU row and reads in the first. Word 14 of the CTU above-left has already
been replaced by the left CTU's own word 14 at this point, so its chroma
columns 28 and 29 come from the tile store instead (see below). The
steps are decoded a cycle ahead into registers, and every access leaves
from registers in the cycle after its program step, so the SRAM pins and the
clock gates in the SRAM wrappers are driven by flops only. Each SRAM has its
own chip enable, write enable and address flops, which load only for its own
accesses and can be placed beside it. The program takes 37 cycles at most
and the next CTU's first beat waits for it.

The words to write are read from the context one step ahead of the program.
The store selects (``lb_store_word``, ``lb_store_left``) come from registers
and name the word of the next step, and the selected word and its QpY are
taken into a store register, which the write register copies at the step.
Between programs the selects rest on word 0, so the first word is read in
the cycle of ``lb_start``. The previous CTU has no slot, record, hand-off or
flush left by then, so its words are final.

Right-edge tile store
---------------------

The tile store holds the tiles of the previous CTU that wait for the next
CTU's left edge: 15 luma tiles of columns 48 to 63, 15 Cb and 15 Cr tiles,
and the tile of rows 60 to 63 (chroma rows 30 and 31) of the CTU above it.
A tile is stored with its body first and the four columns that the next CTU
still filters last, so that one or two words give those columns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stored bits
     - Luma tile
     - Chroma tile
   * - body
     - 479:0, columns 0 to 11, row by row
     - 559:0, columns 0 to 27, row by row
   * - edge
     - 639:480, columns 12 to 15, row by row
     - 639:560, columns 28 to 31, row by row

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tile
     - First word
     - Words
   * - luma tile row k of columns 48 to 63
     - 5k
     - 0 to 79
   * - Cb tile k
     - 80 + 5k
     - 80 to 159
   * - Cr tile k
     - 160 + 5k
     - 160 to 239
   * - luma, Cb and Cr tile of the CTU above
     - 240, 245, 250
     - 240 to 254

Word i of a tile holds stored bits 128i+127 to 128i. The tile of the CTU
above has words of its own because a CTU in the picture's last row also holds
its own tile 15 for the next CTU.

Read programs and flushes
~~~~~~~~~~~~~~~~~~~~~~~~~

For every unit row of a CTU with a left neighbour the store runs a read
program in stream order. It loads the held tiles that the unit row hands
over into the read-ahead buffers S0 to S3 and the raw columns 60 to 63
(chroma 28 to 31) into the edge registers. A program starts when the
previous CTU has flushed all its tiles, and each of its steps waits for its
buffer and for the edge registers to be free.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit row
     - Steps
   * - luma j
     - tile 2j-1 to S0 (not in the picture's first row at j = 0), tile 2j to
       S0 with its edge to EU, the edge of tile 2j+1 to EL (from the luma
       corner at j = 7, the whole tile to S2 in the picture's last unit row)
   * - chroma j
     - tile 4j-1 to S0 (at j = 0 its columns 28 and 29 also go to the edge
       above), tiles 4j, 4j+1 and 4j+2 to S1, S2 and S3 with their
       edges to CE0 to CE2, the edge of tile 4j+3 to CE3 (from the chroma
       corner in the CTU's last unit row); in the picture's last unit row
       tile 4j+3 follows into S2 once tile 4j+1 has left it

The program is counted as done before that last step, and the admission
waits for the count. Flushes come from the records of the last unit of each
unit row and move the tiles of the current CTU into the store. A flushed
tile holds the context's tile port for five cycles, one for each 128-bit
word, and each word is written in the cycle after its own. The whole tile is
taken into a 640-bit flush register in the cycle of its first word, and all
five words are written from that register, because a word multiplexer
behind the port's AND-OR tree missed the clock after placement. The flush
register is loaded only while the flush owns the port and stands at its
first word, so it never changes while a tile's words are being written.
A luma unit row flushes tiles 2j-1 and 2j of
column 3, and a chroma unit row tiles 4j-1 to 4j+2 of each component. In the
picture's last unit row the tiles 2j+1 and 4j+3 are flushed as well. The
registers of a flushed tile are released after its last word. Reads have
priority over flush writes on the store's single port. The select of the
tile port for a flush is taken from a register, which is loaded with the
record's next action while the current one finishes. A record that reaches
the head of the flush queue therefore waits one cycle before its first word.
The step fields and lane of the head record are registers as well, and so
are its current action (a one-hot step) and its later actions (a mask). They
are loaded from the queue's next pointers, and the select and the port
request are decoded from them instead of from the queue's read multiplexer.

Each lane of the flush queue holds one record at a time, although it has
four entries. The next luma unit in unit column 3 and the next chroma unit
in unit column 0 wait for the column or rows that the record's last action
releases, so a record has left the queue before the next one of its lane is
formed. The head lane is the luma lane whenever it holds a record, so a luma
record that arrived while a chroma record was at the head would take the
head over in the middle of its actions. This cannot happen, because a CTU's
chroma units follow its luma units and the next CTU starts only after its
boundary, which waits for ``flush_idle``.

The flush of chroma tile 4j+3 in the picture's last unit row writes the
words that the program's last step has yet to read for the previous CTU.
That step waits for S2, which is freed only when held tile 4j+1 has been
handed over, so a stall on ``tile_ready`` can hold it while the unit row's
last unit runs. The flush therefore waits while the program of its
component stands at that step. Without the wait the previous CTU's tile
would be overwritten, and a Cr flush would also mark the current CTU as
flushed, so the program would never again see its previous CTU flushed and
would stop.

The tile port select (``tile_select``) is one-hot over the 18 sources of
the port: luma above 0 to 3, upper halves 4 to 7, lower halves 8 to 11,
chroma above 12 and 13, chroma rows 14 to 17. The hand-off queue owns the
port for an emit action of a tile that is not held, and the flush gets it in
every other cycle. The queue decides the owner of the next cycle
(``tile_port_claim``) as it registers its next action. Its own select
register and the flush select register in the tile store are both one-hot
and hold zero while the other side owns the port, so ``tile_select`` is the
OR of the two and no owner flag reaches the AND-OR terms. The tile store
keeps a copy of the owner in a flop of its own, which enables its flush
register. Each select bit gates only its source's AND-OR terms. The bypass
matches of every source are computed from the write register alone, and
the select picks them up with the samples.

The hand-off select register is kept as sixteen equal copies and the flush
select register as eight, all loaded in the same cycle. Copy k of
``tile_select`` is the OR of hand-off copy k and flush copy k / 2, and it
drives one 40-bit slice of the port, which is row k mod 4 of luma block
k / 4 and chroma quarter k, so a select bit meets 40 AND-OR terms instead
of 640. With eight hand-off copies of 80 terms each, the path from the
select into ``tile_samples`` was 59.9 ps short after placement (run 21).
The edge port select (``edge_select``) is kept as four copies in the same
way, each driving 40 of the 160 bits of the edge port. A single register
of each was placed with the select fanned out through a buffer chain to the
whole port, and the tile port then missed the clock by up to 153 ps at the
slow corner. The copies carry the keep attribute, because synthesis would
otherwise merge equal registers. Their count can be checked in the
synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Register
     - Module
     - Copies
     - Bits each
   * - ``act_select``
     - tile collector
     - 16
     - 18
   * - ``flush_source``
     - tile store
     - 8
     - 18
   * - ``act_edge_select``
     - tile collector
     - 4
     - 4

The copies that flush actions order reach the context one cycle after the
action, also from a register. The release of the unit column or rows is not
delayed, because the next samples for them are written three cycles after
the release at the soonest.

Hand-off
--------

A slot that finishes tiles carries a record through the pipeline. The
record enters the hand-off queue or the flush queue in S3, so that its first
action can take place in the slot's WR cycle. The hand-off queue works
through the actions of its records in order, one action a cycle. Each lane
has eight queue entries. Because F counts 4 cycles for each queued tile and
no unit starts with F above its limit, the queues cannot fill during a long
stall on ``tile_ready``. Each lane also keeps its oldest record in a head
register, together with the tile port select, port claim and edge port
select of the record's first action, decoded as the record becomes the
head. The select registers therefore see only the lane multiplexer and not
the queue read and the action decode, which were 75.7 ps short after
placement (run 21). An emit action loads the tile output register when it
is empty or being emptied.
Tiles are therefore handed over in the order in which the schedule finishes
them, and tiles finished by one slot in the order below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Slot
     - Actions
   * - luma V1, last unit row
     - the lower tile of the left column (S2 and EL for column -1)
   * - luma H(-4)
     - the left column's tile from A, then from U, then the copy of its
       lower half into A (for column -1: S0 and EA, S1 and EU, then EL into
       EA)
   * - luma H12
     - tiles from A3 and U3, in the last unit row the lower tile, then the
       copy
   * - chroma V0, V1 at a left edge
     - held tile 4j+1 (S2, CE1), held tile 4j+2 (S3, CE2)
   * - chroma H(-4) at a left edge
     - held tiles 4j-1 (S0 and the edge above) and 4j (S1, CE0), in the last
       unit row tile 4j+3 (S2, CE3), then CE3 into the edge above
   * - chroma V3 (V2 if cut) at a row end
     - tile 4j+1 from R1
   * - chroma H12 at a row end
     - tiles 4j-1 and 4j, then 4j+2 and in the last unit row 4j+3, then R3
       into the above registers

A held tile is rebuilt from its read-ahead buffer with its last four columns
taken from the edge registers. The owner of a tile is the current CTU, its
left neighbour, the CTU above or the CTU above-left, and ``tile_ctu`` and
``tile_slot`` are computed from the current CTU's number and slot. The last
tile handed over for a CTU is its Cr tile 15, or in the picture's last CTU
row its last Cr tile, and that tile carries ``tile_closes_ctu``.

Admission
---------

``in_ready`` is registered and is forced low while ``rst_n`` is low. It is
computed for both outcomes of the current cycle, with and without an
accepted beat, and ``in_valid`` only selects between them. Bookkeeping that
is not read in the next cycle takes effect a cycle after the beat that
causes it, from registered flags, so that ``in_valid`` reaches few registers
and no adder:

* the CTU step of the position (column, row, rows of 8, CTU number and
  slot), and the opening and leaving of the CTU boundary, because
  ``in_ready`` is low in the cycle after a CTU's last block,
* a unit's tiles, its backlog update and its use of a held read program,
  because they are read again at the unit's last block at the soonest.

A beat that starts a unit is admitted when all of the following hold:

* the lane can take the unit,
* for a luma unit, its column's previous tiles have left and A has been
  refilled; for the first chroma unit of a unit row, R0 to R3 have been
  flushed or handed over,
* for the first unit of a unit row with a left neighbour, that row's read
  program is done,
* for the first unit of a CTU, the line-buffer program is done,
* the compressor backlog is within the unit's limit.

The backlog F is a forecast, in cycles, of when the compressor can take a
new tile. It counts down every cycle. When a unit starts, each of its tile
groups in turn sets F to the later of F and the group's hand-off cycle, plus
4 cycles a tile. F never falls below 4 cycles for each tile still queued
after the first, so a stall on ``tile_ready`` holds the input back. The
limits are the largest F with which every tile of the unit still reaches its
first write beat within 28 cycles. F has no term for the header unit, which
never holds the packer while ``wr_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Unit
     - Tile groups (hand-off cycle: tiles)
     - Limit
     - Pause
   * - luma, with a left column
     - 13: 2
     - 16
     -
   * - luma, last unit row
     - 10: 1, 13: 2
     - 12
     -
   * - luma, row end
     - 13: 2, 17: 2
     - 14
     -
   * - luma, row end, last unit row
     - 10: 1, 13: 2, 17: 3
     - 10
     - (3,0) at T+9
   * - chroma, left edge
     - 7: 1, 8: 1, 13: 2
     - 8
     -
   * - chroma, left edge, last unit row
     - 7: 1, 10: 1, 15: 3
     - 7
     - (0,1) at T+3
   * - chroma, left edge, cut
     - 7: 1, 11: 2
     - 12
     -
   * - chroma, row end
     - 13: 1, 18: 3
     - 15
     -
   * - chroma, row end, last unit row
     - 13: 1, 18: 4
     - 14
     - (3,1) at T+10
   * - chroma, row end, cut
     - 11: 1, 17: 2
     - 15
     -

In the picture's first unit row each group has one tile fewer where its tile
of the CTU above is missing, and the limits are higher. In the picture's last
unit row a unit finishes its lower tiles itself, so the compressor has more
work than cycles there. ``in_ready`` then pauses between the unit's blocks,
as the last column states: the block is not accepted before the given cycle
after block (0,0). The pause of the chroma left edge delays H(-4) by two
cycles and gives tile 4j+3 a later completing beat. The pauses of the row-end
units delay only the completing beat of the last tiles.

Latency
-------

Latency runs from the acceptance of a tile's completing beat to the
acceptance of its first write beat. The compressor takes a tile 8 cycles
before its first write beat and a new tile every 4 cycles. The header unit
adds no cycle to either, because with ``wr_ready`` high its merge queue has
room whenever the packer pushes, also where up to four CTUs close together
in the picture's last CTU row (back end, section Write-out). The figures
below count both filter passes and hold with the compressor free when the
unit starts.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Tile class
     - Completing beat, closing slot
     - Handed over
     - First write beat
   * - lone tile
     - any, H(-4)
     - 13
     - 21
   * - luma pair
     - next unit's (0,0), H(-4)
     - 13, 17
     - 21, 25
   * - luma pair with a held tile (read back)
     - next CTU's (0,0), H(-4)
     - 13, 17
     - 21, 25
   * - luma, last unit row
     - (0,1), V1; (0,0), H(-4)
     - 9; 14, 18
     - 17; 22, 26
   * - luma, row end
     - (0,0), H(-4); (3,0), H12
     - 13, 17; 15, 19
     - 21, 25; 23, 27
   * - luma, bottom-right
     - (0,1), (0,0); (3,0) at T+9, (3,1) at T+10, H12
     - 9, 14, 18; 13, 17, 20
     - 17, 22, 26; 21, 25, 28
   * - chroma three at a left edge (held)
     - (0,0), V0 and H(-4)
     - 7, 15, 19
     - 15, 23, 27
   * - chroma fourth tile at a left edge
     - (0,1), V1
     - 10
     - 18
   * - chroma five at a left edge, last unit row
     - (0,0); (0,1) at T+3
     - 7, 15, 19; 8, 20
     - 15, 23, 27; 16, 28
   * - chroma row end
     - (3,0), V3 and H12; (3,1), H12
     - 7, 12, 16; 19
     - 15, 20, 24; 27
   * - chroma bottom-right
     - (3,0); (3,1) at T+10
     - 7, 12, 16; 16, 20
     - 15, 20, 24; 24, 28

Cycles are counted from the completing beat of each tile. Where a group's
tiles have different completing beats, each figure is counted from the
tile's own beat.

Results
-------

The front end was run in a private harness that wires the six modules with
the filter datapath and the back end, feeds the case files' beats back to
back and checks every write beat against the model's expected writes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Picture
     - Writes matched
     - Worst tile latency
     - Cycles a CTU
     - Size
   * - small
     - 25 of 25
     - 22
     - 99
     - 64 x 8
   * - full
     - 643 of 643
     - 28
     - 686
     - 128 x 128
   * - partial
     - 606 of 606
     - 28
     - 449
     - 192 x 72
   * - reset
     - 680 of 680
     - 28
     - 758
     - 256 x 64
   * - strength
     - 1,261 of 1,261
     - 28
     - 785
     - 256 x 128
   * - natural
     - 2,484 of 2,484
     - 28
     - 834
     - 512 x 128
   * - wide
     - 18,927 of 18,927
     - 28
     - 663
     - 7,680 x 96

The cycles a CTU run from the first accepted beat to the picture's last write
beat and include the drain at the picture end. Fifteen more pictures of
other sizes (64 to 1,920 wide, 8 to 264 high, with three or four CTU rows,
single CTU columns, cut chroma units and strength 2 on most edges) also
matched every write. With random gaps of up to 40 cycles on ``in_valid`` and
random stalls of up to 80 cycles on ``wr_ready`` every write still matched.
The latency bound is not checked under stalls. In the classes that the
admission limits, the bound is met with no cycle to spare, and a register
added between the front end and the compressor would break it.

Clock gating
------------

Each module but ``dbf_input`` has its own coarse gate (``dbf_clock_gate``),
and the SRAMs of the line buffer and the tile store have theirs in their
wrappers, enabled by the access. A gate is open while its module has work
in flight, so
between the CTUs of a stream that leaves slots empty every front-end gate
is closed. Each enable is the OR of the direct terms below, which can bring
work to a closed module, and of a flop on the ungated clock that registers
the other terms, so that the gate stays open one cycle after them. All
gates are open while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Gate
     - Direct terms
     - Registered terms
   * - ``dbf_schedule``
     - ``beat_valid``, ``lb_qp_load``, ``picture_start``
     - ``beat_valid``, ``schedule_idle`` low
   * - ``dbf_context``
     - ``beat_valid``, ``lb_load_valid``, ``edge_load_valid``, a copy from
       the tile store
     - ``beat_valid``, ``schedule_idle`` or ``collect_idle`` low
   * - ``dbf_line_buffer``
     - ``lb_start``, ``picture_start``
     - ``lb_start``, a running program and the three cycles of its read
       path
   * - ``dbf_edge_store``
     - ``picture_start``
     - ``picture_start``, ``schedule_idle``, ``collect_idle`` or
       ``flush_idle`` low, a program step or read
   * - ``dbf_tile_collect``
     - ``picture_start``
     - ``schedule_idle`` or ``collect_idle`` low

``dbf_input`` runs on the ungated core clock, with only the fine gates
that synthesis puts on its register enables, so that a beat offered after a
quiet spell is taken in the cycle it arrives. A coarse gate opened from
``in_valid`` cannot meet its gating check, because the port's input delay
of 400 ps comes on top of the gate's early clock. Run 20 missed it by
363 ps after the tree was built. The input register loads while
``in_ready`` is high, which is harmless because every reader qualifies it
with ``beat_valid``. The context reads its own copy of ``beat_valid``
(``context_beat_valid``), so that neither copy's net spans the core. Flush
records, port claims and releases reach the tile
store and the collector only while the schedule or the collector is busy,
which is why the registered idle flags open those gates in time.

Unit testbench
--------------

``tb/unit/run_front.sh`` builds ``tb/unit/front_tb.sv`` with Verilator and
runs it. The bench wires the six modules and the filter datapath as the top
does and feeds the beats of a picture folder. Tiles are taken by a model of
the compressor that accepts a tile once it has been idle for 3 cycles. Every
tile handed over is compared with ``tests/cases/unit_front/<picture>.hex``,
which ``tb/unit/gen_front_vectors.py`` writes from the reference model. The
bench checks the samples, the CTU and index, the slot (the CTU number modulo
122), and that ``tile_closes_ctu`` is set on the last tile of each CTU and
on no other. Without stalls, a tile must be handed over at most 20 cycles
after its completing beat is accepted, which leaves 8 cycles of the 28 to
the compressor.

The default run takes small, full, partial, strength and natural back to
back, then partial and strength with random gaps on ``in_valid`` and random
stalls on ``tile_ready``, then strength and natural with ``tile_ready`` low
80% of the time and no gaps, then a core reset 700 cycles into full,
followed by full again. The two runs with 80% stalls start from seeds of
their own (33 and 9), with which a long stall meets the last unit row of a
chroma component. ``+picture=<name>`` runs one picture without stalls and
then with the loads of ``+stall_percent`` and ``+gap_percent`` (30% each by
default).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Picture
     - Tiles matched
     - Worst hand-off
     - Cycles a CTU
   * - small
     - 12 of 12
     - 14
     - 85
   * - full
     - 384 of 384
     - 20
     - 682
   * - partial
     - 324 of 324
     - 20
     - 443
   * - strength
     - 768 of 768
     - 20
     - 782
   * - natural
     - 1,536 of 1,536
     - 20
     - 832

Here the cycles a CTU run from ``picture_start`` to the last tile handed
over. The runs with stalls and the run after the reset also match every
tile. Note that the bench fails on a changed sample, a wrong CTU number, a
short vector file and an unreadable line, each of which was tried once. On
a tile store without the flush wait above, the two runs with 80% stalls
fail, strength on the samples of Cb tile 15 of CTU 5 and natural with a
stop at the start of CTU 11.

``tb/unit/run_flush_queue.sh`` proves by k-induction (SymbiYosys) that
``dbf_edge_store`` keeps the flush queue rules above when its inputs follow
them. A lane never holds two records, and the record behind the head is
never read from the queue into a valid head. The SRAM is left out of the
proof and the clock gate is taken as open, which it is while a record is
queued.

``tb/unit/run_chroma_bypass.sh`` proves by k-induction (SymbiYosys) on
``dbf_schedule`` alone that two chroma slots issued within four cycles of
each other in one picture differ in slot number, and that H12 issues only
in unit column 1. The proof assumes only that a unit starts when its lane
has space.
