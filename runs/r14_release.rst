Runs R13 and R14: release 1.2
=============================

Both runs are ``make signoff THREADS=12`` with an empty HOME, each in a
fresh clone with an empty build folder on this machine. Every OpenROAD
session ran at 12 threads and the own checks at 4. R13 built commit
``0099f5b``, which compares an output's clock-launched paths only and makes
the hand-off models a target of their own. Its models passed, and
``make handoff-views`` copied its abstract and models into ``views/``
(commit ``f05fca6``). R14 built ``f05fca6``, the scripts of R13 with those
views, as the release run. Figures that involve a memory rest on the
memories' typical-only views and are estimates.

The clones had no lock folder beside them, so sign-off's ``lock`` check was
not applicable in either run. ``signoff lock`` ran on its own in the
project's checkout.

Cause and fix
-------------

Run R12 stopped in the ``shift`` models. The comparison sets each input's
arrival as an input delay on the model, the resets' 3,000 ps among them,
and the shift models keep the tool's arcs from ``core_rst_n`` and
``hresetn`` to four outputs. The model's latest output arrival at
``dec_ready``, ``det_valid``, ``hreadyout`` and ``hresp`` therefore came
from a reset port, while the block's figure counts paths from registers
only. The comparison now counts the model's paths from its own pins or a
clock port, as the block's figure does:

.. code-block:: text

   hresp start=hresetn arr=3319.4          (dropped: input port with its input delay)
   hresp start=u_block/hresp arr=342.7     (kept: clock-to-output inside the model)

A failed comparison no longer deletes the final database, since the models
are a make target of their own after it.

Stages of R13
-------------

.. list-table:: 12 threads
   :header-rows: 1

   * - Stage
     - Minutes
     - Result (R12)
   * - synthesis
     - 2
     - 56,981 cells, 52,898 logic cells (the same)
   * - floorplan and placement
     - 9
     -
   * - clock tree and schedule
     - 9
     - schedule worst 17.2 ps, 24 repeaters on long hangs (the same)
   * - repair after the tree
     - 8
     - setup -27.4 ps, hold buffers 2,036 (the same)
   * - global route, two sessions
     - 17
     - setup -35.7 ps, TNS -139.0 ps (the same)
   * - detailed route
     - 14
     - 0 router markers
   * - ECO
     - 50
     - met after round 2, rounds as in R12, no cell kept
   * - final database and GDS
     - 2
     -
   * - hand-off models, six views
     - 21
     - every comparison passed (R12 stopped in ``shift``)
   * - sign-off and own checks, side by side
     - 23 and 31
     -

Each stage up to the ECO gave R12's figures exactly, so a clean build of
these scripts at 12 threads repeats across clones.

ECO rounds (``build/reports/eco_rounds.txt``):

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -3.1 (func SS)           -6.4 (func FF)             760     3      0
   1         367   1257       0  -0.7 (func SS)           +4.9 (func FF)               0     0      0
   2           5     77       0  +1.7 (func SS)           +5.0 (func FF)               0     0      0

Hand-off models
---------------

Every model passed the comparison with the block's own timing. Each late
model compares 618 port transitions and each early one 612, and the worst
difference of every model is 0.0 ps in both directions. Between the output
tables' loads a timer's interpolation strays from the block by up to
10.4 ps optimistic at ``dec_ready`` (early, SS, 17.28 fF) and 5.0 ps at
``det_last`` (late, SS), which is reported and not limited. In ``shift``
the early models keep the tool's min tables, not derated, from
``core_rst_n`` to ``dec_ready`` and ``det_valid`` and from ``hresetn`` to
``hreadyout`` and ``hresp`` (warning FLW-0323, eight per view), because the
block times no min path there.

Against F10
-----------

.. list-table:: R13, against F10 (release 1.1)
   :header-rows: 1

   * - Figure
     - F10
     - R13
   * - setup at SS, TT, FF (func, sign-off)
     - +2.9, +103.2, +152.3 ps
     - +1.7, +104.9, +154.3 ps
   * - hold at SS and FF
     - +15.1, +5.0 ps
     - +16.8, +5.0 ps
   * - clock slew at register pins, TT (sign-off)
     - 43.6 ps
     - 50.6 ps at ``u_capture_control.valid_q_reg``
   * - clock slew at every clock input, TT
     - 62.6 ps at a trunk buffer (before the ECO)
     - 59.3 ps at ``clktree_u_gate_first_2_6/A``, 0 of 8,456 over 60
   * - insertion delay at SS, TT, FF
     - 266.1, 208.4, 179.8 ps
     - 262.4, 206.4, 178.8 ps
   * - skew among unscheduled flops
     - 53.8, 44.7, 41.1 ps
     - 58.8, 46.8, 41.5 ps
   * - core_clk port registers from the mean
     - 20.6, 18.1, 17.6 ps
     - 19.0, 16.4, 15.7 ps
   * - decision memories' offset, planned -40 ps
     - within 17.1 ps at FF
     - -30.2, -22.1, -17.8 ps, off by 22.2 at FF (limit 20)
   * - hold buffers, share of cell area
     - 1.85%
     - 1.95% (174.4 of 8,926.8 um2)
   * - SLVT share of cells
     - 18.1%
     - 17.8% (11,227 of 62,963)
   * - idle power against full load
     - 4.1%
     - 4.1% (1.217 of 29.473 mW)
   * - power on the workload at TT (estimate)
     - 75.2 mW
     - 75.2 mW, 51.06 mW in the memories
   * - IR drop, VDD and VSS (estimate)
     - 2.41%, 1.19%
     - 2.4074% at ``u_window_b1.u_macro``, 1.1876% at
       ``clktree_u_gate_second_1_21``
   * - wire length, router markers
     - 354,609 um, 0
     - 355,180 um, 0

