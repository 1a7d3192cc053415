Runs F7 and F8: the release run
===============================

F8 is the run of release 1.0: ``make signoff THREADS=8 RUN=F8`` with an empty
HOME in a fresh clone and an empty build folder, on the flow of commit
``6f7d601``. Figures rest in part on the memories' typical-only views where
they involve a memory, and are estimates there.

F7, a clean clone of ``5d47e5e``, stopped after the clock tree: the third
round of the macro schedule overshot to 23.5 ps from its target, after
11.8 ps in the second, and the stage stops above 20 ps (design review row
L8). Commit ``0668300`` keeps the round with the smallest error. F8 started
from a fresh clone of that commit and ran through detailed routing. In the
first ECO round the hold session saw -3.4 ps where the round's checks found
-10.2 ps at FF on the decision inputs, because it read the constraints
before the parasitics (row L10). The run was stopped, the clone moved to
``6f7d601``, which changes only ``flow/eco.tcl`` and ``flow/eco_setup.tcl``,
and ``make signoff`` went on. Make compares its stages' inputs by content,
so it kept synthesis to detailed routing and ran the ECO stage, the views
and the checks again. The placement of F8 is byte for byte that of F7.

Stages
------

.. list-table:: 8 threads
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 3
     - 56,981 cells, 52,898 logic cells, 19.6% SLVT
   * - floorplan and placement
     - 15
     - 60% of the core
   * - clock tree and schedule
     - 9
     - macro schedule worst 11.8 ps (round 1 kept)
   * - repair after the tree
     - 5
     - setup -65.1 ps, hold +4.6 ps, 3,186 hold buffers
   * - global route
     - 12
     - setup -67.3 ps, TNS -2,320 ps, hold +10.3 ps, no overflow
   * - detailed route
     - 22
     - 0 router markers
   * - ECO, two rounds
     - 57
     - below
   * - final views, GDS, sign-off and own checks
     - about 60
     - below

ECO rounds (``build/reports/eco_rounds.txt``):

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -29.9 (func SS)          -11.2 (func FF)            330     1      0
   1         476   1564       0  -31.0 (func SS)          +2.4 (func FF)               0     0      0
   2          18    243       0  -29.8 (func SS)          +2.7 (func FF)               0     0      0

Sign-off
--------

``SIGNOFF OPEN limequat_srt (not signed off): 23 passed; open: power, ir,
slack, clocks``. Every other check passed, among them rtl (7 of 7, 2 of
24,185 compare points on random cycles), equiv, gatesim (24 of 24), bench
(15 of 15), coverage, mutants (the same three survivors), drc, lvs,
routing, electrical, crossings, sdc and the goals (die 31,828 um2, aspect
1.615). Sign-off applies 5% of the period (44.45 ps) to port skew, which
F8's 41.6 ps meets; the project's own limit of 30 ps does not.

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.029794 ns (at least 0), dec_valid to
                 u_gate_decision.u_cell/ENA; 16 of 16479 endpoints miss, by 0.1482 ns in all
   OPEN  clocks  fail slew/func/TT: 67.951 ps (at most 60), u_late_start_sync.stage1_reg/CLK;
                 1 of 7407 pins over (the same in shift)

Setup misses at SS in ``func`` only, at 16 endpoints. The worst ends at the
enable of ``u_gate_decision`` from ``dec_valid``: the unit gate sits at the
clock entry and its clock arrives about 230 ps before the mean flop, which
the port's budget counts from. The next paths launch from
``u_second_pass.u_position.head_next_word[0]_reg``, whose clock passes a
copy of a bank gate and two tree levels below it (293.0 ps), and capture at
``pair_index[13]_reg`` on a leaf of direct flops (187.0 ps), so 106 ps of
the cycle go to the clock.

Static IR and power stop on the locked limits' ``macro_mw`` of 0.0 for the
two-port memories (``tool:`` rows in ``signoff/pending``). The same checks
in a trial configuration with 0.001 mW in their place, on F8's files, gave
79.6 mW on the workload at TT (51.1 mW in the macros) and VDD 2.47%
(17.3 mV at ``u_window_b1.u_macro``), VSS 1.37% (9.6 mV), both passing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - F8
     - F6
   * - Insertion delay, SS / TT / FF (at most 350 ps)
     - 313.1 / 248.4 / 216.9
     - 308.5 / 244.4 / 214.1
   * - Skew among unscheduled flops (at most 80 ps)
     - 97.2 (fail) / 79.2 / 71.4
     - 107.6 / 86.8 / 78.2
   * - core_clk port registers from the mean (within 30 ps)
     - 41.6 (fail) / 31.6 (fail) / 26.9
     - 72.4 / 57.1 / 49.2
   * - adc_clk, hclk port registers, SS
     - 9.6, 4.6
     - 5.9, 3.7
   * - Scheduled offsets (within 20 ps)
     - all at SS and TT; decision memories -17.8 ps at FF against -40
       (fail)
     - window and tap at FF fail
   * - Clock gating, SLVT, hold buffers
     - 97.7%, 22.1%, 2.89%
     - 97.7%, 20.0%, 2.86%
   * - Floorplan and scan rules
     - 79 of 79
     - 77 of 79
   * - Abstract
     - 10 of 10
     - 10 of 10
   * - Scan shift, reset check
     - 18 of 18 chains, no control output unknown
     - same
   * - Idle power
     - 4.4% (1.518 of 34.636 mW)
     - 4.3%

The skew schedule with these offsets is ``doc/skew_schedule.rst``. The skew
that remains comes from the gated flops of the first and second pass,
whose gate copies sit at different depths of the tree that the builder
makes below each trunk (see trials C16 to C20, which remove it on this
placement, after the release).

Not run or not checked
----------------------

- The hold optimism of the Liberty models' output arcs (one delay per arc,
  the latest) is listed in the integration notes, not repaired.
- The models and the abstract are not committed, so sign-off's
  ``rebuilt`` check holds no hand-off view to the build.
