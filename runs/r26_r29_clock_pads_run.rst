Runs R26 to R29: clock pads at the start check's sinks, and the release run
===========================================================================

Run R25's sign-off failed setup at SS in ``func`` at -21.3 ps on the path
from ``dec_valid`` through the start check to
``u_sequencer.clock_gate_1/ENA`` (``runs/r25_eco_tool_stop_run.rst``).
These runs moved the capture clock of that path's three failing sinks
later in the ECO stage, with no timing exception, and then built the
block once from an empty build folder. Every figure that involves a memory
rests on its typical-only view and is an estimate.

The cause, read on R25's final database
---------------------------------------

A probe session on R25's final database and SPEF (SS, ``func``) listed
the endpoints below 0 ps. All three are reached from ``dec_valid``, whose
input delay counts from the mean arrival of the port registers:

.. code-block:: text

   endpoint                                  setup   clock pin at  hold    launch slack from the sink
   u_sequencer.clock_gate_1/ENA              -21.3   135 ps        +210    >= 208 ps (its 40 gated flops)
   u_sequencer.accept_toggle_reg/D            -6.8                 +84     677 ps
   u_host_bridge.command_error_reg/D          -5.4                 +89     504 ps
   next: u_gate_decision.u_cell/ENA           +5.2
         report_cause[*]                      +7 to +10

``u_sequencer.clock_gate_1`` is a whole bank gate on the ungated trunk,
so its clock pin sees the clock about 100 ps before the flops' mean, and
an ICG's enable has 41.6 ps of setup. Each of the three sinks has far
more slack on the paths that it launches than it lacks on the path that
it captures, and its inputs hold by 84 ps or more. A later clock at the
three sinks therefore moves the miss to paths that have room, without a
timing exception and without a change to the start check. The gated
flops behind ``clock_gate_1`` held by 26 ps or more at SS.

The same probe found why the ECO's setup session had claimed repairs on
this path (+3.4 and +5.7 ps in its own table) that extraction did not
show: the session read the SPEF of the round before, and every net that
it changed fell back to OpenROAD's wire-load estimate (EST-0027). The
session now estimates placement parasitics first, so a changed net is
timed from its placement, and the SPEF still sets the start; it read the
same -21.3 ps on R25's round 3 hold database.

Flow changes
------------

- ``773225a``: ``flow/eco_clock_pads.tcl`` puts a chain of BUFx4f pad
  buffers, named ``eco_clkpad_<instance>_<k>``, at each clock pin that
  ``ECO_CLOCK_PADS`` names with its stage count. The first round's hold
  session adds them after ``global_route -start_incremental``, and hold
  repair in scan shift runs in that round. A name that is not in the
  design, a pin on no clock net or a missing cell stops the stage (FLW 326
  to 330).
- ``f44620c``: one pad each at the two port registers (two in R26), and
  ``ECO_CLOCK_REPEATERS``, which puts a BUFx12f repeater halfway from a
  clock net's driver to a named input (FLW 331 to 335), for the farthest
  leaf of ``u_sequencer.clock_gate_0``. The bad names, an output pin and a
  data pin were each seen to stop the procedure on R25's routed database.

Run R26: the ECO of ``773225a`` on R25's routed database
--------------------------------------------------------

R26 is ``make signoff THREADS=8`` in a fresh clone of ``773225a`` whose
build folder held R25's results from synthesis to detailed routing, with
their stamps, so that make began at the ECO. Seven pads went in (three at
the bank gate, two at each port register). Round 0 met nothing, round 1
was repeated once after a pin without access point at
``u_second_pass.u_previous.low_bits[9]_reg/SI``, as in R24 and R25, and
then met every check. Round 1 added 257 hold buffers, and its setup
session resized 1,216 cells (1,078 to a faster threshold voltage), added
250 buffers and swapped 224 pin pairs; 5,522 nets were routed again with
0 router markers. The stage took 60 minutes.

.. code-block:: text

   setup  func SS +5.3 ps, at u_gate_decision.u_cell/ENA
   hold   func FF +0.8 ps

The own clock checks, run by hand on R26's final database, failed twice:

.. code-block:: text

   port registers, core_clk   SS 32.2 ps at u_host_bridge.command_error_reg (limit 30), TT 24.2, FF 19.4
   skew, unscheduled flops    SS 71.7, TT 51.5, FF 43.3 ps (limit 80)
   clock slew at TT           62.6 ps at clkleaf__060172__11/A, 1 of 8,550 inputs over 60 ps

The port register sat two pads after the mean, and the slow leaf is the
farthest of the twelve leaf buffers that the whole gate
``u_sequencer.clock_gate_0`` drives over 93 by 51 um, 68 um from the gate
(R25 61.9 ps at the same input). Its 18 coefficient flops launch and take
paths with over 500 ps of slack at SS, and held by 5.8 ps at FF in R25.
Hence ``f44620c``. An environment restart ended R26 before sign-off.

Run R27: ``773225a`` from an empty build folder
-----------------------------------------------

R27 is ``make signoff THREADS=8`` in a fresh clone of ``773225a`` with an
empty build folder. Its synthesized netlist and its clock-tree, repaired
tree and global-route databases were byte for byte those of R25 (a849fdc
with the same flow scripts up to the ECO); the placed database differed in
its bytes only. The restart ended it in detailed routing.

Run R28 was the ECO of ``f44620c`` on R25's routed database, as R26, and
the restart ended it in the ECO's first rounds.

Run R29: ``make signoff`` of ``f44620c`` from an empty build folder
-------------------------------------------------------------------

