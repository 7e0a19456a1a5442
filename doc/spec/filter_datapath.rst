Filter datapath
===============

The filter datapath applies the H.265 deblocking decisions and filters
(H.265 sections 8.7.2.5.3 to 8.7.2.5.7) to one luma and one chroma segment
a cycle at a bit depth of 10. It is made of three modules, each instantiated
once for luma and once for chroma by the front end:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``dbf_edge_params``
     - input register, qPL, chroma QP mapping, beta and tC tables, 10-bit
       scaling
   * - ``dbf_luma_filter``
     - luma decisions (dE, dEp, dEq), strong and weak filters, stages S1 to S3
   * - ``dbf_chroma_filter``
     - chroma filter at strength 2, stages S1 to S3

The stages follow the five-stage pipeline of "Five-Stage Pipeline Hardware
Architecture Design for Deblocking Filter in HEVC" (section 3.3). RD and WR
belong to the front end. ``dbf_edge_params`` registers the side data of a
slot at the end of IS and works out beta and tC during RD, so they reach the
filter's S1 registers together with the samples. Inside the filters
the work is split differently from the paper. S1 forms sums of the raw
samples, S2 takes every decision and every clipped change, and S3 applies the
changes and selects the results. All candidate results (strong, weak with and
without the second samples, unfiltered) are computed side by side and are
selected in S3.

Edge parameters
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Meaning
   * - ``clk``
     - 1
     - core clock
   * - ``enable``
     - 1
     - the inputs are registered at the next edge
   * - ``bs``
     - 2
     - boundary strength, 3 is taken as 2
   * - ``qp_p``, ``qp_q``
     - 7 each
     - QpY of the P and Q blocks, two's complement
   * - ``beta_offset``, ``tc_offset``
     - 4 each
     - slice_beta_offset_div2 and slice_tc_offset_div2 of the Q block, two's
       complement
   * - ``chroma_qp_offset``
     - 5
     - cQpPicOffset of the component, two's complement, unused for luma
   * - ``beta``
     - 9
     - beta' times 4, from the registered inputs
   * - ``tc``
     - 7
     - tC' times 4, from the registered inputs
   * - ``filter_on``
     - 1
     - luma ``bs != 0``, chroma ``bs >= 2``, from the registered inputs

The parameter ``CHROMA`` selects the chroma tables (1) or the luma tables
(0). It is a parameter rather than a port because each instance serves one
component, and a port held at a constant would leave a register without
reset that loads a constant, which the register-level equivalence check
cannot pair with the RTL. The outputs follow the inputs taken at the last
edge with ``enable`` high, a cycle later, and hold while ``enable`` is low.
The module has no reset. The
register sits at the inputs because the front end selects the side data
through a multiplexer, while the filters take beta and tC straight into
their S1 registers, so the tables have the whole RD cycle. Every
index is half of ``qp_p + qp_q + 1`` plus even terms, so each index is formed
as one sum of the inputs and halved at the end:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Value
   * - beta'
     - ``Clip3(0, 51, (qp_p + qp_q + 1 + 4 beta_offset) >> 1)``
   * - luma tC'
     - ``Clip3(0, 53, (qp_p + qp_q + 1 + 4 tc_offset + 4 [bs >= 2]) >> 1)``
   * - chroma tC'
     - ``Clip3(0, 53, QpC + 2 + 2 tc_offset)`` with
       ``qPi = (qp_p + qp_q + 1 + 2 chroma_qp_offset) >> 1``

For strength 0 the luma tC is that of strength 1, and ``filter_on`` is low.
The chroma ``beta`` output follows the luma rule and is not used. The full
encodable input ranges are handled, and indices outside the tables saturate
through the clips.

