Trials T6 and T7: early subtrees in the clock tree
==================================================

Both trials ran ``make groute`` on a machine whose build folder was empty,
at 8 threads for T6 and, from T6's placed database, at 6 threads for T7.
The timing figures come from parasitics estimated from placement (clock-tree
stage) or from global routing, at SS in ``func``, and the figures that
involve a memory rest on its typical-only view, so all are estimates.

T6: trial T5 again
------------------

T6 rebuilt commit ``f10b9bf``, whose flow scripts are T5's, and gave T5's
figures at every stage that both reached: placement setup -2.86 ps, global
route -49.7 ps after repair and -58.35 ps (TNS -373.8 ps) after the second
session. The worst endpoint at global route was again the equalizer's
``products[45]_reg``.

The clock-tree stage's database shows the cause
(``scripts/tree_arrivals.tcl``, at SS with estimated parasitics). Every branch has the same
number of tree levels, but the first-level tree buffers differ in load, and
one that drives a single small bank gate copy or leaf is fast. In the
second branch the flops' mean arrival below each first-level buffer ranged
from 208.6 to 263.2 ps (all the branch's flops from 205.8 to 268.9 ps,
mean 246.1 ps):

.. code-block:: text

   first-level buffer            flops  mean   min    max  (ps, SS)
   clktree_u_gate_second_1_30        1  208.6  208.6  208.6
   clktree_u_gate_second_1_50        2  210.1  210.1  210.2
   clktree_u_gate_second_1_45       13  214.1  213.9  214.3
   clktree_u_gate_second_1_44       11  217.5  205.8  218.8
   ...
   clktree_u_gate_second_1_56      ...  262.1  252.1  266.6
   clktree_u_gate_second_1_60      ...  263.2  246.3  268.9

``clktree_u_gate_second_1_45``, one load and 13 flops, clocks the
equalizer's product registers that ended T5's worst path, and the Farrow
outputs that launch it hang below ``clktree_u_gate_second_2_0``, whose
flops average 253.7 ps, so the data path had to make up about 40 ps of
skew.

T7: pads in front of early subtrees
-----------------------------------

T7 ran the scripts of commit ``1d9abaa``. After the direct leaves are hung,
each first-level tree buffer whose flops arrive earlier than its branch's
mean by at least half of 15 ps gets a BUFx4f pad at its input for each
15 ps, in two rounds (``pad_early_subtrees`` in
``flow/skew_schedule.tcl``). The stage added 51 pads, 33 of them in the
second branch:

.. code-block:: text

   round 0: branch u_gate_first flops at 246.2 ps, 12 pad buffers added
   round 0: branch u_gate_second flops at 246.1 ps, 24 pad buffers added
   round 1: branch u_gate_first flops at 247.8 ps, 3 pad buffers added
   round 1: branch u_gate_second flops at 248.3 ps, 9 pad buffers added

The earliest first-level subtree now averages 238.8 ps in the second
branch, 240.4 ps in the first and 239.5 ps in the ungated one, and the second branch's earliest flop
arrives at 227.0 ps instead of 205.8 ps. The skew schedule kept a round
with every group within 14.7 ps (T6 16.2 ps), and one clock input stayed
above 60 ps at SS (``clktrunk_u_gate_first``, 60.2 ps, as in T5).

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS in ``func``
     - T6 (no pads)
     - T7 (pads)
   * - after the tree's repair
     - -27.9 ps, TNS -138.5 ps
     - -21.2 ps, TNS -50.5 ps
   * - hold after the tree's repair, SS
     - +4.60 ps
     - +4.69 ps
   * - global route, after its repair
     - -49.7 ps, 33 endpoints
     - -23.6 ps, 18 endpoints
   * - global route, second session
     - -58.35 ps, TNS -373.8 ps
     - -25.32 ps, TNS -164.8 ps

The worst endpoint after global route's repair moved from the equalizer's
products to ``u_smoother.summed_word[22]_reg``. Release 1.2's run R14 gave
-35.7 ps (TNS -139.0 ps) at the same point, so T7 starts the detailed
route with the margin that R14's ECO closed.

What was left out
-----------------

The report of clock latency still gives 96.7 ps between the earliest and
the latest core_clk register (a window writer address register and a
capture FIFO synchronizer), since the pads serve only subtrees that arrive
early within their own branch; the specification's skew target counts
unscheduled flops only, and its routed figure comes from the release run.
T6 and T7 stopped at global route. The logic checks of sign-off
(``equiv``, ``rtl``, ``structure`` and ``crossings``, with ``--only`` on a
copy of the configuration that names T6's global-route database) passed
with the spares in.
