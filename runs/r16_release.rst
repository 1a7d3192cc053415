Run R16: release 1.3
====================

R16 is ``make signoff THREADS=12`` with an empty HOME in a fresh clone of
commit ``ae05c9f`` with an empty build folder, on this machine. Every
OpenROAD session ran at 12 threads and the own checks at 4. The one command
rebuilt release 1.2 (release 1.2.1's design) in ``build/``, signed it off
with its own checks, then applied the release 1.3 change to its final
database in ``build/fault_irq`` and signed that off with the release 1.3
configuration and the same own checks. The clone had no lock folder beside
it, so sign-off's ``lock`` check was not applicable there. Figures that
involve a memory rest on the typical-only views and are estimates.

It took 3 hours 15 minutes: release 1.2 2 hours 21 minutes (synthesis 2,
floorplan 1, placement 7, clock tree and the steps after it 18, global
route 20, detailed route 12, ECO 47, final database and GDS 2, models 17,
sign-off and own checks 17), then release 1.3 54 minutes (patched synthesis
and cone extraction 2, the change 7, the ECO stage's checks 7, final
database and GDS 2, models 16, sign-off and own checks 20). ``make`` exited
0 and printed ``make signoff: release 1.2 and release 1.3 passed``.

Repeatability
-------------

The synthesized netlist and the placed, clock-tree, routed, ECO and final
databases, the final netlist and the DEF of release 1.2 are byte for byte
those of run R15, and the change, ECO and final databases and final netlist
of release 1.3 are byte for byte those of trial E2 (so also E1's). Both GDS
files differ from R15's and E2's only in the date fields of the library
and structure headers (221 records, compared record by record). The
abstract and the twelve models of each release are byte for byte the files
in ``views/`` and ``views/release_1.2/``.

The change
----------

.. code-block:: text

   added    86
   flops    2   u_register_file.fault_flag_reg  u_register_file.fault_enable_reg
   removed  18  _086209_ _082480_ _082479_ ...
   changed  150
   markers  0

Round 0 of the ECO stage met every check, so no repair round ran. The block
has no spare cells, so this is not a metal-only change: 86 new standard
cells were placed in free sites with every release cell locked.

Sign-off's ``frozen`` check, start = release 1.2's final database of this
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - Goal
   * - cells added
     - 86
     - at most 150
   * - cells removed
     - 18
     - listed under ``except`` (placement)
   * - cells resized
     - 0
     - none set
   * - cells moved
     - 0
     - at most 0
   * - nets rerouted
     - 232
     - at most 400
   * - pins, pin order, outline
     - 0 changes
     - kept
   * - clock tree
     - 0 changes beyond the 2 new flops listed under ``except``
     - kept
   * - placement
     - 0 changes beyond the 18 removed cells listed under ``except``
     - kept

Timing before and after
-----------------------

Worst slack in ps from the ECO stage's checks, each database on its own
extraction. Before is release 1.2 of this run (its ECO round 2), after is
release 1.3 (its round 0).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +1.7
     - +1.7
     - +16.8
     - +16.8
   * - func TT
     - +104.9
     - +103.9
     - +10.4
     - +10.1
   * - func FF
     - +154.3
     - +154.3
     - +5.0
     - +5.0
   * - shift SS
     - +3,435.4
     - +3,435.4
     - +16.8
     - +16.8
   * - shift TT
     - +3,581.5
     - +3,581.4
     - +10.4
     - +10.1
   * - shift FF
     - +3,659.5
     - +3,659.5
     - +5.0
     - +5.0

Sign-off's own slack check gave the same worst figures for release 1.3:
setup +1.73 ps, hold +5.02 ps, over 33,195 timed endpoints.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - ``make signoff``, sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``make signoff``, own checks failed
     - none
     - none
   * - ``signoff run --release`` in a worktree of ``ae05c9f`` beside the
       project checkout, on R16's build
     - SIGNOFF PASS, 30 passed (lock 2 of 2, record 22 of 22)
     - SIGNOFF PASS, 31 passed (lock 1 of 1, frozen 6 of 6, goals 8 of 8,
       record 22 of 22)

Not applicable in the clone: lock, antenna (the kit has none), levels (no
hardened block), faults (none listed) and record (figures written, not
compared); ``frozen`` also for release 1.2, which freezes nothing.

Release 1.3's own checks, all passed: floorplan 79 of 79; scan 18 of 18
chains with chain 17 at 355 flops on ``hclk`` and 7,397 of 7,397 scan flops
in chains; reset check 3,824 samples of the control outputs and 133
reads with none unknown; clock gating 97.6% (at least 95%), SLVT 17.8% (at
most 32%), hold buffers 1.95% (under 8%); clock check at SS, TT and FF with
the macro offsets below; clock slew 59.3 ps at TT (at most 60); idle power
4.1% of full load (at most 15%); the abstract check.

.. code-block:: text

   PASS offset decision_macros -30.2 ps against -30 planned, off by -0.2, at most 20   (SS)
   PASS offset decision_macros -22.2 ps against -30 planned, off by 7.8, at most 20    (TT)
   PASS offset decision_macros -17.8 ps against -30 planned, off by 12.2, at most 20   (FF)
   PASS offset tap_macro -23.4 ps against -40 planned, off by 16.6, at most 20         (FF)

The skew schedule document of release 1.3,
``doc/skew_schedule_release_1.3.rst``, was generated from this run's
release 1.3 summaries after the run, with ``--build-dir build`` so that it
names ``build/fault_irq``; the one that ``make eco-signoff`` writes into
``build/fault_irq/reports`` names the database as ``build/final``, since
that target passes the ECO's build folder.

Power (sign-off, TT, workload run) 75.18 mW, the same as release 1.2 to
the reported digit; IR drop 2.41% (16.9 mV) on VDD and 1.19% (8.31 mV) on
VSS; both estimates on the typical-only memory views.

Beside the run, on the patched copy of ``ae05c9f`` (in the project
checkout, 2 and 3 threads): the reset phase bench passed its five runs
(tapcmd, idle, load, writeback, sector), and the EQ_TAPS 3, 4 and 6
comparison gave sector_cycles 21389 and burst_rate 1000 at each, +0.00%.

What failed or went unchecked
-----------------------------

- Nothing failed.
- ``signoff run --release`` ran after R16 had ended, in a worktree of
  ``ae05c9f`` beside the project checkout, where the lock folder is, on
  R16's build folder.
- The reset phase bench and the EQ_TAPS comparison are not part of ``make
  signoff``; they ran beside R16 as said above, on the RTL, not on a
  netlist.
- The ECO's repair rounds lock no release cell. No round was needed here,
  so the frozen placement held; a future change that needs one would move
  release cells and fail it.
- The gate-level simulations run without cell delays, and the
  three mutant survivors of release 1.2 remain (the README's list).
