Runs R23 and R24: the accept-toggle RTL, stopped in the ECO
===========================================================

R23 is ``make signoff THREADS=12`` with an empty HOME in a fresh clone of
``6d0f9d1``: the register file's mark of a sector held by the core follows
the sequencer's accept toggle (``0aa5a7a``), a clock gate farther than
50 um from its tree buffer takes a repeater, and hang stages are at most
45 um. Its clock-tree stage put the first branch's top level in two
buffers and estimated 69.8 ps at FF at a level-two input, so R23 was
stopped in global routing and trials T24 and T25 were run on its placement
(``runs/t24_t25_tree_spans.rst``).

R24 is ``make signoff THREADS=12`` in a clone of ``44894dd``, which adds
T24's top-level span of 120 um. Its build folder started with R23's
synthesis, floorplan and placement results, their stamps and reports,
whose inputs ``44894dd`` does not change, so make began at the clock tree.
R24 was stopped in its third ECO round, because the first two had not
moved the setup miss. No final database, sign-off or own check exists for
R24. Every figure that involves a memory rests on its typical-only view and
is an estimate.

Stages
------

Setup is at SS in ``func``. Up to global routing the parasitics are
estimated; from detailed routing on they are extracted.

.. code-block:: text

   stage                        setup WNS (ps)   TNS (ps)   endpoints   other
   synthesis (R23)                  67,373 cells (R22 67,176), SLVT 8.2% (R22 10.9%)
   clock tree, after repair         -31.3            -65.3        -      2,230 and 117 hold buffers (R22 -10.1)
   global route, after repair       -31.5              -          10     u_sequencer.clock_gate_1/ENA; overflow 0
   global route, final              -33.9           -172.4        -      (R22 -23.3, -162.6)
   detailed route                     -                -          -      0 violations
   ECO round 0, extracted           -20.6            -32.3        3      hold -9.1 FF (23)
   ECO round 1, extracted           -22.1            -60.8        8      hold +3.8 FF; one retry after a pin without access point
   ECO round 2, extracted           -21.3            -33.5        3      hold +13.1 SS, +10.4 TT, +5.0 FF

The clock tree and its schedule took 17 minutes (schedule worst error
15.3 ps, 44 hang repeaters, the two capture-control gates on repeaters),
the tree's repair and hold 18, global routing 32 and detailed routing 35.
The ECO took 111 minutes for round 0's checks and rounds 1 and 2, round 1
repeated once after a pin without access point at
``u_second_pass.u_previous.low_bits[9]_reg/SI``, and was stopped two
minutes into round 3.

Setup miss
----------

The worst path in every round runs from ``dec_valid`` through the start
check to the enable of ``u_sequencer.clock_gate_1``, the gate of the
registers taken with a start, on the ungated branch:

.. code-block:: text

   launch  mean flop arrival 236.5 + input delay 445.0, dec_valid at 687.5 ps
   data    ten cells of the start check, AND4x2 into ENA at 977.2 ps (slew 57.2 ps)
   capture gate CLK at 1024.2 ps (ungated branch), uncertainty 26.7, ENA setup 41.6
   slack   -21.3 ps (round 2; R22's sign-off +27.1 ps on the same endpoint)

Against R22 the gate's clock arrives 17.1 ps earlier, since R22's
ungated trunk had a pad buffer of 21.0 ps and R24's has none, and the data
arrive 32.4 ps later through a different synthesis of the start check,
whose cone now also feeds ``u_sequencer.accept_toggle_reg`` (-6.8 ps) and
``u_host_bridge.command_error_reg`` (-5.4 ps). The ECO's setup session did
not change a cell of the path in rounds 1 and 2, although its repair
table ended at +4.9 and +5.7 ps, and the next extraction gave the same
path within 1 ps. Why the session's timing of this gating check differs
from the checks' was not found.

Not done
--------

No final database, GDS, views, sign-off or own check exists for R24, so
the clock slew at TT after routing was not measured for the new tree.
The head's RTL has no signed-off layout. Ways to the next layout that
were not tried: a pad on the ungated trunk so that its gates' clock is no
earlier than in R22, taking the enable of the registers loaded with a
start off the same-cycle decision check, and finding why the setup session
reads this gating check differently from the extracted checks.
