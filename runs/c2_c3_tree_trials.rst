C2 and C3: clock tree trials on the P5 placement
==============================================

Both trials ran ``flow/cts.tcl`` on the P5 database (before the reset stages
of commit 0bb05f6) with the clock structure of the specification: the five
unit gates placed in a row beside the ``core_clk`` entry at the centre of the
south edge and resized to ICGx4 (SLVT), the bank gates that synthesis added
resized from ICGx1 (RVT) to ICGx2 (LVT), SLVT clock buffers with a BUFx16f
root, clock wires estimated on M5, and the macro clock pins taken off the
tree. C2 used BUFx4f to BUFx16f with the tree builder's default clustering,
C3 only BUFx8 and BUFx12f with clusters of up to 30 sinks within 60 um.
``-balance_levels`` changed nothing in C2.

.. list-table:: core_clk arrival at SS, estimated parasitics (ps)
   :header-rows: 1

   * - Trial
     - Flops
     - Min
     - Mean
     - Max
     - Spread
     - Unit gate CLK
   * - C2
     - 6,454
     - 357.1
     - 390.7
     - 454.4
     - 97.3
     - 108.8 to 187.3, tap 344.0
   * - C3
     - 6,454
     - 346.1
     - 387.4
     - 441.7
     - 95.6
     - same

The buffer choice moved nothing, because the depth comes from the structure.
The deepest branch in C2 runs through both gate levels::

     45.0   45.0 ^ core_clk (in)
     29.3   74.3 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     23.8   98.0 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     46.6  144.6 ^ u_gate_second.u_cell/GCLK (ICGx4_ASAP7_75t_SL)
     38.8  183.4 ^ clkbuf_0_second_clk/Y (BUFx16f_ASAP7_75t_SL)
     31.8  215.2 ^ clkbuf_1_1_0_second_clk/Y (BUFx16f_ASAP7_75t_SL)
     27.4  242.6 ^ clkbuf_leaf_5_second_clk/Y (BUFx16f_ASAP7_75t_SL)
     25.6  268.2 ^ u_second_pass.clock_gate_0/GCLK (ICGx2_ASAP7_75t_L)
     24.0  292.2 ^ clkbuf_0__053074_/Y (BUFx16f_ASAP7_75t_SL)
     31.5  323.6 ^ clkbuf_1_1_0__053074_/Y (BUFx16f_ASAP7_75t_SL)
     61.4  385.0 ^ clkbuf_leaf_7__053074_/Y (BUFx16f_ASAP7_75t_SL)
     11.7  396.8 ^ u_second_pass.carry_last[4]_reg/CLK (SDFHx1_ASAP7_75t_L)

The tree builder stops its H-tree at 15 sinks a region, so even a bank of 64
flops gets three levels below its gate, and every other branch is then
balanced to this one with delay cells (103 of them, 15 in a row ahead of the
ungated flops). Meeting the 300 ps budget needs a shallower structure below
the bank gates (a gate driving its bank through one level of buffers), which
the tree builder cannot be told to build. That is left for the next pass.

Gates high in a balanced tree see the clock early, so their enables lose the
depth below them: the bank gates about 150 ps and the unit gates about
280 ps. After C2 the worst setup endpoints were clock-gate enables (24 of
the 297 violating endpoints, up to -201 ps at ``u_gate_decision.u_cell/ENA``).

Skew schedule
-------------

Hanging the macro clock pins straight on tree nets made them late, not early
(+35 to +97 ps against a plan of -40 ps): each pin has 25 fF, and the long
wires reached a slew of 388 ps. The schedule stage now gives each macro a
BUFx12f beside its pins, chooses the tree net below the macro's own gate by
estimate, and corrects the choice over a few rounds by the measured error.
The tap memory's gate sat behind eight delay cells that balanced its two
flops, so nothing below it was early enough. The stage moves such a chain
below the gate. With both, C2 achieved -46.6 ps (window memories),
-47.6 ps (decision memories), -40.2 ps (phase history) and -54.8 ps (tap
memory) against -40 ps, all within the 20 ps that the specification allows.

Repair after the tree
---------------------

With the slow and fast corners loaded together, ``repair_timing -setup``
printed no iteration in 15 minutes. With the slow corner alone it took the
worst slack from -206 ps to -35 ps in about three minutes. Setup is since
repaired with the slow corner alone and hold in a session with both. Hold
repair at FF on the C2 tree inserted about 3,000 buffers (1.2% area) in
12 minutes and was stopped there with -33.7 ps left.
