Clock tree with the chains walked by leaf
=========================================

Run 16 built the clock tree again on the placed database of run 14 (RTL of
commit 4af1c33), with the flow of commit f5e485c, whose
``flow/scan_order.tcl`` walks each chain through its flops from the
nearest one: the nearest flop left on the same leaf clock net, and once the
leaf is used up, the nearest flop on any leaf (runs/15_scan_order.rst).
It ran with 3 threads beside other jobs and took 47 minutes, then went on
to global routing with the pre-route repair of commit 7cff557.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 15b, leaf order by mean position
     - Run 16, walk
   * - chain wire on the tree's database
     - 351 mm
     - 144 mm
   * - chain hops between leaf clock nets
     - 6,024
     - 6,024
   * - buffers from repair_design after the tree
     - 1,096
     - 131
   * - hold buffers
     - 3,893
     - 5,412
   * - setup WNS after the tree, slow (ps)
     - -20.9 (123 endpoints, TNS -0.8 ns)
     - -22.1 (33 endpoints, TNS -0.2 ns)
   * - hold after the tree
     - met at both corners
     - met at both corners
   * - global-route overflow
     - 5,255 (M4 2,246, M6 1,562, M2 936)
     - 2,203 (M4 1,038, M6 748, M2 319)
   * - wirelength
     - 3.52 m
     - 3.28 m

The walk took nine tenths of repair_design's buffers away and more than
halved the overflow. Hold needed 1,519 more buffers than in run 15b, since
the shorter chain wires leave less delay on the scan-in paths. Where
on the die the remaining overflow lies was not read before the databases
were lost.

Not run: detailed routing. Run 16's databases were lost when the machine
was replaced, and the next full pass (run 18) starts from the RTL of
commit 6267fb5 on the outline of run 17.
