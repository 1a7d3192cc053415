C7 to C15 and F5: a designed core_clk structure
================================================

F3's tree came from the tree builder alone. It balanced every branch to the
deepest path, through a unit gate and a bank gate with H-tree levels under
each, and reached that balance with delay cells, so that the flops arrived
at 412.6 ps at SS after routing (cap 350) with 94.2 ps of skew.

The clock-tree stage now places its own structure and gives the tree builder
only the nets below it (``flow/clock_structure.tcl``). The root buffer and
the five unit gates stand in a row at the south-centre entry, and the
ungated branch leaves the root through a buffer in the same row. A trunk
buffer sits at the middle of each branch's loads, with repeaters spaced
along the wire from the entry. Each bank gate is copied once for each group
of at most 24 nearby flops within 40 um and placed at them, so that a copy
takes the place of a leaf buffer. The builder builds below each trunk and
each copy, with leaf clusters of at most 20 sinks within 40 um, and is
given exactly those nets, so it neither buffers the trunks again nor
balances one branch against another. Flops that hang on a trunk without a
bank gate get a leaf buffer at their flops, hung on the branch's tree net
whose arrival comes closest to the gated flops' mean
(``hang_direct_leaves`` in ``flow/skew_schedule.tcl``).

Every trial ran ``flow/cts.tcl`` on the placed database of this session's
run (commit ``c9277a6`` for C7 to C11, the placement of ``aca7aa8`` for
C12 and C13, which differ only in the fanout limit at placement) in a
folder of its own. Figures are core_clk arrivals at the flops at SS with
estimated parasitics, before any repair; the schedule columns are after the
schedule stage.

.. list-table:: core_clk at the flops, SS, estimated parasitics
   :header-rows: 1

   * - Trial
     - Change
     - Min, mean, max (ps)
     - Spread (ps)
     - Macro offsets (planned -40 ps)
   * - C7
     - trunks, bank gates moved to their flops
     - 147.3, 276.0, 361.2
     - 213.9
     - not run
   * - C8
     - bank gates copied per group of flops
     - 147.3, 269.2, 311.5
     - 164.2
     - not run
   * - C9
     - C8 and direct leaves hung, target taken from ICG-driven nets only
       (237 ps, wrong)
     - 161.5, 274.8, 320.9
     - 159.4
     - not run
   * - C10
     - every gate copy hung by arrival as well
     - 161.5, 437.7, 795.2
     - diverged
     - not run
   * - C11
     - only copies more than 25 ps from the target hung, damped
     - 161.5, 289.0, 338.9
     - 177.4
     - not run
   * - F5
     - C8 and direct leaves hung at the gated flops' mean (273.1 ps)
     - 165.5, 285.2, 321.5
     - 156.0
     - window +8.0, decision -40.0, phase -39.6, tap -101.5
   * - C12
     - F5 and trunk repeaters by branch (ungated 4, window 5, decision 4,
       tap 8)
     - 211.5, 293.0, 325.8
     - 114.3
     - window -28.6, decision -40.8, phase -41.1, tap -33.5
   * - C13
     - C12 with window 3, a leaf buffer below every gate copy that drove
       its flops directly, wire penalty halved
     - 212.2, 291.0, 321.5
     - 109.3
     - window -29.1, decision -45.0, phase -44.3, tap -33.5

Hanging the gate copies (C10, C11) failed because each move loads the net
that the other copies measured: the rounds in C10 ran away to a mean of
437.7 ps. Only leaf buffers are hung since then.

F5 was this session's first full run with the structure. It was stopped at
global routing: after the tree the setup repair ended at -76.0 ps and hold
repair took 3,776 buffers, and the skew schedule missed at the window
(+8.0 ps, its shared driver hung too low) and the tap memory (-101.5 ps,
no net of the tap branch late enough). In F5 the ungated, window, decision
and tap branches arrived 40 to 130 ps before the first and second pass,
whose trees are deeper. C12 gives the small branches trunk repeaters for
that difference, and the macro offsets then come within 12 ps of their plan.

