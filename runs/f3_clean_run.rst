F3: make signoff from a clean checkout
======================================

F3 is the first run of ``make signoff THREADS=8`` in a fresh clone of commit
``4c8caf4`` with an empty build folder. It started at 05:09 and printed its
verdict at 09:06 (3 h 57 min), with no step run by hand. Against F1 and F2 the flow
buffers ``scan_en`` at placement with a slew margin of 20%, and M8 has
straps of each rail every 20 um (trial I1). RTL, constraints and every
other stage are as in F1 and F2, so synthesis, the floorplan and the tree
came out as before.

Stages
------

.. list-table:: func, SS; estimated parasitics up to global route, extracted after
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - 0.0
     - 0.0
     -
     - 57,009 cells from synthesis; repair after scan stitching put 399
       buffers on four nets, ``scan_en`` among them; 17,023 um2 with the
       macros (57%)
   * - clock tree and schedule
     - -261.9
     - -8,357
     - -72.4
     - flops 335.5 to 436.8 ps (mean 376.3); window memories -12.3 ps
       against -40 planned, the other three entries within 16 ps
   * - setup repair at SS
     - -31.3
     - -106
     -
     - 640 buffers, 1,640 resized (+0.4%); 15 endpoints left, led by
       ``u_second_pass.clock_gate_0/ENA``
   * - hold repair at SS and FF, then shift mode
     - -31.5
     - -107
     - +0.9, shift +5.0
     - 3,857 and 10 hold buffers
   * - global route with repair
     - -24.8
     - -180
     - +5.1
     - no overflow, 15.8% of the resources, M7 at 0.28%
   * - detailed route, extracted
     - -2.9
     -
     - -13.6 (FF)
     - 16,350, 1,712, 936, 12, 0 markers by iteration, 38 minutes
   * - ECO, then sign-off's own extraction
     - -2.5
     - -2.5
     - met
     - 3 nets repaired for slew, 278 hold buffers, setup +0.3 ps on the
       old parasitics; 984 nets routed again (1,116 markers to 0);
       344,014 um of wire, 635,268 vias, 17,914 um2 with the macros (60%)

Setup after routing came out 8.6 ps better than in F1 at the same
placement and tree, and the ECO, with ``scan_en`` already buffered, moved
far fewer nets than in F2 (984 against 4,221). The one endpoint left misses
by 2.5 ps.

Sign-off
--------

``signoff run signoff/limequat_srt.toml --record -j 8`` ended::

    SIGNOFF OPEN limequat_srt (not signed off): 23 passed; open: rtl, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every failing item stands under its row of ``signoff/pending`` and no row
was left without a failure, so the verdict is OPEN rather than FAIL. The
figures went to ``runs/signoff.csv``.

.. list-table:: open items
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup/func/SS
     - -2.5 ps, ``u_second_pass.u_equalizer.history_b[15]_reg`` to
       ``products[114]_reg``, 1 of 16,109 endpoints
   * - clocks
     - slew/func/TT, slew/shift/TT
     - 77.9 ps at ``u_first_pass.previous_reader.line[251]_reg/CLK``, 28 of
       7,406 pins over 60 ps
   * - electrical
     - slew/func and shift, SS, TT and FF
     - 0.332, 0.338 and 0.359 ns at ``_096563_/A``, 39 to 54 pins over
       0.32 ns, all loads of net15588
   * - ir
     - drop/VDD
     - 4.93% (34.5 mV) at ``u_window_b1.u_macro``; VSS 2.67% passes
   * - rtl
     - registers
     - 193 of 7,159 registers' next states differ, starting at
       ``u_first_pass.first_stage[1]``

DRC (3 of 3 items; 35,892 markers of rules that stock blocks also break
are counted apart), LVS,
equivalence of the final and synthesized netlists, crossings, structure,
gate-level simulation, power (103.1 mW at the workload, 76.1 mW of it in
the macros), placement, grid, macros, routing (0 markers), corners,
parasitics, constraints, exceptions, coverage, bench, mutants and goals
pass.

Own checks
----------

.. list-table:: on the final database and its SPEF
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - insertion delay (at most 350 ps)
     - 412.6 ps, fails
     - 328.0 ps
     - 286.9 ps
   * - mean of unscheduled flops (300 ps budget)
     - 356.6 ps
     - 277.4 ps
     - 238.1 ps
   * - skew among unscheduled flops (at most 80 ps)
     - 94.2 ps, fails
     - 82.5 ps, fails
     - 77.5 ps
   * - core_clk port registers from the mean (at most 30 ps)
     - 32.7 ps, fails
     - 24.3 ps
     - 21.3 ps
   * - window memories' offset (-40 ps, within 20)
     - -16.8 ps, fails
     - -6.0 ps, fails
     - 0.0 ps, fails
   * - decision, phase and tap memories' offsets
     - -44.8, -48.1, -49.3 ps
     - -32.1, -39.0, -39.1 ps
     - -25.8, -34.7, -34.4 ps

The other checks pass: the 79 floorplan rules (59.9% of the core placed),
scan shift through all 18 chains (353 to 591 flops), the four-state reset
check (3,824 samples and 133 reads, none unknown), clock gating 97.7%,
SLVT 18.0% and hold buffers 3.26% of cell area.

The idle power check did not run in F3. The sign-off recipe called it
without the final database, so it read the clock-tree database, and
OpenSTA crashed (signal 11 in its activity propagation) as soon as case
analysis held a unit gate's enable at 0. The same crash came on the final
database. Commit ``80f768a`` passes the final database and sets the closed
gates' enables and clock networks to zero activity directly. Run on F3's
final database after the run, it reports 20.1% of full load (6.463 of
32.145 mW), 6.4% with the ungated branch's bank gates closed as well, as in
F1, and its bad case still fails (64.3%).

What is open
------------

Timing misses by 2.5 ps at one endpoint. Run F4 ran the ECO script once
more on this routing, after which slack and electrical pass. The clock slew
misses come from leaf buffers left at H-tree points up to 90 um from their
flops (trial C6). The electrical misses are on one net, the 119 loads
behind the repair buffer ``wire15588`` on the fanout of
``u_second_pass.u_position.head_start_word[0]``, which F2's record had put
in the ``scan_en`` tree by mistake. The clock tree's depth, skew and the
window memories' offset are as in F1. Static IR drop on VDD is what trial
I1 predicted for this grid, and much of it comes from the macro power that
sign-off applies (see I1 and I2). The RTL proof fails on the names of the
unpacked arrays' flops, which trial R1 mends in synthesis.
