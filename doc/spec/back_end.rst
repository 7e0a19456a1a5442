Back end
========

The back end takes finished tiles from the tile bus, compresses each one in
sixteen lanes, and writes its sectors and the header sectors of every CTU to
the write stream. It is made of four modules:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``dbf_compress``
     - tile store, median-edge prediction, zig-zag mapping, group widths,
       group codes and their offsets by prefix sum, tile fields and address
   * - ``dbf_pack``
     - 512-bit pack buffer, raw copy, finished tile and its sector output,
       hazards against the writer, header merge request
   * - ``dbf_header``
     - merge queue, header store (one ``fakeram7_256x256``), slot flags,
       header merge, dump buffer and header sector write-out
   * - ``dbf_writer``
     - arbitration, output register and skid buffer, ``wr_valid`` gating,
       ``back_idle``

A tile passes through the compressor as four chunks of 16 samples. Chunk
``c`` holds samples ``16c`` to ``16c + 15``, so a luma chunk is one row of
the tile and a chroma row takes two chunks. The chunks follow each other
through three register stages, S1 to S3, and are written into the pack
buffer in a fourth step. The tile's first sector is in the writer's output
register four cycles after its last chunk enters S1.

Compressor
----------

Tile store and first chunk
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_ready`` is high while the 640-bit tile store is empty. On a transfer
the whole tile is written into the store, and its chunk 0 is predicted in
the same cycle straight from ``tile_samples``. Chunk 0 is a first row in both
tile shapes, so its prediction is the left neighbour or 512 and needs no
median. Chunks 1 to 3 are then taken from the store in the next three cycles,
and the store is empty again four cycles after the transfer. The front end
drives the tile bus from flops (``dbf_tile_collect``), which this path
relies on.

If the pipeline is held (``advance`` low) when a tile arrives, the tile is
still taken into the store and all four chunks come from there once the hold
ends. The row selects of the store are one-hot flops, updated with the chunk
counter, because they fan out to all 16 lanes.

The store is read only for the current row. The chunks of a tile follow each
other through the stages without a gap, so when chunk ``c`` is predicted,
chunk ``c - 1`` is in S1, chunk ``c - 2`` in S2 and chunk ``c - 3`` in S3.
The row above is therefore the S1 samples in a luma tile and the S2 samples
in a chroma tile, whose rows are two chunks long. A one-hot pair of flops,
updated with the chunk counter like the row selects, chooses between them.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Work before the register
     - Register contents
   * - S1
     - row select from the store or the bus, neighbours ``a``, ``b`` and
       ``c`` of every lane, median edge prediction
     - 16 samples, 16 predictions
   * - S2
     - residual ``x - prediction`` in 11 bits, zig-zag mapping, width of
       each of the four groups
     - 16 mapped residuals, 4 widths, 16 samples
   * - S3
     - group codes, group offsets by prefix sum
     - 4 group codes of 48 bits, 4 offsets, end offset, 16 samples

Lane 0 needs neighbours outside its chunk in a chroma tile. Its left
neighbour in chunks 1 and 3 is sample 15 or 47, the last sample in S1, and
its upper-left neighbour in chunk 3 is sample 15, the last sample in S3.

The prediction is the median of ``a``, ``b`` and ``a + b - c``, which equals
the rule of the specification, ties included. It is chosen from the signs of
``c - a``, ``c - b`` and ``a - b``. When exactly one of ``c >= a`` and
``c >= b`` holds, the prediction is ``a + b - c``, formed as ``a - (c - b)``
in 10 bits, which is exact in that case. Otherwise it is ``a`` or ``b``.

The residual is taken modulo 2\ :sup:`11` and mapped as ``{d[9:0], 0} xor
(11 copies of d[10])``, which equals the mapping of the specification for
-1,023 to 1,023.

The tile fields (``t``, ``n``, slot and closing flag) are kept once a tile.
They are loaded from the store when chunk 3 leaves it, and the packer reads
them when it writes chunk 3, before the next tile's chunk 3 leaves the
store. ``chunk_address`` is summed from them as
``TILE_BASE + 256n + 32n + 2t + t``.

Group codes and offsets
~~~~~~~~~~~~~~~~~~~~~~~

