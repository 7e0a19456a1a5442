Modra-DBF specification
=======================

Modra-DBF is the in-loop deblocking filter and reference-frame compressor of the
HEVC Main10 decoder. It takes reconstructed 4x4 blocks from the reconstruction
stage, applies the H.265 deblocking filter at 10 bits, compresses every finished
64-sample tile without loss and writes tiles and tile headers to memory over a
256-bit write stream. It is one flat partition (``modra_dbf``) closed at 1.0 GHz
on ASAP7.

The filter follows "Five-Stage Pipeline Hardware Architecture Design for
Deblocking Filter in HEVC" (sections 2 and 3) and H.265 section 8.7.2, carried to
a bit depth of 10. The ports and registers are specified in the interface
manual. This manual gives the behaviour that the reference model, the RTL and
the testbench share, then the structure that meets the throughput and latency
targets.

Picture geometry
----------------

A picture is ``width`` luma samples wide and ``height`` luma rows high, in 4:2:0
at 10 bits. The width is a multiple of 64 from 64 to 7,680. The height is a
multiple of 8 from 8 to 4,320. The picture is divided into 64x64 coding tree
units (CTUs), ``ctu_columns = width / 64`` across and
``ctu_rows = ceil(height / 64)`` down. CTUs are numbered in raster order,
``n = r * ctu_columns + c``. A CTU of the bottom row holds
``rows8 = (height - 64 * r) / 8`` rows of 8 luma samples (1 to 8). Every other
CTU holds 8.

Input stream
------------

Order
~~~~~

Each beat of the input stream carries one 4x4 block of one component, its 16
samples and its side data. The blocks of a picture arrive CTU by CTU in raster
order. Inside a CTU the luma blocks come first, then the Cb blocks, then the Cr
blocks. Each component is sent in units of 16x8 samples (4x2 blocks), in
raster order of the units inside the CTU:

========== ================ ================== =========================
component  units across     unit rows          blocks a unit
========== ================ ================== =========================
luma       4                ``rows8``          8
Cb         2                ``ceil(rows8/2)``  8, or 4 in a cut unit row
Cr         2                ``ceil(rows8/2)``  8, or 4 in a cut unit row
========== ================ ================== =========================

The eight blocks of a unit arrive column by column. Block ``k`` (0 to 7) of a
unit lies in block column ``k >> 1`` and block row ``k & 1`` of the unit, so the
order is (0,0), (0,1), (1,0), (1,1), (2,0), (2,1), (3,0), (3,1). This order
delivers the six blocks that the unit's four vertical edge segments read after
six beats.

Where ``rows8`` is odd, the last chroma unit row of the CTU is cut by the picture
bottom after four chroma rows. Each unit of that row carries only its four real
blocks, which are its top row, in the order (0,0), (1,0), (2,0), (3,0).

A full CTU takes 384 beats (256 luma, 64 Cb, 64 Cr). A CTU with ``rows8`` rows
of 8 takes ``32 * rows8`` luma beats and ``8 * rows8`` beats of each chroma
component, ``48 * rows8`` in all.

Beat contents
~~~~~~~~~~~~~

================== ====== ====================================================
field              bits   meaning
================== ====== ====================================================
``in_data``        160    sample ``i`` of the block at bits ``10*i+9 : 10*i``,
                          with ``i = 4 * row + column`` inside the block
``in_bs_v``        2      boundary strength of the block's left edge (0, 1, 2)
``in_bs_h``        2      boundary strength of the block's top edge (0, 1, 2)
``in_qp``          7      QpY of the block, two's complement (-12 to 51)
``in_beta_offset`` 4      slice_beta_offset_div2 of the block's slice (-6 to 6)
``in_tc_offset``   4      slice_tc_offset_div2 of the block's slice (-6 to 6)
================== ====== ====================================================

A strength of 3 is treated as 2. The strength of a left edge is used only where
the edge lies on the 8x8 grid of its component (luma column a multiple of 8,
chroma column a multiple of 8) and is not the picture's left edge; the top
edge likewise. Elsewhere it is ignored. A chroma block at block position (x, y) carries the strengths of the luma
block at (2x, 2y), which is the first of the two luma segments beside its own
chroma segment, as H.265 takes it. It also carries the QpY of the co-located
luma 8x8 and the offsets of its slice. The four luma blocks of an 8x8 and its two
co-located chroma blocks carry the same ``in_qp``. The reconstruction stage
sets the strength to 0 on edges that are not to be filtered (slice or tile
boundaries with filtering across them disabled, or slices with deblocking
disabled).