QpC (H.265 table 8-10) is ``qPi`` below 30 and ``qPi - 6`` above 43. In
between, four candidate indices are summed in parallel, one for each piece
of the mapping, and three range tests on ``qPi`` select one:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - qPi
     - QpC
     - Chroma index before the clip
   * - below 30
     - qPi
     - ``(qp_p + qp_q + 2 chroma_qp_offset + 4 tc_offset + 5) >> 1``
   * - 30 to 33
     - qPi - 1
     - ``(qp_p + qp_q + 2 chroma_qp_offset + 4 tc_offset + 3) >> 1``
   * - 34 to 43
     - 16 + (qPi >> 1)
     - ``(qp_p + qp_q + 2 chroma_qp_offset + 8 tc_offset + 73) >> 2``
   * - above 43
     - qPi - 6
     - ``(qp_p + qp_q + 2 chroma_qp_offset + 4 tc_offset - 7) >> 1``

The tables of H.265 table 8-12 are typed into the module as below. beta' is
0 for Q below 16, ``Q - 10`` from 16 to 28 and ``2 Q - 38`` from 29 to 51.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Q
     - tC'
     - Q
     - tC'
   * - 0 to 17
     - 0
     - 45
     - 10
   * - 18 to 26
     - 1
     - 46
     - 11
   * - 27 to 30
     - 2
     - 47
     - 13
   * - 31 to 34
     - 3
     - 48
     - 14
   * - 35 to 37
     - 4
     - 49
     - 16
   * - 38, 39
     - 5
     - 50
     - 18
   * - 40, 41
     - 6
     - 51
     - 20
   * - 42
     - 7
     - 52
     - 22
   * - 43
     - 8
     - 53
     - 24
   * - 44
     - 9
     -
     -

At a bit depth of 10 the outputs are ``beta = 4 beta'`` (0 to 256) and
``tc = 4 tC'`` (0 to 96). Both are therefore multiples of 4.

Luma filter
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - 1 each
     - core clock, synchronous reset of the valid bits, clock-gate test enable
   * - ``in_valid``, ``in_tag``
     - 1, ``TAG_WIDTH``
     - a segment is taken at the edge that ends the cycle, with its tag
   * - ``p_in``, ``q_in``
     - 160 each
     - sample k (0 nearest the edge) of line l at bits ``10(4l+k)+9 : 10(4l+k)``
   * - ``beta``, ``tc``, ``filter_on``
     - 9, 7, 1
     - from ``dbf_edge_params``, taken with the samples
   * - ``out_valid``, ``out_tag``
     - 1, ``TAG_WIDTH``
     - the segment is on ``p_out`` and ``q_out`` in this cycle
   * - ``p_out``, ``q_out``
     - 160 each
     - filtered samples in the input layout, p3 and q3 unchanged

A segment presented in cycle T is on the outputs in cycle T+3, one segment
every cycle with no stall. ``out_valid`` and ``out_tag`` come from flops.
``p_out`` and ``q_out`` are the S3 selection after the S3 registers, so the
front end must register them (its WR stage) before further logic. Each
register stage loads only when the stage before it holds a segment, so the
outputs hold their last values while ``out_valid`` is low. ``tc[1:0]`` is
ignored because tC is a multiple of 4, and the clip tests of the second
samples rely on it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Work before the register
     - Register contents
   * - S1
     - Every line has the weak delta ``(9 (q0 - p0) - 3 (q1 - p1) + 8) >> 4``
       before its clip, the second-sample base
       ``b = ((p2 + p0 + 1) >> 1) - p1``, and the strong sums
       ``p1 + p0 + q0``, ``p2 + q1`` and ``2 p3 + 3 p2``, each also for q.
       Lines 0 and 3 have the second differences and ``|p3 - p0|``,
       ``|q0 - q3|`` and ``|p0 - q0|``. The thresholds are
       ``(5 tC + 1) >> 1``, ``10 tC``, ``(beta + (beta >> 1)) >> 3`` and
       ``-tC``.
     - samples, line terms, decision terms, thresholds, tag
   * - S2
     - The decisions are ``d < beta``, dSam of lines 0 and 3, dEp and dEq.
       Every line has its weak delta with the range tests against tC and
       10 tC, the clipped delta, the second-sample change for the range of
       delta clipped to ``tC >> 1``, and the six strong moves clipped to
       ``2 tC``.
     - samples, 4 clipped deltas, 8 second-sample changes, 24 strong moves,
       decision bits, tag
   * - S3
     - Strong values are ``old + move``, weak values are clipped to 0 to
       1,023. The segment decision, the line decision
       (``|delta| < 10 tC``), dEp and dEq select the results.
     - none (outputs)