The tree of C13 is the one that run F6 builds. Its arrivals by branch and
stage (``make clock-budget``, SS, estimated parasitics, before the schedule
stage)::

    branch             entry   trunk  gate copies (n min mean max)  gated flops (n min mean max)  direct flops (n min mean max)
    ungated             51.5   139.5     35   227.7   232.7   237.4    509   285.0   291.7   296.7     59   242.0   260.7   281.4
    u_gate_window       68.8   176.5      9   229.1   229.9   231.6    136   287.9   289.2   292.1     62   265.7   292.5   314.2
    u_gate_first        64.2   106.9    127   217.6   235.8   261.6   1591   248.0   296.2   321.5    446   215.8   260.2   288.7
    u_gate_second       60.7    94.6    230   228.3   243.3   259.0   3050   264.7   302.1   321.3    416   212.2   264.4   297.8
    u_gate_decision     56.8   153.8     12   216.8   229.3   238.4    140   265.1   287.1   298.2     45   221.5   237.4   268.5
    u_gate_tap          53.4   208.0      0       -       -       -      0       -       -       -      2   260.6   260.8   260.9

The flops below 240 ps are direct flops on leaf nets where the tree
builder also put a dummy load (``clkload*``, an inverter) for its own
balance. The hanging step takes only nets whose loads are all flops or
gates, so it left those flops where the builder put them, about 60 ps
before the gated flops. Building with ``-dont_use_dummy_load`` removes the
cause; it was found after F6 had passed the clock-tree stage and is not in
F6.

C14 and C15
-----------

Both ran in a worktree of the flow on F6's placed database, at 6 threads,
through the stages that the record names. C14 added
``-dont_use_dummy_load`` to C13. C15 added the fixes of the clock
structure review (rows L3, L4, L6, L8 and L9 of the design review): the
hang target from core_clk gated flops alone, one schedule buffer beside
each window memory below the shared driver, a clean-up that removes only
the tree buffers that the hanging emptied, leaf buffers sized by load,
a stop when a macro clock group misses its arrival by more than 20 ps, and
global routing from the scan hold database.

.. list-table:: SS unless named, estimated parasitics
   :header-rows: 1

   * - Run
     - Flops after the tree (min, mean, max ps)
     - Setup after the tree's repair
     - Hold buffers
     - Global route
   * - F6 (C13)
     - 212.2, 292.9, 321.5
     - -78.7 ps, TNS -726
     - 3,443 and 13
     - -82.5 ps, TNS -2,398, no overflow
   * - C14
     - 231.2, 289.0, 321.5
     - -21.4 ps, TNS -115
     - not run
     - not run
   * - C15
     - 231.2, 291.1, 322.0
     - -64.0 ps, TNS -422
     - 2,016 and 164
     - -64.7 ps, TNS -1,994, no overflow

C15's clock figures from ``make clock-skew`` on its clock-tree database::

    SS  PASS insertion delay 327.0 ps
        FAIL unscheduled flop skew 95.8 ps, earliest u_second_pass.u_position.pair_index[5]_reg/CLK 231.2
        FAIL port registers on core_clk 33.7 ps from the mean 291.7
        PASS offsets: window -26.5, decision -38.7, phase -43.9 ps
    FF  PASS insertion delay 225.8 ps, skew 70.9 ps, core_clk port registers 23.4 ps
        FAIL offset window_macros -19.8 ps against -40 planned, off by 20.2

In C15 every direct leaf aims at the core_clk gated mean (293.1 ps), and
the direct flops of the second pass cannot reach it from their own tree:
the worst path after the tree's repair captures at
``u_second_pass.u_position.pair_index[14]_reg`` through ``clkleaf_45`` at
199 ps, hung on the deepest net of its register tree, 94 ps below the
target, while the launch sits behind a gate copy at 298 ps. C14, whose
target was 20 ps lower, lost less on that path. The gated flops are the
deeper group, so the next step is to take levels out of them (review row
L5: copies of a few flops drive them directly) rather than to hang direct
flops lower.
