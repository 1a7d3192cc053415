C4 and C5: clock tree trials on the F1 placement
================================================

Both trials ran ``flow/cts.tcl`` on the placed database of run F1 (commit
``6403ed1``) in a build folder of their own, at 4 threads, and were judged on
the tree alone with estimated parasitics at SS, before the schedule stage and
before any repair. The reference is F1's own tree, read the same way.

C4 asked the tree builder for leaf clusters of at most 12 sinks within 30 um
(``-sink_clustering_size 12 -sink_clustering_max_diameter 30``), to shorten
the leaf nets that reached a clock slew of 74 ps at TT after routing in F1.
The builder's own choice had been 20 sinks within 50 um.

C5 copied every bank gate once for each group of nearby registers (halves
across the longer side until a group held at most 24 sinks within 40 um of
width plus height), so that each copy would stand where a leaf buffer
stands and the tree below it would be one level deep. The 93 bank gates
became 472. The change is kept as ``runs/c5_split_bank_gates.patch``, which
applies to commit ``4c8caf4``.

.. list-table:: core_clk at the flops, SS, estimated parasitics, before repair
   :header-rows: 1

   * - Tree
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
     - Delay cells
     - Clock buffers
     - WNS (ps)
     - TNS (ps)
     - Clock power (mW)
   * - F1
     - 335.7
     - 374.9
     - 414.7
     - 79.0
     - 105
     - 1,029
     - -262.8
     - -8,281
     - 6.7
   * - C4
     - 327.4
     - 380.3
     - 426.0
     - 98.6
     - not counted
     - not counted
     - not judged
     - not judged
     - not judged
   * - C5
     - 382.1
     - 411.6
     - 470.1
     - 88.0
     - 192
     - 1,600
     - -559.6
     - -61,036
     - 12.0

Clock power is OpenSTA's figure at its default activity, so it compares the
trees and says nothing of the design's power.

Both are worse than F1's tree, and neither was taken further. In C4 the
smaller clusters added leaves and the tree got longer and less even. In C5
the tree builder treated each copy as a sink of its unit gate's tree and
still balanced every branch to the deepest, which now ran through more
levels above the copies: the mean rose by 37 ps, the delay cells nearly
doubled, and the bank gates' enables lost more than before.

The long leaves that C4 aimed at belong to the registers that sit directly
under a unit gate (``second_clk_regs`` and the like): 32 flops spread over
the unit's whole area get an H-tree of two levels, whose four leaves span
100 to 150 um. One of them, ``clkbuf_leaf_6_second_clk_regs``, takes 84 ps
at SS on its own and launches the worst setup path left after F1's
post-tree repair (``u_second_pass.clock_gate_0/ENA``, -31.0 ps). A shallower
tree needs the leaves to follow distance as well as count, which the tree
builder does not offer. The next pass should build that part of the tree
itself.