Result of R13
-------------

Sign-off gave SIGNOFF FAIL on ``rebuilt`` alone, because ``views/`` at
``0099f5b`` still held release 1.1's single models. Its other 27 checks
passed, and ``lock``, ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` were not applicable. Every own check passed but the clock check
at FF:

.. code-block:: text

   FAIL offset decision_macros -17.8 ps against -40 planned, off by 22.2, at most 20
        (4 sinks, u_decision_store.u_previous0.u_macro/clk 138.3 to
        u_decision_store.u_neighbor0.u_macro/clk 146.1)

The decision group hangs on its root, the decision unit gate's trunk net,
which is the earliest point that the schedule may take. In the placement
estimate of the clock-tree stage it was already 17.2 ps late at FF (the
kept round of five), and routing and the ECO added 5.0 ps. F10 kept a
round of 15.7 ps and reached 17.1 ps routed. The schedule's bound
(``CTS_SCHEDULE_MAX_ERROR_PS``, 20 ps) equals the specification's
tolerance, so it leaves nothing for routing. The miss stands in
``signoff/pending`` under ``skew_schedule``.

Trial C24 took the decision memories out of the shared drivers
(``CTS_SHARED_MACRO_DRIVERS=window_macros``), so that each memory pin gets
a buffer of its own, and ran the clock-tree stage on R13's placement at 4
threads. The four pins still hang on the unit gate's trunk net, 13.6 to
19.2 ps late at FF in the first round, and the schedule's worst group came
to 22.3 ps, so the stage stopped on FLW-0420. One stage fewer buys nothing,
because each pin then needs a long wire of its own. The floor is the
decision unit gate's own arrival, so the fix must feed that gate earlier in
the tree, or plan the decision memories' offset nearer what their branch
reaches, with the hold that it costs at FF checked. Either is tried at the
clock-tree stage and judged on a routed build, with a schedule bound below
20 ps.

Trial C25 planned the decision memories at -30 ps in place of -40 ps
(``constraints/skew_schedule.tcl``) and ran the clock-tree stage the same
way. The schedule kept its third round with every group on the same net as
R13's kept round, the decision memories 7.2 ps from their target and the
worst group, the tap memory, 12.9 ps, so the tree is R13's. Against a plan
of -30 ps, R13's routed offsets of -30.2, -22.1 and -17.8 ps would be off
by 0.2, 7.9 and 12.2 ps. Because the tree is unchanged, sign-off's hold at
FF (+5.0 ps) is the same. This is the candidate fix, but the plan's reason
(hold taken off the memories' inputs at FF) must be restated for -30 ps, and
only a clean routed build at the new plan can show it.

Result of R14
-------------

R14 started from a fresh clone of ``f05fca6`` with an empty build folder and
ran from synthesis to the own checks without a stop, in about 3 hours,
with trials and R13's checks running beside it for part of the time. Its detailed-route, ECO and final databases, DEF, netlist, hand-off
models and abstract are byte for byte R13's. The SPEF differs only in its
date line and the GDS only in its structures' dates (9,331,497 records
compared). Sign-off's figures equal R13's, except the RTL simulation's
wall time.

Sign-off gave SIGNOFF PASS: 28 checks passed, and ``lock``, ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` were not applicable
(``rebuilt`` passed 13 of 13 against the committed views). The own checks
failed on ``clock-skew-fast`` alone, with R13's line above, so ``make
signoff`` exited with an error. ``signoff run signoff/limequat_srt.toml
--release -j 8`` then ran in the project's checkout on R14's build, where
the lock folder is present, and gave SIGNOFF PASS with 30 checks passed
(``lock`` 2 of 2, ``record`` 22 of 22). It ran beside R14's own sign-off
run, not after it, to save time. The checkout then differed from
``f05fca6`` only in documents, records and the ``skew_schedule`` row of
``signoff/pending``.

Each memory's power in R14's power report (Liberty power at the workload,
estimates) is 2.658, 2.655, 2.656 and 2.655 mW for the decision memories
(5.16 mW each with the specification's 2.5 mW), 0.132 mW for the tap store
(5.13 mW with its 5.0 mW), 5.051 mW for the phase store and 5.065, 5.072,
5.057 and 5.057 mW for the sample windows, so every single-port memory is at
least 5 mW and every two-port memory at least 3 mW. The block takes
75.17 mW at TT, 51.06 mW of it in the memories. The static drop is 2.4074%
(16.9 mV) on VDD at ``u_window_b1.u_macro`` (7.636, 51.504) and 1.1876%
(8.31 mV) on VSS at ``clktree_u_gate_second_1_21`` (33.102, 72.9).

Release 1.2 is therefore made from R14 with one target open, the decision
memories' offset at FF, and the block is not signed off.

.. code-block:: text

   SIGNOFF PASS limequat_srt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own checks failed:  clock-skew-fast
   SIGNOFF PASS limequat_srt: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Not checked in R14: the bad cases of the abstract and models check (run on
R13's identical files), CI (run on ``0099f5b``), the reset phase bench and
the EQ_TAPS comparison, which ``make signoff`` does not run.
