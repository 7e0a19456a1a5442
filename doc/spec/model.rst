Reference model
===============

The reference model computes, from the input stream of one picture, every
sector that Modra-DBF writes and the completion beat of every tile, bit for bit
as the specification defines them. It is written in Python 3 with numpy and
serves as the expected side of the top-level testbench and of the unit
benches. It works on whole planes: all vertical segments of a component are
gathered into one array and filtered at once, then all horizontal segments
from that result, so a 7680x96 picture takes about 3 s.

============================ ==========================================================
file                         contents
============================ ==========================================================
``model/dbf_model.py``       filter, stream order, completion beats, tiles,
                             compression, decoder, headers and addresses
``model/case_files.py``      writing and reading of the case folders
``model/gen_cases.py``       synthetic pictures and side data, writes ``tests/cases``
``model/test_model.py``      self-test
============================ ==========================================================

Use
---

A picture is a ``Picture`` with three planes (luma, Cb, Cr) and, per component,
the side data that its 4x4 blocks carry (``bs_v``, ``bs_h``, ``qp``,
``beta_offset``, ``tc_offset``, one entry a block). ``make_picture`` builds one
from luma maps and derives the chroma blocks' side data from the co-located
luma blocks. ``case_files.read_case`` rebuilds a picture from a case folder, so
the model can be run on exactly what the bench drives.

=========================== ===============================================================
function                    result
=========================== ===============================================================
``run(picture)``            everything below in one ``Result``: filtered planes, tiles,
                            headers, writes, stream order, beat fields, segment decisions
``deblock(picture)``        filtered planes and the decision of every segment
                            (luma 0 off, 1 weak, 2 strong; chroma 1 filtered)
``stream_order(w, h)``      every beat as (component, block column, block row)
``completion_planes(...)``  completing beat of every sample
``split_tiles(...)``        samples of all 96 tiles of every CTU, with an inside mask
``encode_tiles(...)``       header and sector list of each tile
``decode_tile(...)``        samples of one tile from its header and sectors
=========================== ===============================================================

Every ``Tile`` of a result carries its CTU, index, final samples, header,
sectors, first sector address, completion beat, and the last beat that carries
one of its own samples. ``run`` decodes every tile it encodes and stops with an
error if the decoder does not return the filtered samples.

Interpretation
--------------

Where the specification leaves a detail open, the model does the following.

* A chroma block carries the strengths of luma block ``(2*bx, 2*by)``, the
  first luma segment of the co-located 16-sample edge, as H.265 takes
  ``bS[xD*SubWidthC][yD*SubHeightC]`` for a chroma segment. Its strengths are 0
  where its edge lies off the chroma 8x8 grid, although the co-located luma
  edge is on the luma grid.
* A chroma segment takes its strength from its own Q block's ``in_bs`` and
  QpP from its own P block's ``in_qp``, never from the luma blocks.
* For the completion beat, every segment on an 8-sample grid line inside the
  picture counts, including segments of strength 0 and chroma segments of
  strength 1. The picture's left and top edges have no segments.
* A raw tile's third sector holds code bits 512 to 639 in bits 127:0 and zeros
  above.

Stimulus
--------

The natural pictures start from a scene of slow gradients, soft-edged shapes,
texture under a smooth mask and Gaussian noise (sigma 1 in luma, 0.5 in
chroma, with chroma blurred once more). Each CTU is split by a quadtree into
coding units of 8 to 64, split where the luma is busy and at random otherwise,
and always where the unit crosses the picture bottom. A unit is intra with
probability 0.15 and gets a QpY of 30 plus a random step of at most 4. The
base is 34 in ``partial`` and 38 in ``small``, where half the units are intra. Every unit's samples get a small DC error to imitate a coarse
quantizer. Strengths follow the units: 2 on an edge with an intra unit on either
side, 1 on 35% of the other unit edges and on 20% of the transform edges inside
split inter units, 0 elsewhere. Slices are runs of CTUs in raster order, each
with its own offsets. ``wide`` has less texture and fewer coded edges, so that
its files compress well and most of its units are skipped.

Results
-------

The completion lag is the completion beat minus the last beat that carries one
of the tile's own samples. A tile completes in its own CTU, in the next CTU of
the row (its right neighbour's first blocks), or in the row below (across the
CTU's bottom edge).

.. list-table::
   :header-rows: 1

   * - picture
     - tiles (1 / 2 sectors / raw)
     - luma segments bS>0 (strong / weak)
     - chroma segments at bS 2
     - largest lag, own CTU
     - largest lag, next CTU
     - largest lag, row below
   * - natural
     - 1,536 (620 / 916 / 0)
     - 799 (245 / 448)
     - 302
     - 33
     - 385
     - 3,393
   * - wide
     - 17,280 (16,113 / 1,167 / 0)
     - 2,418 (1,731 / 477)
     - 774
     - 33
     - 385
     - 46,081
   * - full
     - 384 (133 / 251 / 0)
     - 315 (73 / 164)
     - 92
     - 33
     - 385
     - 1,089
   * - partial
     - 324 (54 / 270 / 0)
     - 303 (64 / 190)
     - 152
     - 33
     - 385
     - 945
   * - strength
     - 768 (299 / 461 / 8)
     - 1,952 (87 / 1,143)
     - 928
     - 33
     - 385
     - 1,857
   * - small
     - 12 (1 / 11 / 0)
     - 10 (0 / 5)
     - 4
     - 2
     - none
     - none
   * - reset
     - 384 (96 / 288 / 0)
     - 268 (48 / 178)
     - 62
     - 33
     - 385
     - none

Self-test
---------

``python3 model/test_model.py`` runs in about 6 s and exits with a non-zero
status on any failure. It needs the case folders in ``tests/cases``.

=========================== ===================================================================
test                        check
=========================== ===================================================================
thresholds                  beta and tC of hand-worked segments, a negative QpY, chroma mapping
luma and chroma segments    strong, weak, off and per-line off cases against values worked by
                            hand from the H.265 equations
picture                     the same segments placed in a 64x32 picture, P and Q blocks with
                            different offsets, a Cb horizontal edge with a picture QP offset
completion of ``small``     hand-worked completion beats of nine tiles
tile codes                  sectors of 64-bit, 80-bit, 256-bit and 260-bit tiles, and a raw tile
addresses                   wrap of tile and header addresses past 2^32
stream order                against a direct enumeration, for five picture sizes
filter                      against a scalar line-by-line filter on six of the pictures
completion                  against a scalar segment-by-segment rule on three pictures
every case                  files read back and rerun, each sector written once, every tile
                            decoded from the written sectors and compared with the filter
generator                   two pictures regenerated and compared with the files
wrong input                 one flipped bit in a tile sector, a header sector, a beat and a
                            completion beat, each of which must be reported
=========================== ===================================================================

The scalar filter is not run on ``wide``, because it takes too long in plain
Python. ``wide`` is covered by the read-back and decode check only.