Deblocking filter
-----------------

Edges and segments
~~~~~~~~~~~~~~~~~~

The filter is the one of H.265 section 8.7.2 with ``BitDepthY = BitDepthC = 10``
and ``ChromaArrayType = 1``. All vertical edges of the picture are filtered
first, from the reconstructed samples; the horizontal edges are then filtered
from the result. Since no two vertical edges read a sample that the other
writes, and likewise for horizontal edges, the order among edges of one
direction does not change the result.

A segment is four samples of one edge: four rows of a vertical edge or four
columns of a horizontal one. The filter works on segments.

============== ============== ============== ======================
component      edge grid      reads a side   writes a side (at most)
============== ============== ============== ======================
luma           8 samples      4              3
chroma         8 samples      2              1
============== ============== ============== ======================

The picture's left and top edges are not filtered, and a segment of
strength 0 leaves its samples unchanged. A chroma segment is
filtered only at strength 2; a luma segment at strength 1 or 2.

Parameters
~~~~~~~~~~

For a segment with P block ``P`` (left or above) and Q block ``Q``:

* ``qPL = (QpQ + QpP + 1) >> 1`` from the two blocks' ``in_qp``.
* Luma: ``Q = Clip3(0, 51, qPL + 2 * beta_offset)`` gives beta' from H.265
  table 8-12, and ``beta = beta' * 4``. ``Q = Clip3(0, 53, qPL + 2 * (bS - 1)
  + 2 * tc_offset)`` gives tC', and ``tC = tC' * 4``.
* Chroma: ``qPi = qPL + cQpPicOffset``, where ``cQpPicOffset`` is the picture's
  Cb or Cr QP offset register field. ``QpC`` follows H.265 table 8-10
  (``qPi`` below 30 is kept, 30 to 43 map through the table, above 43 it is
  ``qPi - 6``). ``Q = Clip3(0, 53, QpC + 2 + 2 * tc_offset)`` gives tC', and
  ``tC = tC' * 4``.
* ``beta_offset`` and ``tc_offset`` are those carried by the Q block.

Luma decisions and filters follow H.265 sections 8.7.2.5.3, 8.7.2.5.6 and
8.7.2.5.7 with these beta and tC, and with Clip1 to 0 to 1,023. Chroma follows
section 8.7.2.5.5.

Tiles
-----

The filtered picture is cut into tiles of 64 samples:

========== ============= ======================== ==========================================
component  tile size     tiles a CTU              tile index ``t``
========== ============= ======================== ==========================================
luma       16 x 4        64 (4 across, 16 down)   ``4 * k + i`` (row ``k``, column ``i``)
Cb         32 x 2        16 (1 across, 16 down)   ``64 + k``
Cr         32 x 2        16 (1 across, 16 down)   ``80 + k``
========== ============= ======================== ==========================================

A tile belongs to the CTU that contains it. Only tiles inside the picture are
written. Samples of a tile are numbered in raster order inside the tile:
sample ``s`` of a luma tile is at column ``s % 16``, row ``s / 16``; of a
chroma tile at column ``s % 32``, row ``s / 32``.

Compression format
------------------

Prediction and mapping
~~~~~~~~~~~~~~~~~~~~~~

Each sample ``x`` at column ``i`` and row ``j`` of the tile is predicted from its
neighbours inside the tile, ``a`` to the left, ``b`` above and ``c`` above left:

============================ =============================================
position                     prediction
============================ =============================================
``i = 0``, ``j = 0``         512
``j = 0``, ``i > 0``         ``a``
``i = 0``, ``j > 0``         ``b``
elsewhere                    median edge detector: ``min(a, b)`` if
                             ``c >= max(a, b)``, ``max(a, b)`` if
                             ``c <= min(a, b)``, otherwise ``a + b - c``
============================ =============================================

The residual ``d = x - prediction`` (-1,023 to 1,023) is mapped to
``z = 2 * d`` for ``d >= 0`` and ``z = -2 * d - 1`` otherwise, an 11-bit value
from 0 to 2,046.

Groups
~~~~~~

The 64 mapped residuals form 16 groups of four, group ``g`` holding samples
``4g`` to ``4g + 3``. A group's width ``w`` is the number of bits of its largest
``z`` (0 when all four are 0, up to 11). The group is coded as ``w`` in 4 bits
followed by the four values in ``w`` bits each, sample ``4g`` first. A group
takes ``4 + 4w`` bits, so a tile takes 64 to 768 bits.

