Trials T24 and T25: a narrower top level, and copies of wide ungated gates
==========================================================================

Run R23 is ``make signoff THREADS=12`` in a fresh clone of ``6d0f9d1``,
the accept-toggle RTL with a repeater for a clock gate far from its tree
buffer and hang stages of 45 um. Its new placement gave the first unit
branch two top buffers, one of which drove five level-two buffers over
about 140 um from (79.1, 70.5) um, and the clock-tree stage estimated
69.8 ps at FF at the far input (``clktree_u_gate_first_2_1/A``) and 67.6 ps
on the second branch. R22's worst input at the same stage was 57.6 ps at
FF. R23 was stopped in global routing, and its synthesis, floorplan and
placement went on into run R24.

Both trials ran ``make cts`` at 3 threads from R23's placed database. The
figures are the clock-tree and schedule stages' estimates, at SS unless
named. The SS estimate runs higher than the TT figure after routing: the
sequencer gate's leaf net read 73.4 ps here and 52.7 ps at TT after routing
in run R21.

Changes
-------

- T24: ``CTS_TREE_SPANS`` 40 80 120, so that the top level groups its loads
  over 120 um in place of 160. Taken into the flow (``44894dd``).
- T25: T24, and a whole gate on the ungated branch with more than 8 leaf
  buffers, or leaves spread over more than 80 um, is copied for each part
  of its leaves, each copy sized by its own leaf count
  (``runs/t25_free_gate_copies.patch``, which applies to ``44894dd``).
  Not in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock-tree and schedule stages
     - Inputs above 60 ps (SS)
     - Worst input, SS (ps)
     - Worst input, FF (ps)
     - core_clk flops min / mean / max (ps)
     - Schedule worst error (ps)
   * - R23 (spans 40 80 160)
     - 23 of 8,573
     - 86.4, sequencer gate's leaf
     - 69.8, ``clktree_u_gate_first_2_1/A``
     - 229.6 / 260.8 / 290.6
     - 16.3
   * - T24 (spans 40 80 120)
     - 14 of 8,543
     - 86.4, sequencer gate's leaf
     - 60.0, sequencer gate's leaf
     - 220.4 / 248.7 / 276.4
     - 15.3
   * - T25 (T24 and gate copies)
     - 2 of 8,563
     - 62.3, ``clktrunk_u_gate_first/A``
     - 58.8, ``clktree_u_gate_first_2_3/A``
     - 216.4 / 243.5 / 265.1
     - 18.2

With 120 um the first branch took four top buffers, and every first- and
second-branch input stayed under 60 ps at FF. Twelve of T24's 14 inputs
above 60 ps at SS are the leaf buffers of ``u_sequencer.clock_gate_0``, an
ICGx8DC that drives 12 leaf buffers over about 93 by 51 um. R22's figure
for that net at the same stage was 73.3 ps, and by R21's ratio 86.4 ps may
reach about 62 ps at TT after routing. T25 added four gate copies on the
ungated branch, which cleared that net, and its worst leaf input read
59.3 ps at SS. Its schedule kept a
worst error of 18.2 ps, at the window macros' group, against 15.3 ps in
T24, while the skew schedule allows 20 ps after routing and R22 ended at
17.9 ps. T25 therefore waits for a change that brings the window macros'
group nearer its plan.

Status
------

Run R24 builds T24's tree. Neither trial was routed, so their TT figures
after routing were not measured, and T25's clock power between sectors
was not estimated.
