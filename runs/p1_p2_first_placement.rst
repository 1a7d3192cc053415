P1 and P2: first placements at EQ_TAPS 4
========================================

The first synthesis of the full RTL gave 62,822 cells (58,434 without
buffers and ties) at EQ_TAPS 4, against about 50,000 planned. A synthesis at
EQ_TAPS 3 gave 57,144 (53,263), so each tap costs about 5,200 cells across
the six equalizer lanes. EQ_TAPS 3 is the accepted size nearest 50,000
cells and became the design's default (commit 0d6c0c2).

P1 placed the design at 57% utilization with WNS -134 ps. P2, after the flow
gained per-module clock-gate names and register keeping, reported::

    mode func, slow corner, placed, estimated parasitics, times in ps
    wns setup -161.8 hold 6.8
    tns setup -30238.2 hold 0.0
    worst setup endpoints 676 violating

The worst path ran from the second pass's per-reader equalizer sums through
the 27-bit sum of both readers and the 12-bit saturation, 1,001 ps of logic.
ABC's area recovery had rebuilt the explicit prefix adder as a chain of
majority gates, because its own delay estimate, without wires or
uncertainty, still met the period.

The same database gave the first clock-gating figure from
``scripts/check_targets.tcl``::

    FAIL clock_gating: 7230 of 7656 flops behind a clock gate (94.4%, at least 95%)
    PASS slvt_share: 6224 of 65644 cells SLVT (9.5%, at most 32%)

Of the 426 ungated flops, 256 were the tap data registers of the register
file, whose synchronous reset sat outside their write enable. Folding the
reset into the enable (commit 143218c) lets synthesis gate them. The
remaining ungated flops are the synchronizers, the sequencer, the capture
control and the hclk state machine, which must run between sectors.