A group takes ``4 + 4w`` bits, which is ``w + 1`` nibbles and at most 12, so
offsets are counted in nibbles. A whole tile takes at most 192 nibbles, which
fits 8 bits. Every value of a group is below 2\ :sup:`w`, so data bit ``k``
of a group code is bit ``k mod w`` of value ``k div w``. S3 builds each code
by selecting its 44 data bits with the decoded width, behind the 4-bit
width.
In parallel it adds the sizes of the chunk's groups in 6 bits and adds the
chunk's base, which is 0 for chunk 0 and the end offset of the chunk before
otherwise. That end offset is still in the S3 register when the next chunk
is in S2, so the running position is a register and the packer has no
running add.

The end offset of chunk 3 is the length of the whole code. At most 64
nibbles give one sector (header 1), at most 128 two (header 2), and a longer
code is stored raw (header 3).

Hold
~~~~

``advance`` comes from the packer. While it is low, the tile store, S1, S2
and S3 keep their contents. It is low only when S3 holds a chunk that the
packer cannot write yet, so a chunk never waits inside the compressor while
the packer is free.

Packer
------

Pack buffer
~~~~~~~~~~~

The pack buffer is 512 bits of flops, 128 nibbles, and holds the packed code
of one tile. A chunk spans at most 48 nibbles, so its group codes are placed
in a ring of 64 nibbles. Each group code is rotated by the low six bits of
its offset, first by 0 to 7 nibbles and then by 0 to 7 steps of 8 nibbles,
each step an AND-OR with a decoded select, and the four rotated codes are
ORed. Nibble ``k`` of the lower half takes ring nibble ``k``. Nibble
``64 + k`` of the upper half takes ring nibble ``k`` if ``k`` is below the
chunk's base and 0 otherwise, since it then lies 64 or more nibbles past the
base. Outside the chunk's code the ring holds zeros.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Chunk
     - Nibbles written
     - Bits of the raw copy written
   * - 0
     - 0 to 63, zeros after the code
     - 0 to 159
   * - 1
     - its base to 127, zeros after the code
     - 160 to 319
   * - 2
     - its base to 127, zeros after the code
     - 320 to 479
   * - 3
     - its base to 127, zeros after the code
     - 480 to 639

Each chunk writes over the zeros of the chunk before, and chunk 3 leaves
zeros above the code, so no nibble of an earlier tile is left in a sector
that is written. A chunk whose base is at or beyond nibble 128 belongs to a
raw tile and writes nothing, and the buffer is not read for raw tiles.

The raw copy keeps the 64 samples of the tile in order, sample ``s`` at bits
``10s + 9 : 10s``, which is the raw form of the specification. It is written
chunk by chunk with the pack buffer, from the samples carried through S1 to
S3, and not from the tile store. The store takes the next tile four cycles
after the one before, while a raw tile's sectors leave seven to nine cycles
after its transfer, and later under backpressure.

Finished tile
~~~~~~~~~~~~~

When chunk 3 is written, the tile becomes the finished tile: its sector
count, a sector counter and the address of sector 0 are registered, and the
packer offers sector 0 to the writer in the next cycle. Sector ``s`` is bits
``256s + 255 : 256s`` of the pack buffer, or of the raw copy for a raw tile,
whose sector 2 is bits 639 to 512 followed by zeros. The five sources are
selected by an AND-OR decoded from the sector counter and the raw flag. The
address is incremented for each sector, so the sectors of a tile leave in
ascending order.

The next tile's chunks are already arriving while the finished tile is
written, and each one may only overwrite sectors that the writer has taken.
``tile_sector_ready`` is a flop in the writer, so a sector offered while it
is high is taken in that cycle, and the check below looks only at flops.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Chunk
     - Written when the finished tile
   * - 0
     - has no sector 0 waiting, or sector 0 is taken in this cycle
   * - 1, 2
     - has no sector 0 or 1 waiting, or sector 1 is taken in this cycle
   * - 3
     - is gone, or its last sector is taken in this cycle, and the merge
       queue has room

Chunks 1 and 2 write up to nibble 127, into sector 1, which their check
covers. Chunk 0 stops at nibble 63 because sector 1 of the finished tile can
still be waiting when it is written.

