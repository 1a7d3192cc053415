Trial T22: top tree buffers pulled toward their trunk's end
===========================================================

Run R21 missed one own target: the clock slew of the tree's inputs at TT
read 64.0 ps at ``clktree_u_gate_first_3_1/A`` and 61.4 ps at
``clktree_u_gate_first_3_2/A`` after routing, against 60 ps. Both are
inputs of ``clktrunk_u_gate_first_net``, the first unit branch's trunk end.
R21's final DEF was read for that net: one BUFx16f at (136.6, 79.1) um
drives four top tree buffers at (51.9, 99.9), (108.2, 32.7), (155.8, 99.4)
and (188.0, 43.7) um, with 256 um of wire, 165 um of it on M6 and 72 um on
M5. M6 already has the lowest resistance of the clock layers (M7 is about
the same), and the M4 and M5 width table gives no double width, so a lower
wire resistance was not at hand. Each top buffer sat at the middle of its
own loads, up to 105 um from the trunk's end, while the level below it had
slew to spare.

Change
------

``flow/clock_structure.tcl`` moves a top buffer that lies farther than
``CTS_TOP_REACH_UM`` (Manhattan) from its trunk's last buffer toward that
buffer, on the line between the two, to exactly that distance. The rest of
the way becomes the top buffer's own net's wire. No stage is added, so the
insertion does not rise.

Runs
----

Each variant ran ``make cts`` at 4 threads in a clone of the change, from
run R21's placed database (commit ``533bb81``), with ``CTS_TOP_REACH_UM``
set on the command line. The figures are the clock-tree stage's estimates
at SS from ``flow/cts.tcl``, before the schedule stage. The variants were
stopped in the schedule stage once these were read. Slews of every clock
input were listed for 50 and 70 um with a probe script on the tree
database.

.. list-table::
   :header-rows: 1

   * - Reach
     - Buffers moved (first branch)
     - First branch top inputs, worst (ps)
     - First branch level two, worst (ps)
     - Inputs above 60 ps
     - Worst clock input (ps)
     - core_clk flops min / mean / max (ps)
   * - none (R21)
     - none
     - 87.8
     - below 69
     - 23 of 8,501
     - 87.8, top buffer
     - 223.0 / 254.8 / 279.1
   * - 70 um
     - 3, by 6.2 to 36.4 um
     - 66.5
     - below 55
     - 22 of 8,501
     - 73.4, sequencer gate's leaf
     - 220.7 / 251.0 / 275.1
   * - 60 um
     - 3, by 16.2 to 46.4 um
     - not listed
     - not listed
     - 19 of 8,499
     - 73.3, sequencer gate's leaf
     - 226.4 / 251.3 / 274.0
   * - 50 um
     - 3, by 26.2 to 56.4 um
     - 55.1
     - 62.6 (``clktree_u_gate_first_2_10/A``)
     - 20 of 8,506
     - 73.3, sequencer gate's leaf
     - 226.2 / 250.4 / 273.1

At 50 um the second branch's top buffers moved by 8.2 and 38.0 um and the
ungated branch's by 25.3 and 14.9 um as well. The worst input left is the
leaf net of ``u_sequencer.clock_gate_0`` (14 leaf buffers), which read
73.4 ps here in R21 as well and 52.7 ps at TT after routing. In R21 the
ratio of the TT figure after routing to this stage's SS estimate lay
between 0.73 and 0.75 on the three top inputs, which puts the first
branch's worst input at 50 um near 47 ps at TT, an estimate until a routed
run measures it.

The first branch's gated flops reach their mean 8.7 ps earlier than in R21
(246.6 against 255.3 ps at the balancing step), since its top wire is
shorter, and the spread of the core_clk flops narrows from 56.1 to 46.9 ps.

Status
------

In the flow from commit ``7cc7e81`` with ``CTS_TOP_REACH_UM = 50``. Run
R22 (``runs/r22_top_reach_run.rst``) laid it out from R21's placement:
after routing the first branch's worst clock input read 53.8 ps at TT and
``clktree_u_gate_first_3_1/A`` 49.3 ps (R21 64.0 ps).