The weak delta leaves S1 as one 11-bit value, so every test on it in S2 is
a compare of 12 bits against tC, ``10 tC`` or ``-tC``, and the second-sample
change ``(b + delta) >> 1`` is a sum of ``b`` and the registered delta. The
change takes one of three forms. With delta inside ``[-tC, tC]`` it is
``b + delta`` shifted, and its clip to ``tC >> 1`` is decided by the margins
``b + delta - tC - 2 >= 0`` and ``b + delta + tC < 0``, each a single sum that
runs beside the value it tests. With delta clipped to ``+tC`` or ``-tC`` it
is ``(b >> 1) + (tC >> 1)`` or ``(b >> 1) - (tC >> 1)``, exact because tC is
a multiple of 4. The clip of the first to ``tC >> 1`` is then decided by
``b >= 2`` and ``b < -2 tC`` alone, and that of the second by
``b >= 2 tC + 2`` and ``b < 0``. The q side uses ``-delta``. The change is
computed from the clipped delta as in H.265, not from the delta before the
clip as equation (30) of the paper reads. ``10 tC`` and ``(5 tC + 1) >> 1``
are kept to 10 and 8 bits, which holds every tC that the edge parameters
give.

A strong value is formed as the old value plus its move
``clip3(-2 tC, 2 tC, average - old)``. The move is one sum of the S1 terms,
the rounding constant and the scaled old value, shifted right by 3 (by 2 for
the second sample), and its clip is a compare of 12 bits with ``2 tC``. The
result lies between the old value and the average, so it needs no Clip1.

The filter has its own clock gate (``dbf_clock_gate``), enabled by
``in_valid``, any stage valid bit or a low ``rst_n``. The three valid bits
are the only flops with a reset. No other flop is reset.

Chroma filter
-------------

The ports are those of the luma filter without ``beta``, with 80-bit
``p_in``, ``q_in``, ``p_out`` and ``q_out`` (sample k, 0 or 1, of line l at
bits ``10(2l+k)+9 : 10(2l+k)``). Timing, hold, clock gate and reset are the
same.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Work before the register
     - Register contents
   * - S1
     - ``q0 - p0`` and ``p1 - q1`` of every line, and ``-tC``
     - samples, differences, tC, tag
   * - S2
     - delta ``(4 (q0 - p0) + p1 - q1 + 4) >> 3`` with its tests against tC
       as margins, and the clipped delta
     - samples, 4 clipped deltas, on flag, tag
   * - S3
     - ``p0 + delta`` and ``q0 - delta`` with Clip1, selected by
       ``filter_on``
     - none (outputs)

Implementation
--------------

The figures below are estimates. Each module was synthesized alone with the
flow's synthesis steps (Kogge-Stone carry trees, clock gates on register
enables, ABC speed script at 1,000 ps) on the ASAP7 LVT libraries at the
slow corner (SS, 0.63 V, 100 C). It was then placed alone with random pins,
repaired, and timed with placement parasitics and an ideal clock. The first
column of delays is the worst path of each stage after repair at 1,000 ps,
the second after repair at 600 ps, with the gates on that path (buffers and
the launching flop excluded). The edge-parameter rows run from the input
register to the outputs, with ``chroma`` tied as in the front end.

.. list-table::
   :header-rows: 1
   :widths: 22 13 10 10 15 15 15

   * - Module
     - Cells
     - Flops
     - Area (um2)
     - Stage
     - At 1,000 ps (ps)
     - At 600 ps (ps, gates)
   * - ``dbf_edge_params``, luma
     - 255
     - 24
     - 36
     - register to outputs
     - 476
     - not rerun
   * - ``dbf_edge_params``, chroma
     - 607
     - 28
     - 77
     - register to outputs
     - 614
     - not rerun
   * - ``dbf_luma_filter``
     - 18,242
     - 1,853
     - 2,337
     - S1 / S2 / S3
     - 631 / 845 / 625
     - not rerun
   * - ``dbf_chroma_filter``
     - 2,647
     - 643
     - 386
     - S1 / S2 / S3
     - 423 / 569 / 508
     - 423, 12 / 569, 11 / 508, 12

