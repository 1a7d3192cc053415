C6: leaf buffers moved to their flops
=====================================

After routing, F1 missed the clock slew limit (60 ps at TT) at 29 flop
clock pins, up to 74.1 ps at ``u_second_pass.u_previous.low_bits[65]_reg``.
Those flops sit within 4 um of each other, while the leaf buffer that
drives them (``clkbuf_4_3__f__053135_``) stands 50 um away at an H-tree
branch point. Of the 206 leaf nets in F1's tree (a buffer that drives flops
only), 32 have their buffer more than 20 um from the middle of their flops,
up to 90 um.

C6 moves each leaf buffer to the middle of its flops right after the tree
is built, before detailed placement, so that the long wire is on the net
above, which has one load. The change is kept as
``runs/c6_leaf_buffers.patch`` (it applies to commit ``4c8caf4``). It ran
on F1's placed database in a build of its own at 3 threads.

.. list-table:: F1's tree and C6, SS, estimated parasitics, before repair
   :header-rows: 1

   * - Tree
     - Leaf buffer to its flops
     - Worst clock slew at a flop
     - core_clk at the flops (min, mean, max)
     - WNS, TNS
   * - F1
     - median 3.4 um, 32 over 20 um, max 89.8 um
     - 91.9 ps
     - 335.7, 374.9, 414.7 ps
     - -262.8 ps, -8,281 ps
   * - C6
     - median 1.1 um, none over 20 um, max 18.0 um
     - 62.0 ps
     - 336.1, 375.0, 416.0 ps
     - -266.7 ps, -8,308 ps

The arrivals hardly move, so the tree's balance holds, and the leaf wires
that broke the limit after routing are gone. The placement estimate
was not what failed in F1 (its wires are taken on M5), so the effect on the
sign-off figure needs a routed run, which C6 did not have. The worst
estimated pin left (``u_first_pass.previous_stage[8]_reg``, 62.0 ps) is
driven by a bank gate directly, which the move does not cover.