Without backpressure a tile accepted four cycles after the one before
reaches each check in the cycle in which the sector it waits for is taken,
so the pipeline never holds.

Header merge request
~~~~~~~~~~~~~~~~~~~~

Writing chunk 3 also pushes a merge request with the header, ``t``, ``n``,
the slot and ``tile_closes_ctu`` into the header unit.

Header store
------------

Ring
~~~~

The header store keeps the headers of the CTUs that are still open in a ring
of 122 slots of two words, words ``2 slot`` and ``2 slot + 1`` (244 of the
256 words). The slot is ``tile_slot`` from the tile bus. Word 0 holds the 64
luma headers, header ``t`` at bits ``4t + 3 : 4t``. Word 1 holds the 32
chroma headers, header ``t`` at bits ``4(t - 64) + 3 : 4(t - 64)``, with bits
255 to 128 at 0. Each word is the header sector of the same number.

A flag per slot, in flops, says whether the slot has been written since it
was last cleared. The flags are cleared on ``picture_start`` and by reset. A
slot's flag is cleared again by the merge that closes its CTU, so a CTU that
reuses the slot 122 CTUs later starts from zeros. This matters when that CTU
has fewer tiles than the earlier one, as in a second CTU row cut short by the
picture bottom.

Sequencer
~~~~~~~~~

Merge requests wait in a queue of four entries and are served in order. Its
write and read pointers are one-hot, so the head is read through an AND-OR.
The SRAM has no write mask, so every merge reads the word first and writes it
back with one nibble replaced. The flag is looked up while the read data is
registered, to keep the flag multiplexer off the SRAM input path, so the
first merge of a slot also starts with a read. It then writes the word with
only its own header and zeros elsewhere, and clears the other word of the
slot. A merge of the tile that closes its CTU reads the other word while its
own is registered, and both words go to the dump buffer as the merged word
is written.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - State
     - SRAM access and action
     - Next
   * - IDLE
     - read the word of the queue head
     - MERGE_WAIT if the queue is not empty
   * - MERGE_WAIT
     - register the read word, look up the flag; for a closing tile, read
       the other word if the spare entry of the dump buffer is free
     - DUMP_HOLD if the tile closes its CTU and the spare entry is full,
       else MERGE_WRITE
   * - DUMP_HOLD
     - read the other word once the spare entry is free
     - MERGE_WRITE when the spare entry is free
   * - MERGE_WRITE
     - write the word with the header inserted, from zeros if the flag was
       clear; for a closing tile, load both words into the dump buffer and
       clear the flag, otherwise set it
     - CLEAR_OTHER if the flag was clear and the tile does not close its
       CTU, else IDLE
   * - CLEAR_OTHER
     - write zeros to the other word
     - IDLE

A merge takes three cycles, the first merge of a slot four, and the queue
entry is popped at its last cycle. A closing merge also takes three cycles
unless it waits in DUMP_HOLD. The write-out of a CTU is taken at the merge
of its closing tile, which the front end hands over last, so the dump buffer
holds all of the CTU's headers. Serving requests in order also keeps a
slot's write-out ahead of any merge of the CTU that reuses it. DUMP_HOLD
judges the spare entry from its flag alone, so ``header_sector_take`` does
not reach the SRAM enable, at the cost of one cycle in a wait.

Tiles outside the picture are never handed over, so their fields keep the
zeros of the first merge and are written as header 0. Bits 255 to 128 of
the chroma word are zero whenever it is written out, because the first merge
of the slot in the picture writes zeros there and a merge of a chroma tile
replaces only a nibble below 32. Every header is 0 to 3 and the other bits
of a written slot are zero, so the read register and the dump buffer keep
only the low two bits of each nibble, and the sectors carry zeros in the
high two.

Write-out
~~~~~~~~~

The dump buffer holds the header fields of two CTUs that wait for the
writer, the entry on offer and a spare entry. Each holds 128 bits of luma
fields, 64 bits of chroma fields and the CTU number. Header sector 0 is
offered from the luma fields. When it is taken the chroma fields move into
their place and sector 1 is offered, and when that is taken the spare entry
moves up. The sector data and the address sum therefore start at flops.
Header sector ``h`` of CTU ``n`` is at ``HEADER_BASE + {n, h}``, since
``2n`` is even.

