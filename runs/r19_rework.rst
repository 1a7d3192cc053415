Runs T9, R18 and R19: release 1.4 rework
========================================

The rework rounds the shifts of the timing loop and the LMS update, lets the
start check see a decision word taken in its cycle, stages the host bridge's
reset, and times the reset assertion paths through the synchronizers' clear
arcs. It also pads the ungated adc_clk subtree of the clock tree and raises
the ECO's setup margin from 5 to 20 ps. Every figure that involves a memory
rests on its typical-only view and is an estimate.

T9: the adc_clk pads at the clock-tree stage
--------------------------------------------

T9 ran ``make place`` at 8 threads on a clone of ``53811cc`` (release 1.4's
RTL and constraints) and then ``make cts`` at 4 threads with the flow
scripts of ``56515e8``. In R17 the tree builder had given the ungated
adc_clk flops a register tree of their own, one capture gate stage shorter
than the flops behind the gates. The new stage found that subtree and padded
it in one round:

.. code-block:: text

   round 0: clkbuf_regs_1_ ungated flops at 110.3 ps, gated at 184.3 ps, 5 pad buffers added
   round 1: clkpad_clkbuf_regs_1__0_1 ungated flops at 186.0 ps, gated at 182.9 ps, 0 pad buffers added

``make clock-skew CORNER=slow`` on the clock-tree database (estimated
parasitics) then gave the adc_clk port registers 2.1 ps from their mean of
183.0 ps, where trial T8 had 70.8 ps on R17's tree:

.. code-block:: text

   PASS port registers on adc_clk 2.1 ps from the mean 183.0, at most 30, at u_capture_control.late_start_reg/CLK (34 registers)
   PASS port registers on core_clk 13.3 ps from the mean 248.6, at most 30, at u_decision_store.write_address[4]_reg/CLK (230 registers)

R18: stopped at global route
----------------------------

R18 was ``make signoff THREADS=12`` in a fresh clone of ``56515e8`` with an
empty build folder and HOME. After the clock tree's repair its worst setup
paths at SS (estimated parasitics) were these:

.. code-block:: text

   dec_ready (output)                           444.00  506.32  -62.32 (VIOLATED)   path delay
   u_second_pass.clock_gate_0_part6/ENA        1048.28 1123.86  -75.58 (VIOLATED)   core_clk
   u_second_pass.u_equalizer.sums[100]_reg/D   1076.05 1136.75  -60.70 (VIOLATED)   core_clk

The first was the constraints' doing. core_rst_n's input delay counted from
core_clk's mean arrival (259 ps), and the bound from the port ignores clock
latency, so it counted none at the output: the path had 185 ps where the
integration notes give 444 ps. The same reference left the paths from
core_rst_n through the synchronizer's clear into the units' reset logic
259 ps tighter than the pin bound, at -5.5 ps on about 600 endpoints. Sign-off's
early check on R18's placement also found that the crossing exceptions
written with ``-through`` the clear pins matched no path there. Commit
``22f4bb5`` counts core_rst_n and adc_rst_n from the clock edge at the port
and bounds the clear-arc crossings at the stages that they reach. On R18's
tree-stage database every path from a reset port then had at least 196 ps
of slack (core_rst_n to dec_ready 247 ps against 444 ps), and
``signoff run --early`` on R18's placement passed sdc, constrained and
exceptions. R18 was stopped in global routing, and R19 started from a fresh
clone.

The two core_clk paths are not the constraints': R18's placement already
ended at -49.0 ps on the equalizer's ``sums[100]_reg``, where T9's placement
of release 1.4's netlist ended at -2.9 ps, and R19's placement started its
repair from the same figures as R18's (-148.4 ps, TNS -12,848 ps).

R19: the rework from a clean clone
----------------------------------

R19 is ``make signoff THREADS=12 ECO_ROUNDS=2`` with an empty HOME in a
fresh clone of ``22f4bb5`` with an empty build folder, on this machine.
Every OpenROAD session ran at 12 threads. The ECO was limited to two rounds
on the command line to fit the session, and when detailed routing ended
later than planned, make was stopped as the ECO began and started again in
the clone with ``ECO_ROUNDS=1``, so the ECO ran from its round 0 with one
repair round. The stages before it were R19's own and up to date by their
stamps.

