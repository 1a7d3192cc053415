Run R20: the rework with the adders mapped alone
================================================

R20 is ``make signoff THREADS=12`` with an empty HOME in a fresh clone of
``f8a557d`` with an empty build folder, on this machine. Every OpenROAD
session ran at 12 threads, and no stage was restarted. ``f8a557d`` is run
R19's design (commit ``22f4bb5``) with one change to synthesis: each prefix
adder is mapped by ABC alone and unsized, the rest flat
(``runs/t10_t16_synthesis.rst``). Every figure that involves a memory rests
on its typical-only view and is an estimate.

Stages
------

Setup is at SS in ``func``. Up to global routing the parasitics are
estimated; from detailed routing on they are extracted.

.. code-block:: text

   stage                        setup WNS (ps)   TNS (ps)   endpoints   other
   synthesis                          -              -          -      67,227 cells, 62,704 logic, 8.5% SLVT, 8,763 um2
   placement                        +10.0           0           0      with the stage's 10 ps margin; design area 63%
   clock tree, after repair         -14.3          -25.8        2      u_gate_decision.u_cell/ENA
   global route, after repair       -17.2          -26.7        2      u_gate_decision.u_cell/ENA; overflow 0
   global route, final              -25.4         -275.6        -      u_second_pass.u_smoother.summed_word[18]_reg
   detailed route                     -              -          -      0 violations
   ECO round 0, extracted            -8.6          -26.8        6      hold +1.1 SS, -13.9 FF (19); slew 112 at SS
   ECO round 1, extracted            -4.8           -4.8        1      hold +19.1 SS, +2.6 FF; slew 0; 287 hold buffers
   ECO round 2, extracted            -3.9           -3.9        1      hold +19.1 SS, +5.0 FF; slew 0; 14 hold buffers, 4 Vt swaps, 5 pin swaps

R19 had -49.0 ps at placement, -69.7 ps after the tree's repair, -101.0 ps
at global route and -61.1 ps at the ECO's round 0. The placement and the
clock tree of R20 gave the same figures as trial T16 and its clock-tree
stage (``runs/t19_t20_clock_slew.rst``), at 5 and 2 threads.

The worst paths at global route start at ``u_second_pass.last_pair``,
whose fanout runs through about 190 ps of buffers before the smoother's
last-point select, its carry-save rows and its word adder. The slew misses
of round 0 are on the scan enable's nets to the second pass's bank gates
and equalizer registers (541 ps at SS against 320 ps), as in R19's round 0.

Round 1 fixed every hold and slew miss and left one setup endpoint, the
enable of ``u_sequencer.clock_gate_1``, reached from the input ``dec_kind``
(445 ps of input delay) through seven cells, the last an OR5x1 of 74.6 ps:

.. code-block:: text

   445.0  694.6 v input external delay
    11.0  705.6 v dec_kind (in)
    74.6  950.0 v _092344_/Y (OR5x1_ASAP7_75t_SL)
     8.1  982.0 ^ u_sequencer.clock_gate_1/ENA (ICGx4_ASAP7_75t_SL)
   -41.5  977.1   library setup time
           -4.8   slack (VIOLATED)

Round 1's setup session resized 51 cells (47 of them to a faster Vt) and
swapped pins on 14, and its own estimate ended at +11.2 ps. After
extraction the smoother's paths, worst at global route, met, and the
sequencer's gate enable missed by 4.8 ps.

Round 2 started its setup session at -4.84 ps on that endpoint, as
extraction had given, swapped the Vt of 4 cells and the pins of 5, and
estimated +11.2 ps. Extraction after rerouting gave -3.9 ps on the same
path. The session times the nets that it changes with parasitics
estimated from placement, and R19 and R20 both show that estimate to be
optimistic by 15 to 37 ps after routing, more than the round's 20 ps
margin.

R20 was stopped in its third ECO round, at the end of the session, so it
has no final database, views or sign-off. What it shows is that the
synthesis change removed the second pass's misses: after two rounds a
single input path, ``dec_kind`` to the enable of the sequencer's clock
gate, is 3.9 ps short at SS, and hold, slew, capacitance and fanout are
met in the ECO's checks of both modes at SS, TT and FF (worst hold
+5.0 ps at FF). Its figures come from the ECO's own checks, not from
sign-off, and no own check ran on it.