R29 is ``make signoff THREADS=8`` with an empty HOME in a fresh clone of
``f44620c`` with an empty build folder. Its stages read as R25's up to the
ECO: synthesis 67,373 cells (8.2% SLVT), the clock-tree schedule's worst
group error 15.3 ps with 44 repeaters on long hangs, global route -33.9 ps
at SS in ``func`` before its repair, detailed route 0 violations, and ECO
round 0 -20.6 ps of setup at SS on the start check's three sinks and
-9.1 ps of hold at FF. The stages took 3 minutes for synthesis, 22 for
placement, 14 for the clock tree and its schedule, 14 for the tree's
repair and hold, 26 for global routing, 34 for detailed routing, 93 for
the ECO, 4 for the final database and 23 for the hand-off models.

The ECO's summary (``build/reports/eco_rounds.txt``, kept as
``runs/r29_eco_rounds.txt``):

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -20.6 (func SS)          -9.1 (func FF)             332     0      0
   1         521   5502       0  +6.8 (func SS)           -5.0 (func FF)               0     0      0
   2          38    477       0  +4.7 (func SS)           +4.7 (func FF)               0     0      0

Round 1's hold session put in the five pads and the repeater, 16 buffers
in 9 nets and 248 hold buffers; its setup session added 251 buffers,
resized 1,218 cells (1,080 to a faster threshold voltage) and swapped pins
on 221. It was repeated once after a pin without access point at
``u_second_pass.u_previous.low_bits[9]_reg/SI``, as in R24, R25 and R26. Round
1 left hold at -5.0 ps at FF on five of the 18 coefficient flops behind
the new repeater, whose clock it had made later (R25: 5.8 ps of hold on
their scan inputs at FF). Round 2 added 28 hold buffers and 10 buffers,
resized 86 cells and swapped pins on 33, and met every check at SS, TT
and FF in both modes on its own extraction: setup +4.7 ps at SS at
``u_gate_decision.u_cell/ENA`` (TT +98.0, FF +147.0), hold +4.7 ps at FF
(SS +13.0, TT +10.5).

On R29's final database and SPEF the start check's sinks read
(``runs/r29_start_check_probe.tcl`` at SS and FF):

.. code-block:: text

   sink                                 clock pin SS/FF   setup SS   hold FF (inputs)        launch slack SS
   u_sequencer.clock_gate_1 (3 pads)    209.0 / 139.5     +18.2      ENA +95.7               162.4 (its 40 gated flops)
   u_sequencer.accept_toggle_reg (1)    254.0 / 168.9     +23.9      D +39.4, SI +7.2        671.1
   u_host_bridge.command_error_reg (1)  254.3 / 169.2     +18.0      D +28.1, SI +6.4        506.7

R29 was stopped once its hand-off models were written and compared (every
model within its bounds). The models and abstract went to ``views/`` in
``37dc05e``, which changes nothing else.

Run S29: sign-off of ``37dc05e`` on R29's build
-----------------------------------------------

S29 is ``make signoff THREADS=8 RUN=R29 RUN_COMMIT=f44620c`` with an empty
HOME in a fresh clone of ``37dc05e`` whose build folder was a copy of
R29's, less its sign-off folder. make found every flow stage and the
hand-off models up to date and began with the own checks beside ``signoff
run --record``. ``RUN`` and ``RUN_COMMIT`` name R29 and its commit in the
skew schedule document, whose database is R29's. Before S29, a ``make -n
signoff`` in the same clone ran the sign-off command for real, since make
runs a recipe line that names ``$(MAKE)`` even under ``-n``; it was
stopped after 33 minutes, and S29 started with no sign-off folder.

``signoff run --record`` gave SIGNOFF PASS with 28 checks passed;
``lock``, ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
were not applicable (the clone had no specification lock beside it to
compare). The ``rtl`` check took 2,526 s. Every own check passed, and the
figures went to ``runs/signoff.csv``.

.. code-block:: text

   slack      setup func SS +4.7 ps (u_gate_decision.u_cell/ENA), TT +98.0, FF +147.0; shift SS +3,345.8
              hold SS +13.0, TT +10.5, FF +4.7 ps (func and shift)
   clocks     register clock-pin slew at TT 36.0 ps; port skew core_clk 17.6 ps at SS (at most 44.5)
   crossings  17 of 17 items, the accept toggle's synchronizer among them
   rebuilt    13 of 13 items: views/ holds R29's abstract and models
   power      79.0 mW at TT on the workload (estimate); IR drop VDD 2.48%, VSS 1.15%
   cells      synth_cells 67,363; cell area 10,947.1 um2

   own checks (S29, on R29's final database)
   clock slew at TT           52.2 ps at clkleaf__060172__0/A, 0 of 8,549 inputs over 60 ps
   port registers, core_clk   SS 19.1, TT 12.9, FF 10.3 ps from the mean (at most 30)
   skew, unscheduled flops    SS 70.8, TT 50.7, FF 43.2 ps (at most 80)
   insertion delay            SS 285.4, TT 219.4, FF 188.0 ps (at most 350)
   schedule offsets           every entry within 18.5 ps of its plan (at most 20)
   floorplan 86 of 86, abstract 12 of 12, scan shift 18 of 18 chains, reset check 0 unknown,
   clock gating 97.6%, SLVT 13.0%, hold buffers 1.79%, idle power 4.1% of full load

The repeater took the coefficient gate's farthest leaf below the limit;
the slowest tree input at TT is now another leaf of the same gate. The
port registers moved from 32.2 ps (R26, two pads) to 19.1 ps at SS.
