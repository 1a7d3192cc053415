F6: the designed clock structure through layout and sign-off
============================================================

F6 is the first full run with the clock structure of trials C7 to C13, the
RTL names for the flops of unpacked arrays (trial R1), the leaf buffers
moved to their flops (trial C6), M5 straps of each memory's own at
1.08 um and M7 at 5.4 um, a 32-load limit at placement, the ECO stage as
repeated rounds and the new hand-off views. It ran in the main build at 8
threads, stage by stage: synthesis to placement from commit ``c9277a6``
with the placement change of ``aca7aa8``, the clock tree and everything
after it from commit ``13de6ac`` with the ECO, hand-off and own-check
changes that commit ``3e5afc0`` holds. Run F5 had gone to global
routing with the first version of the tree and was stopped there
(see the record of trials C7 to C15). The ECO stage ran with a limit of
one repair round to leave time for sign-off in the session.

Flow
----

.. list-table:: SS in func unless named; estimated parasitics up to global route
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 57,323 cells, 53,190 logic cells, 21.3% SLVT; 1,405 flops of 103
       arrays renamed to the RTL's names
   * - placement
     - WNS 0.0; 57% utilization; one fanout miss left
   * - clock tree
     - core_clk flops at 212.2, 292.9 and 321.5 ps (min, mean, max);
       window -29.1, decision -45.0, phase -44.3 and tap -33.5 ps against
       -40 ps planned
   * - repair after the tree
     - setup -78.7 ps (TNS -726 ps); 3,443 hold buffers, 13 more on the
       scan chains
   * - global route
     - setup -82.5 ps (TNS -2,398 ps); no overflow, M7 0.31% used
   * - detailed route
     - 0 violations
   * - ECO round 0 (routed, extracted)
     - setup -63.8 ps at 76 endpoints; hold -12.9 ps at FF; slew misses
       at 77, 74 and 68 pins at SS, TT and FF
   * - ECO round 1
     - 241 cells added, 915 nets routed again, 0 router markers; setup
       -86.9 ps at 85 endpoints (TNS -1,585 ps), hold +3.6 ps, no slew,
       capacitance or fanout miss

The setup misses are one cause. Leaf nets on which the tree builder had
put a dummy load were left out of the leaf hanging, so their flops arrive
about 60 ps before the gated flops around them. The worst path after the
tree's repair runs from ``u_second_pass.u_position.head_next_word[0]_reg``,
clocked behind a gate copy at 306.9 ps, to
``u_second_pass.u_position.pair_index[14]_reg``, clocked on such a leaf at
185.0 ps. Trial C14 built the same tree without dummy loads and ended the
tree's setup repair at -21.4 ps against F6's -78.7 ps. The ECO's hold
repair and rerouting made the path worse, and one round could not recover
it.

Sign-off
--------

