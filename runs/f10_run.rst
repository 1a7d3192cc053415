Run F10: the clock tree of trials C18 and C21 through sign-off
==============================================================

F10 is ``make signoff THREADS=8 RUN=F10`` with an empty HOME in a fresh
clone of commit ``551ecc0`` and an empty build folder. It ran through
detailed routing and two ECO rounds, which left one endpoint 0.9 ps short
of setup at SS (row L12 of the design review). The run was stopped as it
entered the final stage, the clone moved to ``71b1ff7``, which changes only
the ECO setup session's margin, and ``make signoff`` went on. Make compares
its stages' inputs by content, so it kept synthesis to detailed routing and
ran the ECO stage, the views and the checks again. Synthesis and placement
are byte for byte those of F8, and the clock-tree stage that of trial C21.
Figures that involve a memory rest on the memories' typical-only views and
are estimates.

Stages
------

.. list-table:: 8 threads
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 2
     - 56,981 cells, 52,898 logic cells, 19.6% SLVT
   * - floorplan and placement
     - 9
     - 60% of the core, as F8
   * - clock tree and schedule
     - 8
     - leaf hanging worst 14.0 ps, macro schedule worst 15.7 ps, 27
       repeaters on long hangs
   * - repair after the tree
     - 9
     - setup -19.9 ps, hold +4.7 ps, 1,994 hold buffers (F8: -65.1 ps and
       3,186)
   * - global route
     - 14
     - setup -36.6 ps, TNS -426 ps, hold +6.1 ps, no overflow (F8: -67.3
       ps, -2,320 ps)
   * - detailed route
     - 18
     - 0 router markers
   * - ECO, first attempt (``551ecc0``)
     - 53
     - two rounds, setup -0.9 ps at one endpoint left
   * - ECO (``71b1ff7``)
     - 57
     - met after two rounds
   * - final views, GDS, sign-off and own checks
     - 37
     - below

ECO rounds at ``71b1ff7`` (``build/reports/eco_rounds.txt``):

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -0.9 (func SS)           -12.8 (func FF)            698     3      0
   1         266    785       0  -0.7 (func SS)           +3.9 (func FF)               0     0      0
   2          25     94       0  +2.9 (func SS)           +4.7 (shift FF)              0     0      0

The first attempt's rounds 1 and 2 ended at -1.0 and -0.9 ps at SS: each
time the setup session swapped pins on the path into
``u_first_pass.lane1.h2[11]_reg`` and saw +0.9 and +0.5 ps, and the next
extraction gave less. With the 5 ps margin round 1 saw +6.0 ps and its
extraction -0.7 ps on the enable of ``u_first_pass.clock_gate_0``; round 2
closed it.

Before any repair (round 0) the routed clock slew was read at every clock
input at TT: the worst is 62.6 ps at the input of the first unit's trunk
buffer (``clktrunk_u_gate_first/A``, behind the unit gate and 94 um of
trunk wire), and the worst register clock pin is under 55 ps. C18's tree
had 19 inputs above 60 ps, up to 200 ps.

Sign-off
--------

``SIGNOFF FAIL limequat_srt (not signed off): 23 passed; failed: slack,
clocks; open: power, ir``. Slack and clocks failed on one item each, the
pending row: every timing item passed, and sign-off asked for the rows to
go.

.. code-block:: text

   FAIL  slack   42 of 43 items passed
         fail pending/*: nothing fails under the pending row limequat_srt:slack: remove the row
   FAIL  clocks  22 of 23 items passed
         fail pending/*: nothing fails under the pending row limequat_srt:clocks: remove the row

.. list-table:: sign-off's timing items, func
   :header-rows: 1

   * - Item
     - F10
     - F8
   * - Setup, SS
     - +2.9 ps, ``u_first_pass.lane1.c3[6]_reg`` to ``h2[11]_reg``
     - -29.8 ps at 16 endpoints
   * - Setup, TT and FF
     - +103.2 and +152.3 ps
     - met
   * - Hold, SS and FF
     - +15.1 and +5.0 ps
     - +2.7 ps at FF
   * - Clock slew, TT
     - 43.6 ps at ``u_capture_control.valid_q_reg/CLK``, 0 of 7,407 pins
       over 60
     - 68.0 ps, 1 pin over
   * - Port skew, core_clk (at most 44.45 ps)
     - 17.3 / 16.8 / 16.3 ps at SS / TT / FF
     - 41.6 ps at SS

Every other check passed as in F8: rtl (7 of 7), equiv, gatesim (24 of
24), bench (15 of 15), coverage, mutants (the same three survivors), drc,
lvs, routing, electrical, crossings, sdc, constrained, exceptions, macros
and the goals. Power and ir stop on the locked ``macro_mw`` of 0.0
(``tool:`` rows). The same checks in the trial configuration on F10's
files gave 75.2 mW on the workload at TT (51.1 mW in the macros: each
decision memory 2.66 mW from Liberty plus 2.5 mW, the tap memory 0.13 plus
5.0 mW, each two-port memory 5.05 to 5.07 mW) and VDD 2.41% (16.9 mV at
``u_window_b1.u_macro``), VSS 1.19% (8.4 mV).

Sign-off again
--------------

``signoff/pending`` then kept only the power and ir rows (commit
``2455f8e``), and the abstract and the models were committed under
``views/`` with ``[[rebuilt]]`` entries. Sign-off ran again in the same
clone on the same build at commit ``02156f0`` (``signoff run
signoff/limequat_srt.toml --record -j 8``), which wrote the figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   SIGNOFF OPEN limequat_srt (not signed off): 26 passed; open: power, ir;
   not applicable: lock, frozen, antenna, levels, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - F10
     - F8
   * - Insertion delay, SS / TT / FF (at most 350 ps)
     - 266.1 / 208.4 / 179.8
     - 313.1 / 248.4 / 216.9
   * - Skew among unscheduled flops (at most 80 ps)
     - 53.8 / 44.7 / 41.1
     - 97.2 (fail) / 79.2 / 71.4
   * - core_clk port registers from the mean (within 30 ps)
     - 20.6 / 18.1 / 17.6
     - 41.6 (fail) / 31.6 (fail) / 26.9
   * - adc_clk, hclk port registers, SS
     - 9.0, 6.8
     - 9.6, 4.6
   * - Scheduled offsets (within 20 ps)
     - every entry at every corner; worst the decision memories, off by
       17.1 ps at FF
     - decision memories off by 22.2 ps at FF (fail)
   * - Clock gating, SLVT, hold buffers
     - 97.7%, 18.1%, 1.85%
     - 97.7%, 22.1%, 2.89%
   * - Floorplan and scan rules
     - 79 of 79
     - 79 of 79
   * - Abstract
     - 10 of 10
     - 10 of 10
   * - Scan shift, reset check
     - 18 of 18 chains, no control output unknown
     - same
   * - Idle power
     - 4.1% (1.216 of 29.510 mW)
     - 4.4% (1.518 of 34.636 mW)

Not run or not checked
----------------------

- The Liberty models' output arcs still carry one delay each, the latest
  (hold optimism up to 144.9 ps at SS at ``hreadyout``).
- The ECO setup session's estimate was up to 7 ps better than the next
  extraction; the margin of 5 ps closed setup in the second round only.
