Trials T1 to T5: release 1.4 with spare cells
=============================================

The trials built release 1.4, release 1.3's function from the folded-in RTL
with spare cells, at 12 threads in clones of the commits named below. Each
started from the synthesized netlist and floorplan of the first, which the
stamps matched, and T3 to T5 also from T2's placed database. Figures are
estimates where they involve a memory's typical-only view, and the clock
slews quoted for the clock-tree stage use parasitics estimated from
placement.

T1: loose supply pins
---------------------

T1 (commit ``18bc284``) stopped in placement:

.. code-block:: text

   [INFO FLW-0171] Placed 40 spare clusters of 23 cells and 3 tie cells each, 14 grid points without room.
   [ERROR FLW-0150] 1920 supply pins are on no net.

The 1,920 pins are the supply pins of the 960 spare gates and tie cells,
which were dont_touch when the stage's ``global_connect`` ran, and
``global_connect`` passes over a dont_touch cell. The spare flops, which are
not dont_touch, were connected. The spare stage now connects the supplies
before it sets dont_touch. In the same step the fresh review of the plan
(design review rows S2, S5 and S8) gave each cluster a third AO22, a second
AOI22 and a tie-high cell and let a cluster move up to 15 um from its grid
point, which gives 46 clusters.

T2: spares placed, macro schedule missed
----------------------------------------

T2 (commit ``16bb8b6``) placed the 46 clusters, and the floorplan check
passed 86 of 86 items on the placed database:

.. code-block:: text

   PASS placed/utilization: 57.3% of the core, at most 70%
   PASS spares/clusters: 46 complete clusters, 46 planned
   PASS spares/kinds: 1334 spare cells in 15 kinds, each as planned
   PASS spares/distance: every register within 20.4 um of a complete cluster, farthest u_first_pass.lane0.c1_stage1\[1\]_reg, at most 25 um

The clock-tree stage reported 28 of 8,449 clock inputs above 60 ps at SS.
25 sat below two gates that the structure keeps whole on the ungated branch
and that drive leaf buffers of their own, two on the adc_clk port net, and
one was the first-pass trunk buffer at 60.2 ps:

.. list-table::
   :header-rows: 1

   * - Clock input
     - SS (ps)
     - Driver, load
   * - 16 leaf buffers below ``u_host_bridge.clock_gate_0``
     - 73.2 to 73.7
     - ICGx5, 16 BUFx8 inputs, 46 um of net
   * - 9 leaf buffers below ``u_sequencer.clock_gate_0``
     - 63.6 to 64.5
     - ICGx5, 9 BUFx8 inputs, 65 um of net
   * - ``clkbuf_0_adc_clk/A`` and a delay buffer beside it
     - 77.5, 72.9
     - the port's driving cell (BUFx4) over 52 um to the tree's root

The cause is the gates' load, not their wire: a whole gate is sized for two
flops a leaf, and above eight leaves it stayed at ICGx5, the largest entry.
Such a gate now takes ICGx8DC. With the two gates swapped on T2's tree, 3
inputs stayed over 60 ps at SS (the adc_clk root, its delay buffer and the
first-pass trunk at 60.2 ps), so the adc_clk port also got a root buffer at
its pin. The skew schedule stage then stopped:

.. code-block:: text

   round 4: clkschedule_1 on clktree_u_gate_first_3_0_net, 23.0 ps from its target
   [ERROR FLW-0420] A macro clock group lies 23.0 ps from its scheduled arrival.

T3 and T4: the phase history's write clock
-------------------------------------------

T3 (commit ``bdbe103``) built the tree with both clock changes. One of 8,439
clock inputs stayed above 60 ps at SS (the first-pass trunk, 60.2 ps), and
the schedule stopped as in T2. ``clkschedule_1`` drives the phase history's
write clock, which hangs on the first branch. Its top tree net gave an
arrival 22.6 ps later than the -40 ps plan and the branch's trunk 25.4 ps
earlier, so no point of the tree lay within the 20 ps tolerance. Release
1.3's placement had one, and the spares moved the first-pass logic enough to
lose it. T4 (commit ``3cfd6db``) let a hang take one repeater more than its
wire needs, and its rounds chose the same points and stopped again, so that
change was reverted.

T5: the write clock at -30 ps
-----------------------------

T5 (commit ``865d0d9``) plans the phase history's write clock at -30 ps and
keeps its read clock at -40 ps, as release 1.2.1 did for the decision
memories. The schedule kept a round with every group within 16.2 ps:

.. code-block:: text

   round 4: clkschedule_1 on clktree_u_gate_first_3_0_net, 12.6 ps from its target
   round 4: 5 groups, mean error 11.1 ps, worst 16.2 ps

The rest of T5 ran through global and detailed routing to the ECO stage.
Setup at global route was -58.4 ps (TNS -373.8 ps), against -35.7 ps in
release 1.2's run R14. The worst path runs from the second pass's Farrow
output ``u_farrow_b_lane0.y[5]_reg`` to the equalizer's
``products[45]_reg``, whose launch clock passes tree buffers of 42 and
45 ps and arrives 82 ps after the capture clock. The ECO rounds did not
close it:

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)
   0           -      -       -  -23.7 (func SS)          -4.9 (func FF)
   1         229    873       0  -30.8 (func SS)          +4.5 (func FF)
   2          18    185       0  -22.1 (func SS)          +4.2 (func FF)
   3           1    115       0  -22.8 (func SS)          +4.4 (func FF)

   Result: not met. setup func SS -22.8 ps at 6 endpoints, TNS -51.2 ps

What failed or went unchecked
-----------------------------

- Setup at SS in ``func``: -22.8 ps at 6 endpoints after the ECO (listed
  in ``signoff/pending``). The cause to work on is the second branch's
  skew between the Farrow outputs and the equalizer's products, which the
  spare clusters in the second-pass channel may have lengthened; this was
  not shown.
- Sign-off, the own checks and the models' comparison on T5's final
  database had not finished when the record was written. The clock slew
  at SS was measured only at the clock-tree stage, with estimated
  parasitics.
- No release run of release 1.4 was made.