``make signoff THREADS=8`` ran the own checks beside ``signoff run
--record -j 8`` on the final database (15:20 to 15:59). The verdict was
SIGNOFF FAIL: 22 checks passed, slack, clocks and ir were open under their
rows, and rtl, electrical and power failed. rtl and electrical failed only
because their pending rows from F3 had nothing left to cover, so both are
closed in F6 and their rows are removed. power and ir stop on the locked
limits, whose ``macro_mw`` of 0.0 for the two-port memories sign-off
rejects::

    FAIL  rtl          7 of 8 items passed, 2204 s
            fail pending/*: nothing fails under the pending row limequat_srt:rtl: remove the row
    FAIL  electrical   13 of 14 items passed, 439 s
            fail pending/*: nothing fails under the pending row limequat_srt:electrical: remove the row
    ERROR power        0 of 1 items passed, 701 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  slack        41 of 42 items passed, 446 s
            fail setup/func/SS: -0.08689 ns (at least 0), u_second_pass.u_position.head_next_word[0]_reg/QN
            to u_second_pass.u_position.pair_index[14]_reg/D; 85 of 16483 endpoints miss, by 1.585 ns in all
    OPEN  clocks       17 of 22 items passed, 1184 s
            fail port_skew/func/SS/core_clk: 0.066328 ns (at most 0.04445), u_decision_store.previous_count[3]_reg/CLK
            fail slew/func/TT: 120.94 ps (at most 60), u_overflow_sync.stage1_reg/CLK; 6 of 7406 pins over
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  lvs          7 of 7 items passed, 253 s

Hold, DRC, LVS, equivalence (with the 374 gate copies), crossings,
structure, gate-level simulation, placement, grid, macros, routing,
corners, parasitics, sdc, constrained, exceptions, coverage, bench,
mutants, goals, design, size and lock passed. The rtl proof now pairs the
flops of unpacked arrays (7 of 7 proof items), with 2 of 24,182 compare
points resting on random cycles.

The same power and ir checks ran in a trial configuration that includes a
copy of the limits with 0.001 mW in place of the two 0.0 values
(``signoff run --only power,ir``, 15:35 to 15:45). Both passed: 80.2 mW on
the workload at TT, 51.1 mW of it in the macros; VDD 2.48% (17.4 mV) at
``u_window_b1.u_macro`` and VSS 1.85% (13.0 mV). With the added power,
each decision memory carries 5.16 mW, the tap memory 5.13 mW and each
two-port memory 5.05 to 5.07 mW, so every single-port memory is at 5 mW
or more and every two-port memory at 3 mW or more.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - F6
     - F3
   * - core_clk insertion delay, SS / TT / FF (at most 350 ps)
     - 308.5 / 244.4 / 214.1 ps, pass
     - 412.6 / 328.0 / 286.9 ps
   * - skew among unscheduled flops (at most 80 ps)
     - 107.6 / 86.8 / 78.2 ps, fails at SS and TT
     - 94.2 / 82.5 / 77.5 ps
   * - core_clk port registers from the mean (within 30 ps)
     - 72.4 / 57.1 / 49.2 ps, fails
     - 32.7 / 24.3 / 21.3 ps
   * - scheduled offsets (within 20 ps of -40 ps)
     - all pass at SS and TT; window -17.2 and tap -19.3 ps at FF fail
     - window -16.8 ps at SS fails
   * - idle power, standard cells at TT (at most 15%)
     - 4.3% (1.535 of 35.383 mW), simulated windows, pass
     - 20.1%, OpenSTA estimate
   * - clock gating, SLVT, hold buffers
     - 97.7%, 20.0%, 2.86%, pass
     - 97.7%, 18.0%, 3.26%
   * - scan shift, four-state reset
     - 18 of 18 chains, no unknown output, pass
     - same
   * - floorplan rules
     - 77 of 79; the trace of scan chain 15 stops at flop 268 of 403
     - 79 of 79

The floorplan check's chain trace stops in chain 15 at
``u_first_pass`` flop 268, while the shift simulation moves all 403 flops
of that chain through. A trace by hand from ``scan_in[15]`` through buffers
and inverters reached all 403 flops and ``scan_out[15]``; the check's
search bound is not the cause (raising it changed nothing), and the cause
was not found in the session.

Not run or not checked
----------------------

- The stages ran one ``make`` target at a time in the main build, not as
  one ``make signoff`` from a clean clone, and F5's stages before them
  were thrown away. The stamps showed no stage rerun.
- The ECO stage had a limit of one round; F6's setup miss is a clock-tree
  cause that more rounds would not remove.
- The hand-off Liberty models were compared with the block's own timing
  in ``build/reports/handoff_models.txt``; the comparison was not read
  for this record. No view was copied to ``views/``.
- The window memories' clock pins carried about 249 ps of slew at SS in
  the tree's estimate (design review row L4); sign-off's clock slew check
  counts flop clock pins only, and the macros' pins were not measured on
  the routed design.
