Run R21: the rework with the core reset status mended
=====================================================

R21 is ``make signoff THREADS=12`` with an empty HOME in a fresh clone of
``533bb81`` with an empty build folder, on this machine. Every OpenROAD
session ran at 12 threads, and no stage was restarted. ``533bb81`` is run
R20's design (commit ``f8a557d``) with two changes. The register file keeps
its own mark of a sector held by the core, so that a core reset after an
``hresetn`` abort ends the sector with cause 6, and the ECO's setup session
repairs to a margin of 40 ps instead of 20 ps, since its estimate lost 15 to
37 ps at the next extraction in R17, R19 and R20. The six checks of an ECO
round now run side by side. Every figure that involves a memory rests on its
typical-only view and is an estimate.

Stages
------

Setup is at SS in ``func``. Up to global routing the parasitics are
estimated; from detailed routing on they are extracted.

.. code-block:: text

   stage                        setup WNS (ps)   TNS (ps)   endpoints   other
   synthesis                          -              -          -      67,176 cells, 62,659 logic, 10.9% SLVT
   placement                        +10.0           0           0      repair's figure with the stage's 10 ps margin; design area 63%
   clock tree, after repair         -16.6          -16.6        1      u_gate_decision.u_cell/ENA; 665 hold buffers
   global route, after repair       -19.9          -19.9        1      u_gate_decision.u_cell/ENA; overflow 0
   global route, final              -19.4          -29.9        -
   detailed route                     -              -          -      0 violations
   ECO round 0, extracted            +6.9            0          0      hold -0.2 SS, -9.8 FF (68); slew 438 pins
   ECO round 1, extracted            +3.6            0          0      hold +16.1 SS, +3.9 FF; slew 0; 322 cells added

The stages took 5 minutes for synthesis, 19 for placement, 19 for the
clock tree and its schedule, 17 for the tree's repair and hold, 34 for
global routing, 32 for detailed routing and 43 for the ECO, whose six
checks took under two minutes a round side by side (about 16 in series in
R20). The final database, GDS and views took 42 minutes, and sign-off with
the own checks beside it 41.

Round 0 met setup already, and its misses were hold at FF and the slew of
the scan enable's nets (517 ps at SS against 320 ps, as in R19 and R20).
Round 1's hold session fixed those, and its setup session started from
-30.4 ps on the hold session's database (estimated), resized 1,419 cells,
added 32 buffers and estimated +12.9 ps at the end, with three endpoints
short of the 40 ps margin. Extraction after rerouting gave +3.6 ps, so the
estimate was 9.3 ps optimistic this time.

Sign-off
--------

``signoff run --record`` in the clone gave SIGNOFF FAIL with 26 checks
passed, on two items. ``slack`` passed every timing item (setup +3.6 ps
at SS, hold +3.9 ps at FF, both in ``func``) but failed because
``signoff/pending`` still held a setup row that nothing failed under, and
``rebuilt`` failed because ``views/`` held R19's abstract and models.
Commit ``98d0761`` takes the row out and puts R21's views in ``views/``.
``lock``, ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
were not applicable in the clone.

.. code-block:: text

   setup  func SS +3.6   TT +103.2   FF +156.9 ps     shift SS +3,304.4 ps
   hold   func SS +16.1  TT +10.2    FF +3.9 ps
   clock slew at register pins, TT   33.4 ps, 0 of 7,414 over 60 ps
   port skew at SS                   core_clk 26.2 ps (at most 44.5), adc_clk 0.8, hclk 5.9
   IR drop (static)                  VDD 2.44% (17.1 mV), VSS 1.16% (8.12 mV)
   power, workload at TT             78.0 mW (estimate)
   cells                             synth_cells 67,166; cell area 10,673.1 um2

The own checks passed except the clock slew at TT, which is 64.0 ps at
``clktree_u_gate_first_3_1/A`` and 61.4 ps at ``clktree_u_gate_first_3_2/A``
against 60 ps (2 of 8,530 inputs; R19 71.0 ps at 5). Both hang on the
first unit gate's trunk end, a BUFx16f that drives three top-level buffers
across the branch. A BUFx24 in its place, timed on R21's final SPEF at TT,
gave 62.5 ps, so a larger driver alone does not close it.

Sign-off of the views
---------------------

Commit ``98d0761`` adds R21's views, the bench's hresetn-then-core-reset
sequence and documents to ``533bb81``, and changes no input of synthesis or
layout. A fresh clone of ``60413b5``, which has the same synthesis inputs,
synthesized the same netlist byte for byte. ``98d0761`` was pulled into
R21's clone and ``make signoff`` run again there, which reran no stage of
the flow, only the hand-off model comparison, the own checks and sign-off.
It is not a run from a fresh clone.

It gave SIGNOFF PASS with 28 checks passed, among them ``slack`` (42 of 42
items) and ``rebuilt`` (13 of 13), and the same figures as the first
sign-off (``runs/signoff.csv`` unchanged). ``lock``, ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` were not applicable.
The own checks gave the same results, the clock slew at TT failing as
before. ``doc/skew_schedule.rst`` was written from these summaries with
``scripts/skew_schedule.py --run R21 --commit 533bb81``.

The same ``make signoff`` repeated at ``e1b226a``, which changes documents,
run records and the reasons in ``signoff/pending`` only, gave SIGNOFF FAIL
with 27 checks passed, on ``rtl`` alone. That check matched 7,500 registers
instead of 7,539, left 36 registers of the RTL
(``u_second_pass.carry_previous_valid[*][2]`` and others) without a
partner, and found 84 next states that differ, among them
``u_second_pass.u_canceller.gradient``. It ended in 1,645 s against 2,461
and 2,476 s in the two passing runs. The netlist, the RTL and the
sign-off configuration were the same in all three. ``signoff run --only rtl`` on the same clone right after passed, with 7
of 7 items in 937 s.