The header unit must never hold the packer while ``wr_ready`` is high,
because the latency of the picture's last unit row has no cycle to spare.
The packer is held only when the queue is full as it pushes. Requests are
pushed at least 4 cycles apart, so that needs a request still queued 16
cycles after its own push. The time a request stays queued is bounded as
follows:

* The packer pushes at most one request every 4 cycles, one for each
  chunk 3.
* With ``wr_ready`` high, a tile's sectors leave on consecutive cycles and
  the next tile's first sector at least 4 cycles after this tile's first, so
  tile sectors fill at most 3 of any 4 consecutive cycles. A header sector
  on offer is therefore taken within 4 cycles, and a dump entry leaves
  within 8 cycles of being offered.
* A CTU is closed by the last of its tiles handed over, a Cr tile. During
  the hand-over of one CTU at most four CTUs close: the CTU above-left, in
  the picture's last CTU row the left neighbour, in the last CTU column the
  CTU above, and in the picture's last CTU the CTU itself. The next closing
  comes after the luma and Cb tiles handed over with the next CTU, at least
  10 in a picture 8 rows high.

A closing merge waits only while two earlier write-outs are still in the
buffer. With four closing requests back to back and the buffer empty, the
third waits at most 2 cycles in DUMP_HOLD and the fourth at most 5, so no
request stays queued more than 9 cycles after its push. The four entries
leave within 32 cycles of the first one's load, before the next closing
request, which comes at least 14 requests (56 cycles) after the first. When
the packer pushes, at most two earlier requests are therefore queued, and
``merge_ready`` is high. Under backpressure the write-outs can fill both
entries and the queue, and the packer then waits for ``merge_ready``.

Writer
------

Arbitration and output
~~~~~~~~~~~~~~~~~~~~~~

The writer offers one sector a cycle to the write stream. A tile sector
always wins over a header sector, since the tile sectors carry the latency
bound. The writer's output register drives ``wr_addr`` and ``wr_data``
directly. Behind it a skid buffer of one sector takes the offer when the
output register is full and ``wr_ready`` is low, so both ``tile_sector_ready``
and ``header_sector_take`` depend only on the skid buffer's flag, and
``wr_ready`` reaches only the writer's own enables. ``wr_valid`` is the
output register's valid flop ANDed with ``rst_n``.

Addresses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Computed
   * - chunk 3 written
     - ``TILE_BASE + 256n + 32n + 2t + t``, modulo 2\ :sup:`32`, from the
       tile fields, registered as the finished tile's address
   * - each tile sector taken
     - the finished tile's address plus 1
   * - DUMP_SEND0 and DUMP_SEND1
     - ``HEADER_BASE + {n, h}``, modulo 2\ :sup:`32`

Idle
~~~~

``back_idle`` is high when no tile is offered on the tile bus, the tile
store and S1 to S3 are empty, no finished tile waits, the merge queue is
empty, the sequencer is in IDLE, the dump buffer is empty, and the output
register and the skid buffer are empty. A tile offered on the bus counts as work, so ``back_idle`` is low
in the cycle of the last hand-over.

Latency and rate
----------------

Cycle ``A`` is the cycle of the transfer on the tile bus, with the store
empty and ``wr_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - A
     - transfer, chunk 0 predicted from the bus, tile written into the store
   * - A+1 to A+3
     - chunks 1 to 3 predicted from the store, chunk 0 in S2 and S3
   * - A+3 to A+6
     - chunks 0 to 3 written into the pack buffer; ``tile_ready`` is high
       again at A+4
   * - A+7
     - sector 0 taken into the output register
   * - A+8
     - first write beat

The back end takes a tile every four cycles and writes its first sector
exactly 8 cycles after the transfer, which is its share of the tile latency
of 28 cycles. The sectors of a tile leave on consecutive cycles, so three
sectors of a raw tile and the first of the next tile never meet. Header
sectors take only cycles that no tile sector wants, and the merge queue
never holds the packer while ``wr_ready`` is high (section Write-out), so
the 8 cycles hold whatever the header unit is doing.