Bits are packed from the least significant end: the tile's first bit (bit 0 of
group 0's width) is bit 0 of the tile's first sector, and bit ``b`` of the
tile's code lies at bit ``b % 256`` of sector ``b / 256``. A field's least
significant bit comes first. Bits after the code are 0.

Forms
~~~~~

A tile whose code takes at most 256 bits is written as one sector, one of at
most 512 bits as two. A longer tile is written raw: sample ``s`` at bits
``10*s + 9 : 10*s`` of a 640-bit code, padded with zeros to three sectors.

Tile headers
~~~~~~~~~~~~

Every tile has a 4-bit header:

====== ====================================================
code   tile
====== ====================================================
0      outside the picture, nothing written
1      compressed, one sector
2      compressed, two sectors
3      raw, three sectors
4-15   not used
====== ====================================================

A CTU's 96 headers are written as two sectors. Sector 0 holds the luma headers,
header ``t`` at bits ``4*t+3 : 4*t``. Sector 1 holds the chroma headers, header
``t`` at bits ``4*(t-64)+3 : 4*(t-64)``, and bits 255 to 128 are 0.

Addresses
~~~~~~~~~

The write address counts 32-byte sectors. Every tile owns a slot of three
sectors, and every CTU two header sectors:

====================================== ==============================================
sector                                 ``wr_addr``
====================================== ==============================================
tile ``t`` of CTU ``n``, sector ``s``  ``TILE_BASE + 3 * (96 * n + t) + s``
header sector ``h`` of CTU ``n``       ``HEADER_BASE + 2 * n + h``
====================================== ==============================================

Sums wrap at 2^32. Each sector of a picture is written exactly once. The
order of writes is not specified, except that the sectors of one tile are
written in ascending order.

Picture completion
~~~~~~~~~~~~~~~~~~

A picture is done when its last input beat has been accepted and its last
write beat has been accepted by the fabric. The done
event then sets the interrupt status.

Tile latency
------------

A tile's dependencies are complete at the input beat after which every sample
that its final values depend on has arrived, with its side data. Its latency is
the difference between the numbers of two core_clk cycles, the one in which
that beat is accepted and the one in which the tile's first sector is
accepted, with ``in_valid`` and ``wr_ready`` held high. It must not exceed 28 cycles for any tile.

The completing beat is defined by the dependencies of the filter alone, as the
reference model computes it. Segments of strength 0, and chroma segments
below strength 2, count like the others, because the design must read a
segment's strength before it knows that the segment leaves its samples
unchanged. Each sample starts with the index of the beat that
carries it. Every segment, whatever its strength, gives each sample that it may
write (three a side for luma, one for chroma) the largest index over the
samples that it reads (four a side for luma, two for chroma, on all four
lines). Vertical segments are applied first, then horizontal ones. A tile's
completing beat is the largest index over its samples.

RTL freeze
----------

