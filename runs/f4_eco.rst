F4: ECO on the routed F3 design
===============================

F4 ran the ECO stage's script (``flow/eco.tcl``, unchanged since F3) a
second time, on F3's final database with the SPEF that F3's final stage
extracted, in a build folder of its own at 8 threads, and then
``flow/final.tcl``. It is the scripted ECO that the flow already has,
pointed at the routed result instead of the detailed route.

With F3's parasitics the script found what sign-off had found:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - Done
     - After, on the old parasitics
   * - electrical repair
     - 1 slew miss (net15588)
     - 1 buffer
     - none
   * - hold repair, SS and FF, 5 ps margin
     - 6 endpoints under the margin, +3.7 ps at worst
     - 6 buffers
     - +5.0 ps
   * - setup repair at SS
     - -2.5 ps at ``u_second_pass.u_equalizer.products[114]_reg/D``
     - 2 pin swaps
     - +0.3 ps

26 nets lost their wires and were routed again (87 router markers, then
0). The design holds 17,915 um2 of cells with the macros (60%).

Sign-off on the F4 database
---------------------------

``signoff run`` with a copy of the configuration that points at the F4
database, ``--only slack,electrical,clocks,routing,placement,structure,equiv,grid``::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  clocks       20 of 22 items passed
      fail slew/func/TT: 77.886 ps (at most 60), u_first_pass.previous_reader.line[251]_reg/CLK; 28 of 7406 pins over
    figures: setup_slack_ns=0.000258 hold_slack_ns=0.005005

The copy has its own name, so the project's pending rows did not apply and
the verdict read SIGNOFF FAIL on the clock slew, which is F3's open item.
Setup (+0.3 ps) and hold (+5.0 ps) are met at every corner in both modes,
and the slew miss on net15588 is gone.

F4 adds 7 buffers to F3, swaps pins on 2 cells and touches no clock net,
so the clock slew misses and the own checks' clock figures stand as in F3. DRC, LVS, IR drop, power,
crossings, gate-level simulation and the RTL proof were not rerun on F4,
and no GDS was written from it: F3 remains the design of record, and the
next ``make signoff`` run should carry this round in the flow.
