Trials T19 and T20: clock slew of the tree's inputs
===================================================

Run R19's own clock check failed at TT on the slew at five tree buffer
inputs, worst 71.0 ps at ``clktree_u_gate_first_2_5/A`` against 60 ps.
That input hangs on ``clktree_u_gate_first_3_0_net``, one BUFx16f that
drives six BUFx16f over a box of 52 x 105 um. The tree groups loads by
count and span alone, and eight loads within 160 um is allowed at that
level. Two leaf buffers behind ``u_sequencer.clock_gate_0`` (an ICGx8DC
driving 15 leaves over 76 x 35 um) were at 61.8 and 60.3 ps. R19's
clock-tree stage had estimated 79.3 ps at SS for the first input, so the
routed slew at TT came out at 0.84 to 0.9 of the SS estimate.

Both trials ran ``make cts`` at 2 and 3 threads from trial T16's placed
database, which is the placement of commit ``f8a557d`` (run R20's
placement gave the same figures). The figures are the clock-tree stage's
estimates at SS.

Change
------

A proc ``split_slow_nets`` (``flow/clock_structure.tcl``) takes each
clock net that has a load above ``CTS_SPLIT_SLEW_PS`` (60 ps at SS), splits
its loads into two halves across their longer side, and drives each half
through a BUFx16f placed halfway between the net's driver and the middle
of the half. A net of one load gets a repeater halfway. T19 calls it once,
after the leaf buffers are moved and before the branches are balanced, so
that balancing and the pads absorb the added stage. T20 calls it again
after the pads, since the repeaters that hang direct leaves on distant
tree nets came out slow in T19.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Inputs above 60 ps (SS)
     - Worst input (ps, SS)
     - core_clk flops min / mean / max (ps, SS)
     - Buffers added
   * - ``f8a557d`` (T16's placement)
     - 30 of 8,480
     - 88.1, ``clktree_u_gate_first_2_5/A``
     - 232.6 / 258.9 / 277.7
     - 0
   * - T19
     - 7 of 8,508
     - 81.4, ``clkhang_clkleaf_u_gate_first_21_1/A``
     - 256.9 / 278.4 / 300.1
     - 18 on 10 nets
   * - T20
     - 0 of 8,512
     - 52.2, ``u_capture_control.clock_gate_0/CLK``
     - 256.9 / 279.6 / 304.6
     - 22 on 12 nets

T20 clears every input at SS for about 21 ps more insertion (the limit is
350 ps) and a spread of flop arrivals 2.6 ps wider.

T20 was then taken through the tree's repair and global routing (``make
groute`` at 3 threads). Its setup at SS fell behind run R20, which has the
same placement and no split, at the enable of the decision unit's clock
gate. The unit gates sit beside the clock entry, so the insertion that the
split adds below them comes off their enable paths in full:

.. code-block:: text

   stage                         R20 (no split)             T20
   clock tree, after repair      -14.3 ps, 2 endpoints      -42.1 ps, 2 endpoints
   global route, after repair    -17.2 ps, 2 endpoints      -46.1 ps, 3 endpoints
   global route, final           -25.4 ps                   -50.0 ps

Status
------

The change is kept as ``runs/t19_t20_clock_slew.patch`` against
``f8a557d`` and is not in the flow, because run R20 builds that commit and
a release run of it needs the same scripts, and because it costs about
30 ps of setup at the unit gates' enables. Neither trial was routed in
detail, so the slew at TT after routing, hold and the schedule's offsets
are not measured. A split that keeps the insertion, for example by taking
the added stage out of the trunk pads, is not tried.