The RTL is frozen at commit 8a3ac9f. A later change to ``rtl/`` must carry
its reason in its commit message, taken from a timing or sign-off report,
the design review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Commit
     - Change
     - Reason
   * - bf459ca
     - tile port and edge port selects kept as eight and four register
       copies, each driving one slice
     - run 13: every path that missed by more than 33 ps was the select
       fan-out (worst -153 ps)
   * - 2d414e4
     - context selects and write maps only for the registers that their
       operand can name, chroma bypass compares only for quarter pairs that
       can meet, edge-port map bits kept as four copies
     - run 14: the size check counted 156,136 logic cells against 150,000,
       and the write map into tile_samples missed by 53.8 ps
   * - 56fd911
     - flushed tile taken whole into a flush register, and the tile store's
       five words written from it
     - run 14: the select into the tile store's write register missed by
       66.5 ps (41 endpoints)
   * - 18608b7
     - luma QpP formed for each group of schedule slots from the unit alone,
       one candidate picked by the slot
     - run 14: is_luma_slot into held_qp_p missed by 50.4 ps
   * - 8a4411d
     - the tile collector's copy request taken straight from its action
       register
     - run 14: act_valid into the context's luma_above missed by 28.8 ps
   * - 6267fb5
     - the tile collector's queue flags registered from the next counts
     - placement of 8a4411d: queue_count into act_select missed by 43.0 ps
       (56 endpoints)
   * - 89d6aa5
     - coarse clock enables of ``dbf_config`` and the six front-end modules
       taken from their work in flight in place of ``busy`` and
       ``front_busy``
     - run 18's power ratios: 4K120 at 56.0% of full load against 40%,
       with these gates open in the three empty slots of each CTU
   * - 49dbaeb
     - edge parameters take luma or chroma as a parameter
     - the rtl check on the synthesized netlist: six register points behind
       a register without reset that loads a constant (held_chroma)
   * - fb609c2
     - ``dbf_input`` without a coarse gate, and a copy of ``beat_valid``
       for the context
     - run 20's tree stage: the input gate, opened from ``in_valid``,
       missed its gating check by 363 ps, and ``beat_valid`` into 2,832
       context registers missed by up to 95.7 ps at placement
   * - 83f79f8
     - the context's luma block and chroma quarter write selects registered
       one-hot in ``dbf_input`` with the beat
     - placement of run 24 (the RTL and flow of run 21): beat_comp into
       luma_unit missed by 81.6 ps (211 endpoints)
   * - de91fa3
     - the line buffer's store word sent to the context as four one-hot
       copies, one for each slice of the word multiplexer
     - placement of run 24: lb_store_word into store_register missed by
       23.6 ps
   * - 5015707
     - the luma RD selects and write hits kept as four copies, one for each
       40-bit slice
     - placement of run 24: luma_q_select into s1_q missed by 35.2 ps
   * - 3e65702
     - the tile store's flush head, its lane and its current action
       registered from the queue's next pointers
     - placement of run 24: flush_count into flush_port_select missed by
       66.0 ps (24 endpoints)
   * - 1684e48
     - the tile store keeps the CTU after the flushed one, so program_ready
       compares without a subtractor
     - placement of run 24: program_ctu into flush_port_select at -0.7 ps,
       the next start of that endpoint group
   * - 8ed2b35
     - the tile collector keeps each lane's oldest record in a head
       register, with the first action's port selects decoded as it
       becomes the head
     - placement of run 24: head_lane into act_select missed by 75.7 ps
       (112 endpoints)
   * - b11d172
     - the tile port select kept as sixteen copies, one for each 40-bit
       slice
     - placement of run 24 and release 1.0's sign-off: act_select into
       tile_samples missed by 59.9 ps placed and 65.7 ps signed off
   * - 539d5c9
     - held and context tiles joined into ``tile_samples`` by one AND-OR
     - the same path, whose 2:1 multiplexer has no single cell in the kit
   * - a51889c
     - an empty lane loads its head register in every cycle
     - the lane head register's enable, estimated 23.9 ps short with the
       unit synthesized alone
   * - 0819f47
     - the edge port select one-hot, and the context's edge word one AND-OR
       over its nine sources
     - placement of run 25: edge_select into tile_samples missed by
       161.7 ps (30 endpoints), the select decoded in the context
   * - 6e228c5
     - rows of packed arrays selected by a loop index, members of function
       results and members of two-dimensional array elements read through
       variables in the edge store, the input unit and the context, with no
       change of logic (each module proved equivalent to its previous
       version by Yosys)
     - the four-state check on the RTL: Icarus Verilog 13 stopped on these
       selects (release 1.1's known weaknesses)
   * - 038f0ba
     - ``busy`` and ``done_request`` of ``dbf_config`` masked with the core
       reset, and a start request counted in STATUS.BUSY only until it is
       acknowledged
     - the register unit testbench: at the first edge of a core reset, when
       it was an ``axi_clk`` edge, a START returned SLVERR and was lost,
       STATUS.BUSY read 1, and a done event not yet taken set DONE
   * - 875c8fc
     - the header unit takes a CTU's write-out into a dump buffer of two
       CTUs at the closing merge, so merges go on while header sectors wait
       for the write port (``dbf_header``, 285 flops more)
     - a failing test: a 128 x 80 noise picture at full rate (top
       testbench, stalls mode, no stalls or gaps) gave a tile latency of 31
       cycles at the picture's bottom-right CTU, where the merge queue,
       full of write-outs, held the packer

Chapters
--------

The structure that meets these rules is described in the following chapters.

.. toctree::
   :maxdepth: 1

   spec/performance
   spec/front_end
   spec/filter_datapath
   spec/back_end
   spec/control
   spec/floorplan
   spec/clock_tree
   spec/model
   spec/test_plan
   spec/checks