Clock gating
------------

Each module has its own coarse gate (``dbf_clock_gate``), and the header SRAM
has the gate in its wrapper, enabled by the SRAM access. The enables are ORs
of flops and of ``tile_valid``, which the front end drives from a flop. All
gates are on while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - On when
   * - ``dbf_compress``
     - ``tile_valid``, tile store not empty, S1, S2 or S3 valid
   * - ``dbf_pack``
     - S3 valid, finished tile waiting
   * - ``dbf_header``
     - ``picture_start``, S3 holds a chunk 3, queue not empty, sequencer
       not in IDLE, dump buffer not empty
   * - ``dbf_writer``
     - tile or header sector offered, output register or skid buffer full

Data registers load only with valid data, so an idle datapath keeps its
last values.

Internal buses
--------------

The tile bus, the write port, ``picture_start``, ``tile_base``,
``header_base`` and ``back_idle`` are as the top level connects them. The
back end's own buses are listed here.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 48

   * - Signal
     - Bits
     - From
     - Meaning
   * - ``chunk_valid``
     - 1
     - ``dbf_compress``
     - S3 holds a chunk
   * - ``chunk_number``
     - 2
     - ``dbf_compress``
     - chunk ``c``
   * - ``chunk_codes``
     - 192
     - ``dbf_compress``
     - group code ``g`` at bits ``48g + 47 : 48g``
   * - ``chunk_offsets``
     - 32
     - ``dbf_compress``
     - nibble offset of group ``g`` at bits ``8g + 7 : 8g``
   * - ``chunk_end``
     - 8
     - ``dbf_compress``
     - nibble after the chunk's last group
   * - ``chunk_samples``
     - 160
     - ``dbf_compress``
     - the chunk's samples, for the raw copy
   * - ``chunk_address``
     - 32
     - ``dbf_compress``
     - address of the tile's sector 0, valid with chunk 3
   * - ``chunk_index``, ``chunk_ctu``, ``chunk_slot``, ``chunk_closes_ctu``
     - 7, 13, 7, 1
     - ``dbf_compress``
     - tile fields from the tile bus, valid with chunk 3
   * - ``advance``
     - 1
     - ``dbf_pack``
     - compressor stages may move
   * - ``tile_sector_valid``, ``tile_sector_data``, ``tile_sector_address``
     - 1, 256, 32
     - ``dbf_pack``
     - sector of the finished tile
   * - ``tile_sector_ready``
     - 1
     - ``dbf_writer``
     - skid buffer empty, an offered sector is taken
   * - ``merge_valid``
     - 1
     - ``dbf_pack``
     - merge request, in the cycle chunk 3 is written
   * - ``merge_index``, ``merge_ctu``, ``merge_slot``, ``merge_closes_ctu``, ``merge_header``
     - 7, 13, 7, 1, 2
     - ``dbf_pack``
     - ``t``, ``n``, slot, closing tile, header code
   * - ``merge_pending``
     - 1
     - ``dbf_pack``
     - S3 holds a chunk 3 (gate enable)
   * - ``merge_ready``
     - 1
     - ``dbf_header``
     - merge queue not full
   * - ``header_sector_valid``, ``header_sector_data``, ``header_sector_address``
     - 1, 256, 32
     - ``dbf_header``
     - header sector offered
   * - ``header_sector_take``
     - 1
     - ``dbf_writer``
     - header sector taken in this cycle
   * - ``compress_idle``, ``pack_idle``, ``header_idle``
     - 1 each
     - each module
     - inputs of ``back_idle`` in ``dbf_writer``

Unit testbench
--------------

