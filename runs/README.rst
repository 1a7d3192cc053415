Runs
====

Each row is one run of the flow on the full design, in the order in which
they were made. Timing is at SS (0.63 V, 100 C) in mode ``func`` with 5% OCV,
3% setup uncertainty, ideal clocks and parasitics estimated from placement,
so it is an estimate. Figures that involve the SRAM macros rest on their
typical-only views with a 10% derate and are estimates too. Overflow and DRC
counts need a routed design, and no run has reached routing yet.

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

.. _P1 and P2: p1_p2_first_placement.rst
.. _P3: p3_eq_taps_3.rst
.. _P4 and P5: p4_setup_repair.rst
.. _C1: c1_first_clock_tree.rst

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
   * - ``scripts/check_targets.tcl``
     - the P2 database, whose tap data registers were not gated
     - ``FAIL clock_gating: 7230 of 7656 flops behind a clock gate (94.4%,
       at least 95%)``, exit status 1
   * - ``tb/compare_figures.awk`` (``make bench-eq-taps``)
     - ``tests/cases/eq_taps_moved/figures.txt``, where sector_cycles moves
       by 2.16% at EQ_TAPS 6
     - ``sector_cycles  EQ_TAPS 6    21850  +2.16%``, exit status 1
