C1: first clock tree trial
==========================

C1 ran ``make cts`` on the P5 database (commit 8c9d4cd): the stock tree
builder with sink clustering, BUFx4, BUFx8 and BUFx12f (LVT) buffers, clock
wires estimated on M5, no skew schedule and the macros left on the tree
builder's own macro branches. The constraints were read again with the tree
built, and setup and then hold were repaired at SS.

The tree did not meet the clocking plan. From ``report_clock_skew``::

    Clock core_clk
      587.0 source latency u_sequencer.state[2]_reg/CLK ^
     -100.9 target latency u_gate_second.u_cell/CLK ^
       26.7 clock uncertainty
        0.0 CRPR
    --------------
      512.8 setup skew

The ungated branch (sequencer, synchronizers, handshakes) arrives 587 ps
after the port, well over the 350 ps cap and the 300 ps budget, while the
unit clock gates near the root see the clock at about 100 ps. The likely
cause is that the tree builder balanced the ungated branch against the
deepest gated one, below two levels of gates (the unit gate and a gate that
synthesis added for a register bank). This was not traced sink by sink. The first setup repair after the tree then started from::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -226.409 |   -25435.3 |   -11840.6 |    462 | u_gate_window.u_cell/ENA

that is, the unit gates' enables, which come from the late ungated branch,
miss the early clock at the gate by 226 ps. This is the hazard that the
requirements name for gates near the root.

What follows for the clock tree stage:

- Build the tree per the plan, not by balancing: a root buffer and the unit
  gates placed near the south-centre entry, the subtree below each gate
  built on its own (``clock_tree_synthesis -clk_nets``), and the ungated
  branch kept short.
- Make the unit gates' enables early: register them on the ungated branch
  close to the gates, or give the enable paths the early clock.
- Disconnect the macro clock pins before the tree and hang them on the
  register tree afterwards, as the skew schedule requires.

Hold repair and timing after the tree were not judged in this trial.