``tb/unit/back_end_tb.sv`` connects the four modules as the top level does
and drives the tile bus from case files in ``tests/cases/unit_back_end/``.
``tb/unit/back_end_vectors.py`` writes them from fixed seeds with the
compression, address and header functions of ``model/dbf_model.py``, and
imitates the front end's order: a CTU's right-edge tiles are handed over
with the next CTU, and the bottom row of its tiles with the CTU below and to
the right, after that CTU's upper half. At a width of 120 CTUs this keeps 122
CTUs open at once.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Case
     - Tiles
     - Writes
     - Content
   * - latency
     - 288
     - 638
     - three whole CTUs, smooth and noisy, all three forms
   * - ring
     - 12,960
     - 21,914
     - a 7,680 x 72 picture: 120 CTUs of 96 tiles, then 120 CTUs of 12 tiles
       on the reused slots; 723 raw tiles
   * - small
     - 12
     - 22
     - a 64 x 8 picture on slot 0 after the ring
   * - forms
     - 124
     - 269
     - code lengths of exactly 64, 68, 252, 256, 260, 508, 512, 516, 640
       and 768 bits, checkerboards of 0 and 1,023, CTUs 8,159, 4,000 and
       8,158, ``TILE_BASE`` 0xFFFFFF00 and ``HEADER_BASE`` 0xFFFFFFFF
   * - closing
     - 48
     - 240
     - CTUs 300 to 347 of one raw tile each, at a random index, so every
       merge is the first of its slot and closes its CTU

One run plays the cases in the order below, each started by
``picture_start``. Every write beat is looked up by address and compared with
the model, and each expected sector must be written exactly once, tile
sectors in ascending order. When ``back_idle`` rises every expected write
must have been seen. Further checks: ``wr_addr`` and ``wr_data`` hold while
``wr_valid`` is high and ``wr_ready`` low, and ``wr_valid`` and
``tile_ready`` are low in reset. In the runs without backpressure each tile's
first write beat must come at most 8 cycles after its transfer, and a tile
must be taken exactly 4 cycles after the one before while ``tile_valid``
stays high. After reset, ``wr_valid``, ``tile_ready``, ``back_idle``,
``advance``, both sector valids and ``merge_ready`` must never be unknown,
which only a four-state simulator can show.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Traffic
   * - latency
     - first CTU one tile at a time after ``back_idle``, then back to back,
       ``wr_ready`` high
   * - ring
     - back to back, ``wr_ready`` high
   * - small
     - random gaps, ``wr_ready`` low 30% of the time in runs of up to 6
   * - ring
     - as small
   * - forms
     - ``wr_ready`` low 60% of the time
   * - closing
     - as forms
   * - forms, 70 tiles
     - as small, then a reset of 4 cycles with writes under way
   * - small
     - as small, on the slots left by the reset

The closing run writes out a CTU at every merge, so the dump buffer fills,
merges wait in DUMP_HOLD and the full merge queue holds the packer. The run
takes 116,600 cycles (1 second of Verilator) and ends with
``BENCH PASS``. It also passes on Icarus Verilog 13 (``iverilog -g2012``,
the same files), where the whole run takes about four minutes and
``+short`` leaves out both ring runs.
Results of the Verilator run with ``+seed=1``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - first write beat after transfer, 13,248 tiles without backpressure
     - 8 cycles for every tile
   * - transfer intervals checked at 4 cycles
     - 13,151
   * - cycles with ``wr_valid`` high and ``wr_ready`` low
     - 15,703
   * - errors
     - 0

Seeds 2 to 12 pass as well. ``+corrupt=17`` alters one expected sector of
the first case, and the run then fails on that address. Under Icarus a copy
of ``dbf_pack`` whose ``finished_valid`` has no reset fails the check for
unknown outputs from the first cycle after reset. The bench was also run
against altered copies of the RTL and failed on each of these:

- no re-arm at write-out, no clear of the other word, no first-merge
  detection
- the chunk 0 check removed, the chunk 1 check without the same-cycle take,
  the merge queue check removed, chunk 0 writing past nibble 63
- a raw threshold of fewer than 128 nibbles, widths capped at 10
- header sectors winning over tile sectors, an output register that ignores
  ``wr_ready``, ``back_idle`` that ignores the output register
- a swapped median, a wrong chroma left neighbour, a wrong chroma upper-left
  neighbour
- an address of ``95n + t``, tile fields loaded when chunk 1 leaves the
  store
- upper-half nibbles 64 or more past the base left unzeroed, a coarse
  rotation step one nibble long

The first group and the merge queue check were run again on the header unit
with its dump buffer, and each copy failed. The copy without the merge queue
check fails only in the closing run, because the other runs no longer fill
the queue.

