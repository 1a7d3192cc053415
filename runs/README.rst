Runs
====

Each row is one run of the flow on the full design, in the order in which
they were made. Timing is at SS (0.63 V, 100 C) in mode ``func`` with 5% OCV,
3% setup uncertainty, ideal clocks and parasitics estimated from placement,
so it is an estimate. Figures that involve the SRAM macros rest on their
typical-only views with a 10% derate and are estimates too. Overflow and DRC
counts need a routed design. Rows from F1 on come from the routed design
with extracted parasitics where the record says so.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - EQ_TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - before 665a7f1
     - 4
     - placement
     - -134
     - -24,313
     - n/a
     - n/a
     - n/a
     - 9,512 (placed, 57%)
     - `P1 and P2`_
   * - P2
     - 665a7f1
     - 4
     - placement
     - -162
     - -30,238
     - +6.8
     - n/a
     - n/a
     -
     - `P1 and P2`_
   * - P3
     - 0d6c0c2
     - 3
     - placement
     - -170
     - -21,000
     - +8.7
     - n/a
     - n/a
     -
     - `P3`_
   * - P4
     - 40a5a2a
     - 3
     - placement
     - -94
     - -8,613
     - +6.7
     - n/a
     - n/a
     - 56.6% of the core
     - `P4 and P5`_
   * - P5
     - 91ee8ff
     - 3
     - placement with setup repair
     - -2.4
     - -4.7
     - +6.7
     - n/a
     - n/a
     - 8,301 (57%)
     - `P4 and P5`_
   * - C1
     - 8c9d4cd
     - 3
     - clock tree (trial, not judged)
     - -226 after the tree
     - -25,435
     - not judged
     - n/a
     - n/a
     -
     - `C1`_

   * - C2
     - 3d409bc (trial)
     - 3
     - clock tree and schedule on P5
     - -201 after the tree
     - -5,797
     - -87
     - n/a
     - n/a
     -
     - `C2 and C3`_
   * - C3
     - 3d409bc (trial)
     - 3
     - clock tree on P5, other buffers
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C2 and C3`_
   * - P6
     - 0bb05f6
     - 3
     - placement with setup repair
     - 0.0
     - 0.0
     -
     - n/a
     - n/a
     - 16,897 with macros (56%)
     - `F1`_
   * - F1
     - 6403ed1
     - 3
     - GDS, full sign-off
     - -11.1 (extracted)
     - -16.8
     - -10.3 at FF
     - 0 at global route
     - 0 router markers; deck passes
     - 9,087 (17,764 with macros, 59.4%)
     - `F1`_
   * - F2
     - 1da5808
     - 3
     - ECO on F1's routing, partial sign-off
     - -12.5 (extracted)
     - -180.6
     - met
     - n/a
     - 0 router markers
     - 9,221 (17,897 with macros, 60%)
     - `F2`_

   * - F3
     - 4c8caf4
     - 3
     - ``make signoff`` from a clean checkout, SIGNOFF OPEN
     - -2.5 (extracted)
     - -2.5
     - met
     - 0 at global route
     - 0 router markers; deck passes
     - 9,253 (17,914 with macros, 59.9%)
     - `F3`_
   * - F4
     - 4c8caf4 (ECO script run again)
     - 3
     - ECO on F3's routing, partial sign-off
     - met (extracted)
     - 0
     - met
     - n/a
     - 0 router markers
     - 17,915 with macros (60%)
     - `F4`_
   * - C4
     - ae8cdbd (trial)
     - 3
     - clock tree on F1's placement, smaller leaf clusters
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C4 and C5`_
   * - C5
     - 4c8caf4 with a patch (trial)
     - 3
     - clock tree on F1's placement, bank gates split by location
     - -559.6 after the tree (F1's tree: -262.8)
     - -61,036
     -
     - n/a
     - n/a
     -
     - `C4 and C5`_
   * - I1
     - 4c8caf4 (trial)
     - 3
     - F2's final database with M8 at 20 um, ``ir`` only
     -
     -
     -
     - n/a
     - n/a
     -
     - `I1 and I2`_
   * - I2
     - 4c8caf4 with M7 at 5.4 um (trial)
     - 3
     - as I1, with M7 at 5.4 um as well, ``ir`` only
     -
     -
     -
     - n/a
     - n/a
     -
     - `I1 and I2`_

   * - C6
     - 4c8caf4 with a patch (trial)
     - 3
     - clock tree on F1's placement, leaf buffers moved to their flops
     - -266.7 after the tree
     - -8,308
     -
     - n/a
     - n/a
     -
     - `C6`_
   * - R1
     - 4c8caf4 with a patch (trial)
     - 3
     - synthesis with RTL names for array flops, ``rtl`` only (passes)
     -
     -
     -
     - n/a
     - n/a
     - 57,323 cells
     - `R1`_
   * - C7
     - c9277a6 (trial)
     - 3
     - clock tree on this session's placement: trunks, bank gates at their flops
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C8
     - c9277a6 (trial)
     - 3
     - C7 with bank gates copied per group of flops
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C9
     - c9277a6 (trial)
     - 3
     - C8 with direct leaves hung (wrong target)
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C10
     - c9277a6 (trial)
     - 3
     - C9 with every gate copy hung; diverged
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C11
     - c9277a6 (trial)
     - 3
     - C9 with outlying gate copies hung
     - not judged
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - F5
     - aca7aa8
     - 3
     - full run, stopped at global routing
     - -76.0 after the tree
     - -2,736
     - +1.9 (3,776 hold buffers)
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C12
     - aca7aa8 with trunk repeaters (trial)
     - 3
     - clock tree on F5's placement
     - -320.4 before repair
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C13
     - 13de6ac (trial)
     - 3
     - C12 with window 3 stages, bare copies buffered
     - -311.7 before repair
     -
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - F6
     - 3e5afc0
     - 3
     - stage by stage to GDS, own checks and sign-off, SIGNOFF FAIL (see record)
     - -86.9 (extracted)
     - -1,585
     - met
     - 0 at global route
     - 0 router markers; deck passes
     - 9,341 (18,000 with macros, 60.2%)
     - `F6`_
   * - C14
     - 13de6ac with ``-dont_use_dummy_load`` (trial)
     - 3
     - clock tree and setup repair on F6's placement
     - -21.4 after the tree
     - -115.5
     -
     - n/a
     - n/a
     -
     - `C7 to C15`_
   * - C15
     - C14 and review fixes L3, L4, L6, L8, L9 (trial)
     - 3
     - clock tree to global route on F6's placement
     - -64.7 at global route
     - -1,994
     - +9.5 (2,180 hold buffers)
     - 0 at global route
     - n/a
     -
     - `C7 to C15`_

   * - F7
     - 5d47e5e
     - 3
     - ``make signoff`` from a clean clone, stopped after the clock tree
       (macro schedule 23.5 ps from its target, at most 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     -
     - `F8`_
   * - F8
     - 0668300, from the ECO stage 6f7d601
     - 3
     - ``make signoff`` from a clean clone, SIGNOFF OPEN (23 passed; slack,
       clocks, power and ir open)
     - -29.8 (sign-off)
     - -148
     - +2.7
     - 0 at global route
     - 0 router markers; deck passes
     - 9,298 (60.1% of the core)
     - `F8`_
   * - C16
     - gate copies drive their flops, two own levels (trial)
     - 3
     - clock tree on F8's placement, schedule stopped
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C16 to C20`_
   * - C17
     - ``6d6ae76``: three levels by place, balancing, SS and FF offsets (trial)
     - 3
     - clock tree and setup repair on F8's placement
     - -22.9 after the tree
     - -144
     -
     - n/a
     - n/a
     -
     - `C16 to C20`_
   * - C18
     - ``d7f76c7``: C17 with whole ungated gates, row L7 (trial)
     - 3
     - clock tree to detailed route and extraction on F8's placement
     - -9.0 (extracted, before ECO)
     - -38.8
     - -15.5 at FF (before ECO)
     - 0 at global route
     - n/a
     -
     - `C16 to C20`_
   * - C19
     - C18 with an 80 um reach limit on the hanging (trial)
     - 3
     - clock tree on F8's placement, stopped
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C16 to C20`_
   * - C20
     - C18 with whole ungated gates at ICGx5 (trial)
     - 3
     - clock tree on F8's placement, stopped
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C16 to C20`_
   * - F9
     - aa43ffd
     - 3
     - ``make signoff`` from a clean clone, stopped in the first ECO round
       (C18's routed clock slew up to 200 ps at TT)
     - -8.6 (extracted, before ECO)
     - -38.5
     - -15.5 at FF (before ECO)
     - 0 at global route
     - 0 router markers
     -
     - `F9 and C21`_
   * - C21
     - ``551ecc0``: long hangs through repeaters, load cap, shared decision
       driver (trial)
     - 3
     - clock tree on F8's placement
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `F9 and C21`_
   * - F10
     - 551ecc0, from the ECO stage 71b1ff7
     - 3
     - ``make signoff`` from a clean clone; slack, clocks and every own check
       met, power and ir open on the locked limit (``tool:``)
     - +2.9 (sign-off)
     - 0
     - +5.0
     - 0 at global route
     - 0 router markers; deck passes
     - 8,911 (58.8% of the core)
     - `F10`_
   * - C22
     - ``8da43a9`` with ICGx8DC unit gates and a trunk repeater every 80 um
       (trial)
     - 3
     - clock tree on a clean build's placement, stopped in the macro
       schedule (decision memories 22.9 ps off)
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C22 and C23`_
   * - C23
     - ``8da43a9`` with ICGx8DC unit gates (trial, taken)
     - 3
     - clock tree on a clean build's placement; first trunk 53.2 ps at TT,
       worst clock input 69.9 ps at TT elsewhere (estimate)
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C22 and C23`_
   * - C24
     - ``8da43a9`` with ICGx8DC for the first unit gate alone (trial)
     - 3
     - clock tree on a clean build's placement, stopped in the macro
       schedule (a macro group 29.6 ps off)
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `C22 and C23`_
   * - L2
     - ``8da43a9``
     - 3
     - ``make signoff`` from a clean clone, stopped in detailed routing;
       identical to F10 up to the second global route (3 vias apart)
     - -36.6 (global route)
     - n/a
     -
     - 0 at global route
     - n/a
     -
     - `L2`_
   * - F10 power
     - F10's files at ``d7692fd``
     - 3
     - sign-off's power and ir at the corrected limits: both pass, 75.2
       mW, VDD 2.41%, VSS 1.19% (estimates)
     - n/a
     - n/a
     -
     - n/a
     - n/a
     -
     - `F10 power and IR`_
   * - R12
     - ``87ba2a6``, from the final stage ``a57937b``
     - 3
     - ``make signoff`` from a clean clone, 12 threads; ECO met, stopped in
       the ``shift`` models' comparison; no sign-off
     - +1.7 (ECO round 2, SS)
     - 0
     - +5.0
     - 0 at global route
     - 0 router markers
     -
     - `R12`_
   * - R13
     - ``0099f5b``
     - 3
     - ``make signoff`` from a clean clone, 12 threads; models passed;
       SIGNOFF FAIL on ``rebuilt`` alone (release 1.1's views); own checks
       failed on the decision memories' offset at FF (22.2 ps off)
     - +1.7
     - 0
     - +5.0
     - 0 at global route
     - 0
     - 8,941.6 (58.9%)
     - `R13 and R14`_
   * - R14
     - ``f05fca6``
     - 3
     - release 1.2: ``make signoff`` from a clean clone, 12 threads; the
       same databases as R13; SIGNOFF PASS, ``--release`` PASS; own checks
       failed on the decision memories' offset at FF (22.2 ps off)
     - +1.7
     - 0
     - +5.0
     - 0 at global route
     - 0
     - 8,941.6 (58.9%)
     - `R13 and R14`_
   * - C24
     - ``17a5234``, ``CTS_SHARED_MACRO_DRIVERS=window_macros``
     - 3
     - clock tree on R13's placement, 4 threads; one buffer per decision
       memory pin; stopped on FLW-0420, worst group 22.3 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     -
     - `R13 and R14`_
   * - C25
     - ``17a5234``, decision memories planned at -30 ps
     - 3
     - clock tree on R13's placement, 4 threads; the same tree as R13,
       decision memories 7.2 ps from target, worst group 12.9 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     -
     - `R13 and R14`_

   * - R15
     - ``9310c74``
     - 3
     - release 1.2.1: ``make signoff`` from a clean clone, 12 threads; the
       same databases as R14; SIGNOFF PASS, ``--release`` PASS; every own
       check passed, the decision memories 12.2 ps from the -30 ps plan at
       FF
     - +1.7
     - 0
     - +5.0
     - 0 at global route
     - 0
     - 8,941.6 (58.9%)
     - `R15`_
   * - E1
     - ``b0ded3b``, release 1.3 patch
     - 3
     - the fault interrupt as an ECO on R14's final database, 3 threads, in
       steps; 86 cells added, 18 removed, 0 moved, 232 nets rerouted; no
       repair round; SIGNOFF PASS on the release 1.3 configuration, every
       own check passed
     - +1.7
     - 0
     - +5.0
     - 0
     - 0
     - 8,947.7 (58.9%)
     - `E1`_
   * - E2
     - ``8e2d346``, release 1.3 patch
     - 3
     - ``make eco-signoff THREADS=12`` on R15's build, empty ECO folder;
       the same databases as E1; SIGNOFF PASS, every own check passed
     - +1.7
     - 0
     - +5.0
     - 0
     - 0
     - 8,947.7 (58.9%)
     - `E1`_

   * - R16
     - ``ae05c9f``, release 1.3
     - 3
     - release 1.3: ``make signoff`` from a clean clone, 12 threads;
       release 1.2 byte for byte R15, then the ECO byte for byte E2 (86
       added, 18 removed, 0 moved, 232 nets rerouted); SIGNOFF PASS on both
       configurations, ``--release`` PASS on both; every own check passed
     - +1.7
     - 0
     - +5.0
     - 0
     - 0
     - 8,947.7 (58.9%)
     - `R16`_

   * - T1
     - ``18bc284``, release 1.4
     - 3
     - placement stopped: 1,920 spare supply pins on no net (FLW-0150)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T1 to T5`_
   * - T2
     - ``16bb8b6``, release 1.4
     - 3
     - 46 spare clusters placed, floorplan check 86 of 86; clock tree 28
       inputs over 60 ps at SS (estimated); schedule stopped (FLW-0420,
       23.0 ps)
     - -2.9 (placed)
     - -2.9
     - n/a
     - n/a
     - n/a
     - 57.3% placed
     - `T1 to T5`_
   * - T3, T4
     - ``bdbe103``, ``3cfd6db``
     - 3
     - clock gate sizing and adc_clk root buffer: 1 input over 60 ps at SS
       (estimated); schedule stopped (22.6 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T1 to T5`_
   * - T5
     - ``865d0d9``, release 1.4
     - 3
     - phase write clock at -30 ps, schedule worst 16.2 ps; routed, ECO 3
       rounds not met; sign-off not finished when recorded
     - -22.8
     - -51.2
     - +4.4 (FF)
     - n/a
     - 0 markers
     - n/a
     - `T1 to T5`_
   * - T6
     - ``f10b9bf``, release 1.4
     - 3
     - T5's scripts from an empty build folder, 8 threads, to global route:
       T5's figures at every stage
     - -58.4 (groute)
     - -373.8
     - +10.3 (SS)
     - 0
     - n/a
     - 57% placed
     - `T6 and T7`_
   * - T7
     - ``1d9abaa``, release 1.4
     - 3
     - pads in front of early first-level tree buffers (51), from T6's
       placement, 6 threads, to global route
     - -25.3 (groute)
     - -164.8
     - +13.8 (SS)
     - 0
     - n/a
     - n/a
     - `T6 and T7`_
   * - R17
     - ``1d9abaa``, ECO resumed at ``e0ad64f``, release 1.4
     - 3
     - ``make signoff`` from a clean clone, 12 threads; ECO stopped on
       DRT-1231 in round 1, resumed, ended by hand after round 2; sign-off
       failed on setup at SS, adc_clk port skew and ``rebuilt``; not a
       release run
     - -12.6
     - -14.9
     - +5.0
     - 0
     - 0
     - 8,893.3 (59.2%)
     - `R17`_
   * - T8
     - ``9a7aefa`` with ``-balance_levels``, release 1.4
     - 3
     - clock tree only, from R17's placement, 8 threads: adc_clk port
       registers 70.8 ps from their mean at SS, as R17's tree; not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R17`_
   * - T9
     - ``53811cc`` placed, clock tree from ``56515e8``
     - 3
     - clock tree only, 8 and 4 threads: adc_clk subtree padded, port
       registers 2.1 ps from their mean at SS (T8 70.8 ps); kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T9, R18 and R19`_
   * - R18
     - ``56515e8``, release 1.4 rework
     - 3
     - ``make signoff`` from a clean clone, 12 threads; stopped in global
       routing, since the reset constraints counted core_rst_n from the
       mean clock arrival (dec_ready -62.3 ps after the tree's repair)
     - -75.6 (clock-tree stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T9, R18 and R19`_
   * - R19
     - ``22f4bb5``, release 1.4 rework
     - 3
     - ``make signoff`` from a clean clone, 12 threads, ECO restarted with
       one round; sign-off failed on setup at SS and ``rebuilt``, 25 passed
     - -77.2
     - -2,471
     - +2.5
     - 0
     - 0
     - 9,253.9
     - `T9, R18 and R19`_
   * - T10 to T16
     - ``4c771b2`` with one synthesis change each
     - 3
     - placement, 3 to 5 threads: ABC's delay target (T10 to T12), modules
       mapped alone (T14 to T16); T16 kept (``f8a557d``)
     - +10.0 (T16)
     - 0 (T16)
     - n/a
     - n/a
     - n/a
     - 8,763 (T16, synthesis)
     - `T10 to T16`_
   * - T19 and T20
     - ``f8a557d`` with ``runs/t19_t20_clock_slew.patch``
     - 3
     - clock tree from T16's placement, 2 and 3 threads, T20 on to global
       route: slow tree nets split; T20 0 of 8,512 clock inputs above 60 ps
       at SS (estimate, 30 without), setup -50.0 ps at global route (R20
       -25.4 ps); not in the flow
     - -50.0 (T20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T19 and T20`_
   * - R20
     - ``f8a557d``, release 1.4 rework, prefix adders mapped alone
     - 3
     - ``make signoff`` from a clean clone, 12 threads; stopped in ECO
       round 3 at the end of the session, no sign-off
     - -3.9 (ECO round 2, extracted)
     - -3.9
     - +5.0 (FF)
     - 0
     - 0
     - n/a
     - `R20`_

   * - T21
     - ``f8a557d`` with ``runs/t21_tree_spans.patch``
     - 3
     - clock tree from R20's placement, 3 threads: top level at 120 um
       span, trunk end copies, ungated gates copied and at the strongest
       size; 9 of 8,515 clock inputs above 60 ps at SS (estimate, 30
       without), worst 133.5 ps at a trunk end; not in the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T21`_

   * - R21
     - ``533bb81``, release 1.4 rework with the core reset status mended
     - 3
     - ``make signoff`` from a clean clone, 12 threads, no restart; met
       after ECO round 1; sign-off failed on a stale pending row and
       ``rebuilt`` only, and passed at the head on the same build
     - +3.6 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 10,673.1
     - `R21`_

   * - T22
     - ``7cc7e81`` (``CTS_TOP_REACH_UM`` 50, 60 and 70 um)
     - 3
     - clock tree from R21's placement, 4 threads: top tree buffers moved
       to at most the reach from their trunk's end; at 50 um the first
       branch's top inputs 55.1 ps at SS (estimate, R21 87.8 ps), worst
       clock input 73.3 ps at a sequencer gate's leaf; 50 um taken into
       the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T22`_

   * - R22
     - ``7cc7e81``, release 1.4 rework with the top tree buffers at most
       50 um from their trunk's end
     - 3
     - ``make signoff``, 12 threads, from the clock tree on R21's
       placement; met after ECO round 2; stopped before sign-off to commit
       its views, then SIGNOFF PASS; clock slew at TT 65.6 ps at 2 other
       inputs (own check)
     - +12.0 (sign-off)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 10,672.4
     - `R22`_

   * - T23
     - ``0e98868`` with the flow of ``6d0f9d1`` (``CTS_GATE_REACH_UM`` 50,
       ``CTS_HANG_MAX_UM`` 45)
     - 3
     - clock tree from R21's placement, 4 threads: the two capture-control
       gates (68.6 and 82.7 um from their leaf buffer) took a repeater
       each, worst gate input 39.6 ps at SS (estimate, R22 51.0 ps); 32
       hang repeaters (R22 21), schedule worst error 14.7 ps (R22 14.5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none

   * - R23
     - ``6d0f9d1``, accept-toggle RTL, gate repeaters, 45 um hang stages
     - 3
     - ``make signoff``, 12 threads, fresh clone: 67,373 cells after
       synthesis; clock-tree stage 23 of 8,573 inputs above 60 ps at SS,
       69.8 ps at FF at a first-branch level-two input; stopped in global
       routing for T24's tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R23 and R24`_

   * - T24, T25
     - ``6d0f9d1`` with ``CTS_TREE_SPANS`` 40 80 120; T25 also copies wide
       ungated gates
     - 3
     - clock tree from R23's placement, 3 threads: worst input at FF 60.0
       and 58.8 ps, 14 and 2 inputs above 60 ps at SS (estimates), schedule
       worst error 15.3 and 18.2 ps; T24 taken into the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `T24 and T25`_

   * - R24
     - ``44894dd``, accept-toggle RTL with T24's tree
     - 3
     - ``make signoff``, 12 threads, from the clock tree on R23's
       placement: global route -33.9 ps, detailed route 0 violations, ECO
       rounds 0 to 2 at -20.6, -22.1 and -21.3 ps on the start check's path
       from ``dec_valid`` to ``u_sequencer.clock_gate_1/ENA``; stopped in
       round 3
     - -21.3 (ECO round 2)
     - -33.5
     - +5.0 (FF)
     - 0
     - 0
     - n/a
     - `R24`_

   * - R25
     - ``a849fdc``, ECO scripts of ``667d27d``
     - 3
     - ``make signoff``, 8 threads, fresh clone: stages as R24 to ECO
       round 2; round 3's setup session stopped with RSZ-0074 twice and
       the rounds ended with round 2's database; SIGNOFF FAIL on slack,
       crossings (the accept toggle's synchronizer unlisted) and rebuilt
     - -21.3 (sign-off)
     - -33.5
     - +5.0 (FF)
     - 0
     - 0
     - 10,922.3
     - `R25 and T26`_

   * - T26
     - ``2610bbb`` (trial)
     - 3
     - R25's round 3 setup session by hand, 4 threads, without buffer
       insertion or removal: no stop, then extraction and checks
     - -22.7 (ECO round 3)
     - -37.4
     - +5.0 (FF)
     - n/a
     - 0
     - n/a
     - `R25 and T26`_

   * - R26
     - ``773225a``, clock pads
     - 3
     - ``make signoff``, 8 threads, fresh clone with R25's results to
       detailed routing: ECO with seven clock pads met after round 1;
       own checks by hand failed the port register spread (32.2 ps at
       ``u_host_bridge.command_error_reg``) and the clock slew at TT
       (62.6 ps); ended by an environment restart before sign-off
     - +5.3 (ECO round 1)
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - n/a
     - `R26 to R29`_

   * - R27
     - ``773225a``
     - 3
     - ``make signoff``, 8 threads, fresh clone, empty build: netlist and
       clock-tree, repaired-tree and global-route databases byte for byte
       R25's; ended by the restart in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R26 to R29`_

   * - R28
     - ``f44620c``
     - 3
     - as R26 with one pad at each port register and a clock repeater;
       ended by the restart in the ECO's first rounds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R26 to R29`_

   * - R29
     - ``f44620c``
     - 3
     - ``make signoff``, 8 threads, fresh clone, empty build: stages as R25
       to ECO round 0; ECO met after round 2 with five clock pads and one
       clock repeater; stopped once the hand-off models were written
     - +4.7 (ECO round 2)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - n/a
     - `R26 to R29`_

   * - S29
     - ``37dc05e``, R29's views
     - 3
     - ``make signoff``, 8 threads, fresh clone whose build folder was a
       copy of R29's: no flow stage rerun; every own check passed, and
       SIGNOFF PASS with 28 checks passed
     - +4.7 (sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 10,947.1
     - `R26 to R29`_

.. _T9, R18 and R19: r19_rework.rst
.. _R25 and T26: r25_eco_tool_stop_run.rst
.. _R26 to R29: r26_r29_clock_pads_run.rst
.. _T10 to T16: t10_t16_synthesis.rst
.. _T19 and T20: t19_t20_clock_slew.rst
.. _R20: r20_adders.rst
.. _T21: t21_tree_spans.rst
.. _R21: r21_release_run.rst
.. _T22: t22_top_reach.rst
.. _R22: r22_top_reach_run.rst
.. _T24 and T25: t24_t25_tree_spans.rst
.. _R23 and R24: r24_accept_toggle_run.rst
.. _R24: r24_accept_toggle_run.rst
.. _P1 and P2: p1_p2_first_placement.rst
.. _R17: r17_release_candidate.rst
.. _T6 and T7: t6_t7_subtree_pads.rst
.. _T1 to T5: t1_t5_spare_trials.rst
.. _P3: p3_eq_taps_3.rst
.. _P4 and P5: p4_setup_repair.rst
.. _C1: c1_first_clock_tree.rst
.. _C2 and C3: c2_c3_tree_trials.rst
.. _F1: f1_first_full_pass.rst
.. _F2: f2_eco.rst
.. _F3: f3_clean_run.rst
.. _F4: f4_eco.rst
.. _C4 and C5: c4_c5_tree_trials.rst
.. _I1 and I2: i1_power_grid.rst
.. _C6: c6_leaf_buffers.rst
.. _R1: r1_array_names.rst
.. _C7 to C15: c7_c15_clock_structure.rst
.. _F6: f6_structure_run.rst
.. _F8: f8_release_run.rst
.. _C16 to C20: c16_c20_direct_copies.rst
.. _F9 and C21: c21_hang_repeaters.rst
.. _F10: f10_run.rst
.. _C22 and C23: c22_c23_trunk_slew.rst
.. _L2: l2_rebuild.rst
.. _F10 power and IR: f10_power_ir.rst
.. _R12: r12_release.rst
.. _R13 and R14: r14_release.rst
.. _R15: r15_release.rst
.. _E1: e1_fault_irq.rst
.. _R16: r16_release.rst

Project checks seen to fail
---------------------------

Each of the project's own checks has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with ``u_window_a0`` turned to R180
     - ``FAIL macros/orientation: u_window_a0.u_macro R180``, then
       ``77 passed, 1 failed``, exit status 1
   * - ``scripts/check_floorplan.tcl`` (``make own-floorplan-bad``)
     - ``floorplan_scan_input_tied``, a copy of the final database whose
       ``det_data[7]`` register takes its scan input from a tie-low cell
     - ``breaks at scan_input_tie_out driven by scan_input_tie (TIELO...``,
       then ``FAIL scan/coverage``, on F6's final database
   * - ``scripts/check_targets.tcl``
     - the P2 database, whose tap data registers were not gated
     - ``FAIL clock_gating: 7230 of 7656 flops behind a clock gate (94.4%,
       at least 95%)``, exit status 1
   * - ``tb/compare_figures.awk`` (``make bench-eq-taps``)
     - ``tests/cases/eq_taps_moved/figures.txt``, where sector_cycles moves
       by 2.16% at EQ_TAPS 6
     - ``sector_cycles  EQ_TAPS 6    21850  +2.16%``, exit status 1
   * - ``scripts/scan_shift.py`` (``make scan-shift-bad``)
     - ``tests/cases/scan_shift_wrong_length``, a chain list that gives chain
       5 one flop too few, and ``scan_shift_enable_low``, a netlist with
       ``scan_en`` tied low at one hclk flop
     - ``5 core_clk 403 inverted 403 FAIL 402 flops listed`` and
       ``17 hclk 352 direct - FAIL 655 of 655 bits wrong``, exit status 1
   * - ``scripts/reset_check.py`` (``make reset-check-bad``)
     - ``tests/cases/reset_check_det_last_no_reset``, a netlist whose
       ``det_last`` register feeds itself and never resets
     - ``unknown det_last`` after every release, exit status 1
   * - ``scripts/clock_skew.tcl`` (``make clock-skew-bad``)
     - ``tests/cases/skew_offset_unreachable``, ``skew_missing_sink`` and
       ``skew_unparsed``, three schedules with a 450 ps late offset, a pin
       that does not exist and a misspelt option
     - ``FAIL offset tap_macro_late -55.9 ps against 450 planned``,
       ``no pin u_tap_store.u_tap_ram.u_macro/clock`` and
       ``unknown option -ofset``, each with a nonzero exit status
   * - ``scripts/clock_skew.tcl``, clock slew (``make clock-skew-bad-skew_clock_slew``)
     - ``tests/cases/skew_clock_slew``, the check at TT against a clock slew
       limit of 20 ps, on the clock-tree database of trial C22's baseline
     - ``FAIL clock slew 69.9 ps at u_capture_control.valid_q_reg/CLK, at
       most 20 at TT (3019 of 8462 clock inputs above)``, then ``failed as
       expected``
   * - ``scripts/idle_power.tcl`` (``make idle-power-bad``)
     - ``tests/cases/idle_gate_open``, which leaves ``u_gate_second`` open
       between sectors
     - ``FAIL`` at 64.2% of full load, nonzero exit status; after the change
       of commit ``80f768a``, on F3's final database, ``FAIL`` at 64.3%
   * - ``scripts/idle_power_sim.py`` (``make idle-power-sim-bad``)
     - ``tests/cases/idle_sim_workload_window``, whose idle window lies in
       the middle of the sector, on the placed netlist of this session
     - ``FAIL`` at 100.9% of full load, then ``failed as expected``
   * - ``scripts/skew_schedule.py`` (``make skew-schedule-bad``)
     - ``skew_schedule_missing_corner`` and ``skew_schedule_unparsed``, a
       set of summaries without the fast corner and one with a misspelt
       record
     - ``summary of the fast corner ... is missing`` and
       ``clock_skew_typical.summary:7: unparsed line``
   * - ``flow/eco_rounds.py`` (``make eco-summary-bad``)
     - ``eco_report_unparsed`` and ``eco_report_truncated``, round reports
       with a broken line and one cut short
     - an unparsed-line and a no-end-line error, each with a nonzero exit
       status
   * - ``scripts/check_abstract.tcl`` (``make check-abstract-bad``)
     - six edits of a written abstract (a pin on the wrong edge, an
       obstruction removed, a supply pin on M8, M8 open, an M9 gap, an
       obstruction over a supply pin) and two of the models (a renamed
       timing pin, a late early clock-to-output), on run R13's final
       database and models
     - each ``failed as expected``; ``models_early_output_late`` printed
       ``hreadyout min rise optimistic by 145.5 ps (block 304.5, model
       450.0)``
   * - ``tb/reset_phase_tb.sv`` (``make reset-phase-bad``)
     - ``reset_phase_async_units``, the RTL with the core reset taken
       straight from the synchronizer again
     - ``reset-phase-bad: failed as expected``