The flop counts of the filters are for ``TAG_WIDTH`` 8. The luma row is
for the present form of the filter, synthesized on the LVT, RVT and SLVT
libraries that the flow maps to and placed with the outputs timed against
150 ps of output delay. The same steps give 19,875 cells, 1,921 flops and
632 / 975 / 645 ps for the form in which the weak delta was left as two
weights and every test was a 16-bit margin. The 600 ps column of that row
has not been rerun. Summing the six strong moves in S1 instead, from the
samples, takes 683 fewer cells when the filter is synthesized alone but
1,257 more in the flat synthesis of the whole design (the logic between the
S1 and S3 registers), so the partial sums are kept. An ASAP7 gate at the
slow corner takes 20 to 45 ps, so the stages
hold 15 to 20 gates rather than 10 to 12. The edge-parameter rows were
synthesized on the LVT, RVT and SLVT libraries, with the same 150 ps of
output delay. Their figure runs from the clock to the outputs, which leaves
about 350 ps of the RD cycle for the wire to the filters' S1 registers.

Unit testbench
--------------

``tb/unit/run_filter.sh`` builds ``tb/unit/filter_tb.sv`` with Verilator
(``--binary --timing``) and runs it. The bench drives both edge-parameter
modules one cycle ahead of their filters, as the front end does, and a luma
and a chroma ``dbf_edge_params`` alone, reading the one that the swept
vector names. It checks every output against vectors in
``tests/cases/unit_filter/``, which ``tb/unit/gen_filter_vectors.py`` writes
from its own H.265 reference with a fixed seed. The bench also runs on
Icarus (``iverilog -g2012``) with the same files.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Records
     - Contents
   * - ``params.hex``
     - 8,928
     - every legal qPL with every offset, every qPi with every chroma
       offset, 4,000 random inputs over the whole encodable range
   * - ``luma.hex``
     - 6,200
     - 3,000 random segments (steps, ramps, range ends, wild middle lines,
       noise) and 3,200 segments placed at one threshold each
   * - ``chroma.hex``
     - 1,900
     - 1,500 random segments and 400 at the clip and Clip1 thresholds

The directed luma segments put lines 0 and 3, which decide, just below or
exactly at one threshold (``d < beta``, the three dSam tests, dEp, dEq), or
put lines 1 and 2 at one filter threshold (delta against tC and 10 tC, the
second-sample clip in each range of delta, the six strong clips, Clip1 of
p0, q0, p1 and q1). The generator stops with an error unless every
threshold is hit at least 10 times on each side and every decision class
(off, strong, weak with each combination of dEp and dEq) at least 20 times.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - results
     - ``p_out``, ``q_out``, ``beta``, ``tc`` and ``filter_on`` equal the
       vectors
   * - latency and order
     - each segment comes out exactly three cycles after it went in, with
       its tag, in order, and nothing else comes out
   * - hold
     - outputs do not change while ``out_valid`` is low, and the edge
       parameters hold while ``enable`` is low
   * - reset
     - segments in flight when ``rst_n`` falls never come out
   * - stimulus
     - random idle cycles (20%) for the first half, back to back after, with
       random samples on the inputs while ``in_valid`` is low

The run ends with ``BENCH PASS`` and a nonzero exit on any mismatch. The
simulation takes 0.1 s on Verilator and 9 s on Icarus, and the Verilator
build about 8 s. ``python3 tb/unit/gen_filter_vectors.py`` rewrites the
vectors, byte for byte the same while the generator is unchanged. A copy of
the vectors with one flipped bit in one expected luma sample, passed with
``+vectors=DIR``, gives ``BENCH FAIL`` at that record. A set of deliberately
wrong thresholds in copies of the RTL (one count off at each margin) was
killed by the vectors, except changes that give the same result at the
boundary.