.. code-block:: text

   stage                    setup WNS (ps)   TNS (ps)   endpoints   other
   synthesis                      -               -          -      56,180 cells, 52,053 logic, 17.2% SLVT
   placement                    -49.0         -298.7         -      58% utilization
   clock tree, after repair     -69.7        -5,527          -      adc_clk subtree 113.9 -> 189.4 ps (gated 185.8)
   global route, after repair  -101.0       -13,229          -      overflow 0
   detailed route                 -              -           -      0 violations
   ECO round 0, extracted       -61.1        -3,923.6      224      hold +1.7 SS, -8.8 FF (24); slew 212
   ECO round 1, extracted       -77.2        -2,471.3      173      hold +15.5 SS, +2.5 FF; slew 0; 455 cells resized, 7 buffers

The worst setup endpoints after detailed routing, at SS in ``func``:

.. code-block:: text

   u_second_pass.u_smoother.summed_word[22]_reg    -61.1 ps
   u_second_pass.u_position.pair_index[13]_reg      -56.8 ps
   u_second_pass.u_equalizer.sums[100]_reg          -56.0 ps
   u_second_pass.u_equalizer.history_a[0][5]_reg    -46.9 ps

core_rst_n reached ``dec_ready`` with 100.1 ps of slack there. The round's
setup session estimated -40.0 ps at 25 endpoints, and its extraction gave
-77.2 ps (``summed_word[22]_reg``, then ``sums[100]_reg`` at -68.3 ps), so
the estimate was 37 ps optimistic, where R17's was 15 ps. Round 1 fixed
every hold and slew miss.

The setup misses come from synthesis. The equalizer's RTL is release 1.4's,
but ABC maps the flat design as a whole, and in R19's netlist it built the
path from ``products[231]_reg`` to ``sums[100]_reg`` in 25 cells and
837.0 ps (no wires, SS), against 22 cells and 722.4 ps in release 1.4's
netlist (T9's floorplan database). The same netlist has 313 fewer cells and
1,074 fewer SLVT cells. T9's placement of release 1.4's netlist ended at
-2.9 ps, as T6's did, R19's at -49.0 ps, and the gap grew through the stages.
The next step is a synthesis that holds the datapath adders' structure, or a
tighter delay target for ABC, judged at placement; no run has tried either.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF FAIL limequat_srt (not signed off): 25 passed; failed: clocks, rebuilt; open: slack; not applicable: lock, frozen, antenna, levels, faults, record
   fail setup/func/SS: -0.077182 ns (at least 0), u_second_pass.last_pair[4]_reg/QN to u_second_pass.u_smoother.summed_word[22]_reg/D; 173 of 16533 endpoints miss, by 2.471 ns in all
   fail pending/port_skew/func/*/adc_clk: nothing fails under the pending row limequat_srt:clocks:port_skew/func/*/adc_clk: remove the row
   FAIL clock slew 71.0 ps at clktree_u_gate_first_2_5/A, at most 60 at TT (5 of 8526 clock inputs above)

The clocks check failed only because the adc_clk port skew now passes under
its pending row, which is removed. ``rebuilt`` failed because ``views/``
held R17's abstract and models; R19's have replaced them. Equivalence, RTL,
structure, crossings, bench (15 of 15), gatesim (24 of 24), coverage,
mutants (the three known survivors only), DRC, LVS, power, IR, electrical,
sdc, constrained and exceptions passed. Hold was met at +2.5 ps (worst,
sign-off). Power on the workload was 75.6 mW (estimate), cell area
9,253.9 um2, synth_cells 56,170.

The own clock checks passed the adc_clk port registers at every corner
(7.3, 7.9 and 7.4 ps from their mean at SS, TT and FF, where R17 had 72.5,
57.2 and 49.5 ps) and failed only the clock slew of the tree's inputs at TT,
71.0 ps at 5 inputs (R17 56.9 ps). Idle power was 4.1% of full load. The
other own checks (floorplan, targets, abstract, scan shift, reset check)
passed. The skew schedule document was not regenerated from R19, and the
layout picture in ``runs/routed.png`` is R19's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.4)
     - R19 (rework)
   * - Setup, func SS
     - -12.6 ps, 2 endpoints
     - -77.2 ps, 173 endpoints
   * - Hold, worst
     - +5.0 ps
     - +2.5 ps
   * - adc_clk port skew, SS
     - 66.2 ps
     - passed
   * - adc_clk port registers from their mean, SS
     - 72.5 ps
     - 7.3 ps
   * - Clock slew of tree inputs, TT
     - 56.9 ps
     - 71.0 ps (5 inputs)
   * - Power, workload, TT
     - 75.05 mW
     - 75.6 mW
   * - synth_cells
     - 56,483
     - 56,170
