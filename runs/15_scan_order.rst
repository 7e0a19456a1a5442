Clock tree with the chains ordered by leaf
==========================================

Run 15 took the placed database of run 14 (RTL of commit 4af1c33, the new
outline) through the clock tree stage twice, side by side with 4 threads
each: run 15a with the chains as placement stitched them, and run 15b with
``flow/scan_order.tcl``, which reorders each chain by leaf clock net once
the tree is built. Run 15b then went on to routing.

Gates split by an SRAM
----------------------

The first attempt of both stopped at the legalization that follows the
tree builder (commit 260760a):

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  clkbuf_0__166360_
   [ERROR DPL-0036] Detailed placement failed.

The four buffers head the trees of fine gates in channel B whose registers
lie in channels A and B. The builder put each at the middle of its
registers, over line-buffer SRAM 2, and moved it to the macro's edge, which
is the core's north edge. No row lies within the legalizer's reach of
27 um. Since commit ba86805 ``flow/cts.tcl`` gives each group of registers
beyond a 25 um gap a copy of its gate, placed among them. Both runs made
54 copies and built the tree.

Scan order
----------

.. code-block:: text

   [INFO FLW-0943] Scan chains reordered by leaf clock net: 22661 hops between leaves before, 6024 after.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, clock tree stage
     - Run 15a, placement order
     - Run 15b, leaf order
   * - chain hops between leaf clock nets
     - 22,661 of 27,632
     - 6,024
   * - buffers from repair_design after the tree
     - 100
     - 1,096
   * - setup WNS, slow, after repair (ps)
     - -28.2
     - -19.6
   * - hold endpoints failing before hold repair
     - 16,395
     - 3,894
   * - hold buffers
     - 6,729 and still failing (stopped)
     - 3,893
   * - hold repair time
     - more than 15 minutes (stopped)
     - 333 s

Run 15a was stopped in hold repair once run 15b had finished, with hold
TNS still at -2.7 ns. The new order costs longer scan wires, which
repair_design buffered (about 1,000 more buffers), and it loads each
flop's QN, which is also its functional output, with a longer wire. Setup
repair nonetheless ended 9 ps better in run 15b.

At the end of run 15b's stage, with placement parasitics:

.. code-block:: text

   clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)
   core_clk   slow        27451     470.7      536.5     590.1        119.4
   core_clk   fast        27451     304.4      347.1     392.7         88.2
   axi_clk    slow          197     568.3      576.2     585.7         17.4
   axi_clk    fast          197     327.8      332.9     338.8         11.0
   slow  setup worst    -20.9 ps  total       -0.8 ns  failing endpoints 123
   slow  hold worst     11.6 ps  total        0.0 ns  failing endpoints 0
   fast  setup worst    201.2 ps  total        0.0 ns  failing endpoints 0
   fast  hold worst      9.5 ps  total        0.0 ns  failing endpoints 0

Hold repair left one buffer on scan_en driving 40 SE pins at 365 ps of
slew, against the 320 ps limit. Since commit 7cff557 the global route stage
repairs design rules on placement parasitics before it routes, which fixed
that net and two others.

Global route (7cff557)
----------------------

Run 15b's global route took 32 minutes with 8 threads and left 5,255 of
12.5 million resources over after five extra iterations, most of them on
M4 and M6, with 3.52 m of wire against run 12's 3.20 m:

.. code-block:: text

   M2             1864764        874045           46.87%             3 /  0 / 936
   M4             1948309        911291           46.77%             5 /  1 / 2246
   M6             2108644        903159           42.83%             3 /  0 / 1562
   Total         12511631       5298621           42.35%            12 /  9 / 5255
   [INFO GRT-0018] Total wirelength: 3521804 um
   slow  setup worst   -202.4 ps  total      -51.2 ns  failing endpoints 1547
   fast  hold worst    -66.0 ps  total       -7.7 ns  failing endpoints 452

The chains were the cause. Measured on the tree's database, the hops of
all chains add up to 49 mm in placement's order and 351 mm in the leaf
order of run 15b, where 4,445 hops are longer than 20 um. Ordering the
leaves by their mean position in the old chain sends a chain back and
forth across its stripe. Commit f5e485c replaces it by a walk: from the
flop nearest the chain's start, each step takes the nearest flop left on
the same leaf, and once the leaf is used up, the nearest flop on any leaf.
On the same database the walk gives 144 mm with the same 6,024 hops
between leaves. Run 16 builds the tree again with it.

Run 15b's route was taken on to detailed routing as it stood, so that the
whole sign-off could run on a routed database within the day.

Detailed route, stopped
-----------------------

Detailed routing started with 10 threads and
``DETAILED_ROUTE_END_ITERATION=2``. Pin access took 10 minutes, and the
first iteration had reached 90% with 156,121 violations after 41 minutes
and 26.9 GB, when the kernel stopped the router for lack of memory (peak
30.9 GB), while run 16's clock tree stage and other jobs shared the
machine's 47 GB:

.. code-block:: text

   Completing 90% with 156121 violations.
   elapsed time = 00:41:11, memory = 26913.79 (MB).
   Command terminated by signal 9

Run 15b has no database after global routing. A detailed route at this size
must run alone on the machine. The whole sign-off of the day was therefore
run on run 12's routed database instead (runs/12_first_route.rst).
