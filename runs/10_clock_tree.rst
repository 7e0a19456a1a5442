Clock tree on the first placement
=================================

The clock tree stage was developed on a copy of the placed database of run
04, whose RTL still misses setup by about 500 ps. Arrivals below are taken
at the register clock pins, midway between early and late, with the M5
clock wire estimate. The final stage ran with ``MODRA_CTS_REPAIR=hold`` and
6 threads, and took 31 minutes.

Stock tree
----------

The stock stage (platform clock wire of 51 ohm/um, BUFx24 chosen by the
builder, no hooks) stopped in legalization:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 366
   [INFO DPL-0035]  delaybuf_312_core_clk
   [INFO DPL-0035]  clkbuf_leaf_1_core_clk
   [ERROR DPL-0036] Detailed placement failed.

Its tree, read from the snapshot before legalization, spread core_clk over
278 ps at the slow corner, with a mean arrival of 672 ps.

First tree with the hooks
-------------------------

With the M5 estimate, BUFx12f and BUFx16f and the SRAM gates off the tree,
the tree legalized and its slow-corner arrivals fell to 526 to 695 ps. The
spread came from the builder's padding. Grouped by coarse gate, the
registers of ``dbf_context`` (13,292, mostly unpadded) had a mean of 558 ps
and padded units up to 661 ps:

.. code-block:: text

   core_clk u_context.u_clock_gate.u_gate depth2   n=13292 min=526 mean=558 max=598
   core_clk u_pack.u_clock_gate.u_gate depth2      n= 1184 min=545 mean=562 max=587
   core_clk u_schedule.u_clock_gate.u_gate depth2  n= 1227 min=616 mean=642 max=665
   core_clk u_input.u_clock_gate.u_gate depth1     n=   96 min=659 mean=660 max=662

A padded branch ran through chains of four to nine BUFx16f delay buffers of
20 ps each, more than the builder's own model gives them. The port's BUFx2
driver took a further 76 to 93 ps to reach the root buffer of the tree.

Fixes
-----

The delay buffer trim described in the clock tree chapter removed 33 of the
290 delay buffers, and a BUFx16f at each clock pin replaced the port's long
wire. After both, the mean arrivals of the coarse-gate groups lay between
474 and 513 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps unless stated)
     - Stock
     - First tree
     - Final stage
   * - core_clk mean arrival, slow
     - 672
     - 579
     - 498
   * - core_clk spread, slow
     - 278
     - 169
     - 93
   * - core_clk mean arrival, fast
     - 430
     - 348
     - 316
   * - core_clk spread, fast
     - 153
     - 131
     - 84
   * - axi_clk mean arrival, slow and fast
     - 248, 146
     - 215, 125
     - 506, 294
   * - clock buffers, delay buffers
     - 4,375, 366
     - 2,270, 297
     - 4,405, 257
   * - legalized
     - no
     - yes
     - yes

What failed or changed nothing:

* A root buffer inserted before the builder made the tree worse (mean
  649 ps), because the builder stopped at it and left the coarse gates on
  one unbuffered net that ``repair_clock_nets`` then split.
* ``-balance_levels`` and ``-delay_buffer_derate 0.7`` gave the same
  database as the plain run, byte for byte.
* Moving the clock gates to their registers before the builder changed
  nothing, because the builder puts each gate at the root of its own tree.
  It moved the coarse gate of ``dbf_schedule`` 125 um from its enable
  logic, and that enable, which also carries the synchronized reset,
  missed the gating check by 726 ps until ``repair_design`` after the tree
  rebuffered it (-150 ps at the end of the stage).
* Removing all padding in front of the registers behind no clock gate (the
  two reset synchronizers and ``u_context.gate_enable``, 20 delay buffers)
  gave their enable paths 400 ps, but made every synchronous reset path a
  hold problem. Hold repair stalled at a hold TNS of -21.6 ns (WNS -193 ps
  at ``u_input.rows8_left[1]/SI``) after 15,600 buffers, and the change was
  taken out again.

SRAM clocks
-----------

Hung on the nearest buffer of the ungated tree, the line-buffer SRAMs came
100 to 200 ps before their registers at the slow corner. Their input setup
then failed by up to 276 ps, on paths such as ``u_line_buffer.entry`` to
``ce_in`` with about 970 ps of logic, while hold at their inputs kept 15 to
85 ps at the fast corner. The tile store and header SRAMs, tapped near the
root, failed hold on their read data at the slow corner (down to -108 ps),
because an SRAM's 218 ps to its read data does not grow with the corner.
With the delay buffers chosen as the chapter describes, the stage ended
with these figures (setup and hold in ps, hold at the fast corner):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - SRAM
     - Clock slow
     - Clock fast
     - Hold in
     - Hold out
     - Setup in
     - Setup out
   * - tile store
     - 451
     - 273
     - 7
     - 114
     - 265
     - 651
   * - header store
     - 470
     - 292
     - 15
     - 138
     - 102
     - 686
   * - line buffers 0 to 7
     - 388 to 456
     - 253 to 302
     - 10 to 18
     - 152 to 218
     - -194 to -63
     - 248 to 420

The input setup misses of the line-buffer SRAMs are logic depth in
``dbf_line_buffer`` and are not a clock matter. 71 SRAM delay buffers and
17 axi_clk delay buffers were added. axi_clk ended 8 ps after core_clk's
mean at the slow corner and 23 ps before it at the fast corner.

Hold
----

After the SDC was read again, 17,449 endpoints had less than the 10 ps hold
margin at the fast corner. 16,093 of them were scan inputs (SI), where a
flop's QN drives the next flop's SI directly and the chain crosses between
branches of the tree. No SRAM pin was among them.

.. code-block:: text

   SI -20..0 6327
   SI 0..10 8805
   SI -50..-20 924
   D -20..0 267

With the platform's dont-use list, which bars the HB delay cells, hold
repair stalled at a hold TNS of -21 ns after 17,500 BUFx2. With the LVT and
RVT HB cells allowed it ended as follows:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16788 hold buffers.
   slow  setup worst   -573.7 ps  total    -1053.6 ns  failing endpoints 7988
   slow  hold worst     -6.1 ps  total       -0.0 ns  failing endpoints 1
   fast  setup worst     35.6 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst    -33.4 ps  total       -0.5 ns  failing endpoints 71

The hold buffers added 3.2% of cell area. About 7,850 of them brought the
hold TNS to -0.5 ns, and the rest filled the 10 ps margin. The worst
remaining endpoint is ``beat_data[108]/SI``.

Not checked
-----------

Setup repair after the tree was not run to its end on this RTL: 420 passes
took 25 minutes and moved WNS from -491 to -421 ps, so the final stage ran
hold repair alone. Clock slew at the typical corner, which sign-off limits
to 60 ps, was not measured, since the flow loads the slow and fast corners
only. One scan input (``lb_load_data[85]/SI``) ended 1 ps over the
320 ps slew limit.
