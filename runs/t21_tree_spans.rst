Trial T21: narrower top level and stronger ungated gates
========================================================

The clock slew of the tree's inputs at TT failed in run R19 (71.0 ps
against 60 ps), and R20's clock-tree stage estimated 30 of 8,480 inputs
above 60 ps at SS, worst 88.1 ps. Trials T19 and T20 cut it by splitting
slow nets behind an added buffer, which raised the insertion and cost
setup at the unit gates' enables. T21 looked for a change that adds no
stage. R20's slow inputs sat on three kinds of net:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and loads
     - Worst input (ps, SS estimate)
   * - ``clktree_u_gate_first_3_0_net``
     - one BUFx16f, six level-two buffers over a span of 157 um
     - 88.1
   * - ``clktrunk_clkfree_net``
     - the ungated trunk's BUFx16f, five level-two buffers over 165 um
     - 81.5
   * - ``u_sequencer.clock_gate_0`` output
     - ICGx8DC, 13 leaf buffers over 84 x 42 um
     - 76.4

A fourth, the host bridge's gate (an ICGx3 for four leaves), read 69.0 ps.

Both variants ran ``make cts`` at 3 threads from run R20's placed database
(commit ``f8a557d``). The figures are the clock-tree stage's estimates at
SS. The second variant is ``runs/t21_tree_spans.patch``.

Changes
-------

- The top level of the unit branches groups its loads over 120 um of span
  in place of 160.
- Top loads of a trunk that spread over more than 120 um get a copy of the
  trunk's last buffer each, on the same input. The second variant does this
  only where a buffer, not a unit gate, feeds the trunk's last buffer.
- A gate on the ungated branch is copied for each group of at most eight of
  its leaf buffers. The first variant sized the copies by leaf count, the
  second gives every such gate the strongest size.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Inputs above 60 ps (SS)
     - Worst input (ps, SS)
     - core_clk flops min / mean / max (ps, SS)
   * - R20 (``f8a557d``)
     - 30 of 8,480
     - 88.1, ``clktree_u_gate_first_2_5/A``
     - 232.6 / 258.9 / 277.7
   * - T21, first variant
     - 14 of 8,475
     - 125.5, ``clktrunk_u_gate_first_end1/A``
     - 203.8 / 253.6 / 286.6
   * - T21, second variant
     - 9 of 8,515
     - 133.5, ``clktree_u_gate_first_3_1/A``
     - 227.9 / 270.0 / 297.3

The narrower level cleared every level-two input (all under 55 ps in the
first variant), and the ungated gates at the strongest size with at most
eight leaves cleared their leaves (the worst gate-driven leaf fell below
52 ps). The spread did not go away, though. It moved up one level: with
the trunk end split, the unit gate drove two long wires (125.5 ps), and
with one trunk end, that end drove four top buffers across the branch
(133.5 ps). The ungated trunk's entry buffer, driving two ends, read
90.6 ps. The second variant also raised the mean flop arrival by 11 ps,
which would come off the unit gates' enable paths as in T20.

Status
------

Not in the flow. Run R21 builds the tree of commit ``533bb81`` unchanged.
Neither variant was routed, so the slew at TT after routing was not
measured. A wide net at the top of a branch needs either a lower wire
resistance (the M4 and M5 width table allows 0.024 um or 0.12 um, not a
double width) or a stage whose insertion is taken from the trunk pads.
Neither is tried.
