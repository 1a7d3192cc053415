Run R22: the clock tree's top buffers pulled toward their trunk's end
=====================================================================

R22 is ``make signoff THREADS=12`` with an empty HOME in a clone of
``7cc7e81``, on this machine. ``7cc7e81`` is run R21's design (commit
``533bb81``) with one change to the clock structure: a top tree buffer
that lies farther than 50 um from its trunk's last buffer moves toward it
(trial T22, ``runs/t22_top_reach.rst``). Synthesis, floorplan and
placement were not run again: the clone's build folder started with R21's
synthesis, floorplan and placement results and their stamps, whose inputs
``7cc7e81`` does not change, so make began at the clock tree. Every
OpenROAD session from there ran at 12 threads, and no stage was restarted.
Every figure that involves a memory rests on its typical-only view and is
an estimate.

Stages
------

Setup is at SS in ``func``. Up to global routing the parasitics are
estimated; from detailed routing on they are extracted.

.. code-block:: text

   stage                        setup WNS (ps)   TNS (ps)   endpoints   other
   synthesis, placement           R21's results (67,176 cells; placement +10.0)
   clock tree, after repair         -10.1          -10.1        1      u_gate_decision.u_cell/ENA (R21 -16.6); 2,050 hold buffers (R21 665)
   global route, after repair       -10.7          -10.7        2      u_gate_decision.u_cell/ENA (R21 -19.9); overflow 0
   global route, final              -23.3         -162.6        -      (R21 -19.4, -29.9)
   detailed route                     -              -          -      0 violations
   ECO round 0, extracted            -9.0           -9.0        1      hold -6.6 FF (43); slew 422 pins over the six checks
   ECO round 1, extracted            -3.5           -3.5        1      hold +2.1 (shift FF); 292 cells; one retry after a pin without access point
   ECO round 2, extracted           +12.0            0          0      hold +16.3 SS, +5.0 FF (func), +2.1 FF (shift); 9 cells

The clock tree and its schedule took 14 minutes, the tree's repair and hold
15, global routing 30, detailed routing 29 and the ECO 99 (three rounds,
round 1 repeated once after a pin without access point at
``u_second_pass.u_previous.low_bits[71]_reg/SI``, which kept 8 cells in
place and unrouted their nets). The final database and GDS took 3 minutes.

At the clock-tree stage the first branch's top inputs read at most 55.1 ps
at SS (R21 87.8 ps), and the core_clk flops arrived at 226.2 / 250.4 /
273.1 ps (R21 223.0 / 254.8 / 279.1), as in trial T22. The schedule stage
ended with a worst group error of 14.5 ps (R21 12.7 ps). Round 1's one
setup miss was a path from the Farrow lane's ``y`` register to the
equalizer's ``products[136]``, launched 48 ps later than captured inside
the second branch; round 2 resized it.

Round 1's setup session estimated +13.2 ps and extraction gave -3.5 ps
(16.7 ps optimistic); round 2's estimated +13.6 ps and gave +12.0 ps.

Sign-off
--------

The first ``make signoff`` was stopped once the hand-off models had been
written and compared (12 of 12 passed), before sign-off started, since
``views/`` still held R21's models and ``rebuilt`` would have failed. The
models went into ``views/`` in commit ``67fad5a`` (the abstract was
unchanged), which was pulled into the clone, and ``make signoff`` ran
again there. It reran no flow stage. ``signoff run --record`` gave SIGNOFF
PASS with 28 checks passed; ``lock``, ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` were not applicable. ``rtl`` passed (7 of 7
items, 2,139 s), with 3 of 24,204 compare points resting on random
cycles.

.. code-block:: text

   setup  func SS +12.0  TT +104.1   FF +155.1 ps     shift SS +3,302.6 ps
   hold   func SS +16.3  TT +9.8     FF +5.0 ps       shift FF +5.0 ps
   clock slew at register pins, TT   32.8 ps, 0 of 7,414 over 60 ps
   port skew at SS                   core_clk 23.4 ps (at most 44.5), adc_clk 3.7, hclk 5.7
   IR drop (static)                  VDD 2.45% (17.1 mV), VSS 1.17% (8.17 mV)
   power, workload at TT             78.1 mW (estimate)
   cells                             synth_cells 67,166 (R21's synthesis); cell area 10,672.4 um2

Own checks
----------

Two own checks failed beside sign-off. ``scan-shift`` could not start: its
chain list (``build/reports/scan_chains.txt``) is written by the placement
stage, and the clone's build folder had been given R21's synthesis,
floorplan and placement databases without R21's reports. R21's reports of
those stages were copied in afterwards and ``make scan-shift`` run alone:
18 of 18 chains shift through. The other is the clock slew at TT:

.. code-block:: text

   FAIL clock slew 65.6 ps at clkhang_clkleaf_u_gate_window_7_1/A, at most 60 at TT (2 of 8535 clock inputs above)
   NOTE clock slew of gate inputs 61.6 ps at u_capture_control.clock_gate_0/CLK
   NOTE clock slew of register inputs 32.8 ps at u_second_pass.u_canceller.equalized0[6]_reg/CLK

A probe that timed every clock input at TT on the final database listed
the first branch's worst at 53.8 ps (``clktree_u_gate_first_2_4/A``) and
``clktree_u_gate_first_3_1/A`` at 49.3 ps (R21 64.0 ps), so R21's two
misses are gone. The two new ones:

- ``clkhang_clkleaf_u_gate_window_7_1`` is the BUFx12f repeater through
  which the schedule stage hangs the leaf buffer ``clkleaf_u_gate_window_7``
  on ``clktree_u_gate_window_2_0_net``, 55.9 um from that net's driver. In
  R21 the stage hung leaf 6 there through a repeater 48.2 um away, and no
  input of the net read over 60 ps.
- ``u_capture_control.clock_gate_0`` hangs on an adc_clk leaf net of
  OpenROAD's tree builder, 82.7 um from its BUFx16f. The three cells sit
  where they sat in R21 (39.9 ps there), but the net's wire capacitance
  after routing is 29.7 fF against 23.3 fF.

The other own checks passed: floorplan 86 of 86, targets (clock gating
97.6%, SLVT 14.0%, hold buffers 1.61%), abstract 12 of 12, four-state
reset (0 unknown over 3,824 samples and 133 reads), clock skew at SS and
FF (insertion 271.4 / 218.9 / 193.1 ps and unscheduled skew 59.0 / 52.4 /
51.1 ps at SS / TT / FF; every schedule entry within 17.9 ps of its plan),
the skew schedule document and idle power (3.8%, 1.266 of 33.169 mW).
``doc/skew_schedule.rst`` was written from these summaries with
``scripts/skew_schedule.py --run R22 --commit 7cc7e81``.
