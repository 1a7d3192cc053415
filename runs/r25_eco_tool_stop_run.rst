Run R25 and trial T26: the ECO's stop on RSZ-0074, and sign-off after it
=========================================================================

R25 is ``make signoff THREADS=8`` with an empty HOME and an empty build
folder in a fresh clone of ``a849fdc``, at the flow's default thread
count. On ``a849fdc`` itself that command stops in the ECO stage: round
3's setup session ends with RSZ-0074 and the stage fails, so sign-off
never runs. Two minutes into synthesis the clone was pulled to
``667d27d``, which changes only the ECO's scripts (``flow/eco_rounds.py``,
``flow/eco_setup.tcl``), the ECO's summary cases and documents. make had
already read ``a849fdc``'s Makefile, and no stage before the ECO reads
the changed files, so every stage up to detailed routing is
``a849fdc``'s. Every figure that involves a memory rests on its
typical-only view and is an estimate.

Stages
------

Every figure up to ECO round 2 equals run R24's (12 threads, from R23's
placement): synthesis 67,373 cells, global route -33.9 ps and -172.4 ps
at SS after its repair, detailed route 0 violations, and ECO rounds 0 to
2 at -20.6, -22.1 and -21.3 ps of setup at SS in ``func``, always on the
path from ``dec_valid`` through the start check to
``u_sequencer.clock_gate_1/ENA`` (``runs/r24_accept_toggle_run.rst``).
Round 1 was repeated once after a pin without access point at
``u_second_pass.u_previous.low_bits[9]_reg/SI``, as in R24. The stages
took 3 minutes for synthesis, 19 for placement, 12 for the clock tree and
its schedule (worst group error 15.3 ps), 13 for the tree's repair and
hold, 24 for global routing, 29 for detailed routing and 97 for the ECO.

ECO round 3
-----------

Round 3's hold session ended normally. Its setup session stopped in
``repair_timing`` with the error of the failed flow, on the same pin and
net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer28355/Y' and
   net 'net28356' at grid (149055, 115425): found route to 1 pins, expected 2

48 RSZ-0075 warnings (``makeBufferedNet failed for driver``) on a few
drivers came before it. ``net28356`` has three pins: its driver ``rebuffer28355``
(BUFx6f, SLVT, at 148.50, 115.56 um) and the loads ``_060556_/B`` and
``rebuffer24903/A``. It is routed, and its pins and its five route
guides, which span x = 148.77 to 149.34 um, are the same in round 2's
database and in round 3's hold database. The cause inside OpenROAD was not found.

Under ``667d27d`` the setup session was repeated without rebuffering
(``-skip_buffering``) and stopped at the same pin. The rounds then ended
with round 2's database, whose misses the summary lists
(``build/reports/eco_rounds.txt``, kept as ``runs/r25_eco_rounds.txt``),
and the flow went on to the final database, GDS, views and sign-off.

Trial T26 ran round 3's setup session again by hand from R25's round 3
hold database and round 2's SPEF, at 4 threads. The first two sessions
were a copy of ``flow/eco_setup.tcl`` cut after the repair, with the
flags given; the third was the whole script of ``2610bbb``:

.. code-block:: text

   repair flags                                   result
   -skip_buffer_removal                           RSZ-0074 at the same pin
   -skip_buffering -skip_buffer_removal           no stop: 34 cells resized (29 of them to a
                                                  faster threshold voltage), 55 pin swaps
   2610bbb's eco_setup.tcl, buffer moves off      the same repair; 210 nets changed, 240 routed,
                                                  0 router markers

So buffer insertion and buffer removal both meet the broken route, and
``2610bbb`` repeats the session without either. T26's last session was
then extracted and checked at SS, TT and FF in both modes, as the ECO
stage does:

.. code-block:: text

   setup  func SS -22.7 ps at 3 endpoints (TNS -37.4), TT +87.9, FF +146.9
   hold   func SS +13.1, TT +10.4, FF +5.0; shift as func
   slew, capacitance  no misses

Under the head the rounds would therefore end at the round limit with
round 3's database at -22.7 ps, 1.4 ps worse than round 2's. No flow run
has taken this path: T26's sessions were started by hand, not by
``flow/eco_rounds.py``.

Sign-off
--------

``signoff run --record`` on R25's final database (round 2's) gave SIGNOFF
FAIL with 25 checks passed. ``lock``, ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` were not applicable (the clone had
no lock to compare with).

.. code-block:: text

   slack      FAIL  setup func SS -21.3 ps at 3 of 16,530 endpoints, dec_valid to u_sequencer.clock_gate_1/ENA
                    setup TT +89.4, FF +146.7 ps; hold SS +13.1, TT +10.4, FF +5.0 ps
   crossings  FAIL  u_sequencer.accept_toggle_reg (core_clk) to u_register_file.u_accept_sync.stage1_reg (hclk)
                    has no [[crossing]] entry in the sign-off configuration
   rebuilt    FAIL  views/ holds run R22's abstract and models, not R25's
   power            79.0 mW at TT on the workload (estimate)
   IR drop          2.49% (17.4 mV)
   cells            synth_cells 67,363; cell area 10,922.3 um2; utilization 65.5%
   clocks           port skew 21.2 ps; register clock-pin slew 36.1 ps

The crossing is the synchronizer that ``0aa5a7a`` added for the accept
toggle. It has two stages and matches the constraints' synchronizer
pattern, but the sign-off configuration was not given an entry for it.

Every own check passed but ``clock-skew-typical``: 61.9 ps at
``clkleaf__060172__11/A``, 1 of 8,543 clock inputs above 60 ps at TT, on
the leaf net of the sequencer's gate that the clock-tree stage had put at
86.4 ps at SS. The hand-off models matched the block's timing. The run's
figures went to ``runs/signoff.csv``.