Removing the flag clear on ``picture_start`` is not detected and cannot be:
a finished picture has re-armed every flag it set, and a reset clears them
all.

The bench needs simulation models of ``fakeram7_256x256`` and
``ICGx2_ASAP7_75t_L``, which are copied from the PDK into ``build/back/`` at
run time: the SRAM model with its write made a plain store instead of an OR
with the old word and its specify block removed, and the ``ICGx1_ASAP7_75t_R``
model with its latch primitive, renamed. From the repository root:

.. code-block:: sh

   python3 tb/unit/back_end_vectors.py
   V=$FLOW_HOME/platforms/asap7/verilog; M=build/back/models; mkdir -p $M
   sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^   specify/,/^   endspecify/d' \
       $V/fakeram7_256x256.v > $M/fakeram7_256x256.v
   S=$V/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   { sed -n '/^`ifdef _udp_def_altos_latch_/,/^`endif/p' $S
     sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' $S | sed 's/ICGx1_ASAP7_75t_R/ICGx2_ASAP7_75t_L/'
   } > $M/icg.v
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
       --top-module back_end_tb -Mdir build/back/obj tb/unit/back_end_tb.sv \
       rtl/dbf_compress.sv rtl/dbf_pack.sv rtl/dbf_header.sv rtl/dbf_writer.sv \
       rtl/dbf_clock_gate.sv rtl/dbf_sram_256x256.sv $M/fakeram7_256x256.v $M/icg.v
   build/back/obj/Vback_end_tb +seed=1

Synthesis estimate
------------------

Each module was mapped alone with Yosys to the ASAP7 LVT cells at the SS
corner, in two ways, so the figures are estimates. The first is ``read_slang``,
``synth`` and ABC with a 1,000 ps target, which maps every register enable
to a multiplexer in front of the flop. The second follows the flow's script:
Kogge-Stone adders, ``clockgate`` for every enable of four or more flops, and
ABC with the speed script. Flops are counted as mapped, without scan.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 12 14 34

   * - Module
     - Cells
     - Flops
     - Area (um2)
     - Cells, flow script
     - Largest parts
   * - ``dbf_compress``
     - 9,682
     - 1,778
     - 1,514
     - 8,473
     - tile store, S1 to S3 registers, prediction
   * - ``dbf_pack``
     - 6,984
     - 1,189
     - 1,075
     - 6,856
     - raw copy, pack buffer, group rotation
   * - ``dbf_header``
     - 2,495
     - 514
     - 374
     - 2,059
     - read register, 122 flags (SRAM not counted)
   * - ``dbf_writer``
     - 2,613
     - 578
     - 406
     - 1,875
     - output register, skid buffer
   * - total
     - 21,774
     - 4,059
     - 3,369
     - 19,263
     -

The table was made before the dump buffer. Mapped the first way with the
buffer (commit 875c8fc), ``dbf_header`` has 799 flops in place of 514,
3,931 cells in place of 2,816 and 518.0 um2 in place of 346.8 um2, both
versions mapped by the same script (``dfflibmap`` and ``abc -D 1000`` after
``synth``), whose counts differ from the table's. The dump buffer takes
413 flops, and the read register gives back 128.

Most of the flops hold samples. A tile is in the store from its transfer
until the next tile arrives, four cycles later at the earliest, and its
samples must stay until its raw sectors are taken, seven to nine cycles
after the transfer. The samples in S1 to S3 and the raw copy carry them over
that gap, and the pack buffer holds the code until the raw decision at
chunk 3.

The netlists of the flow script were placed alone with OpenROAD (global
placement, ``repair_design``, ``repair_timing``, ideal clocks, no
uncertainty, 150 ps on ports). Each module meets a 900 ps period. The longest
paths in ``dbf_compress`` are the S1 prediction, from the row and shape
selects to the prediction register, and the ``chunk_address`` sum. The
packer's longest path, through the group rotation into the pack buffer, has
about 250 ps left at 900 ps, and the header unit's, through the queue head
and the header address sum, about 230 ps. These runs are no sign-off: the full flow
times the module in place, with the clock tree, parasitics and the 30 ps
uncertainty.
