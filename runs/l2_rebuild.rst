Run L2: release 1.1 rebuilt from a clean clone, and the ECO's pin access stop
============================================================================

Release 1.1 (run F10, commit ``8da43a9``) was rebuilt on another machine of
the same kind as a new user would build it (run L1: ``make signoff THREADS=8
RUN=L1``, empty HOME, fresh clone, empty build folder). L1's synthesis
matched F10's (56,981 and 52,898 cells), but its clock-tree stage put 25
repeaters on long hangs against F10's 27, repair after the tree added 1,990
hold buffers against 1,994, and the first ECO round stopped in detailed
routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_first_pass.window_reader.line\[143\]_reg/SI does not have access point
   Error: eco_setup.tcl, 52 DRT-1231

L1's build folder is not on this machine; its figures are those reported
with it. This record holds what was run here to find the two causes: where
two clean builds part, and why a round can stop on pin access.

Two clean builds on one machine
-------------------------------

L2 is ``make signoff THREADS=8 RUN=L2`` with an empty HOME in a fresh clone
of ``8da43a9`` and an empty build folder, on the machine that built F10. Each
stage's database was compared byte for byte with F10's:

.. list-table:: L2 against F10, 8 threads
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - identical
   * - clock tree (tree and final databases), repair after the tree (all
       three databases)
     - identical: 27 repeaters on long hangs, 1,994 hold buffers
   * - global route, first route
     - identical: 394,169 pin vias, 516,733 vias, 455,042 um
   * - global route, repair
     - identical placement and connectivity
   * - global route, second route
     - **differs**: 519,742 against 519,739 vias, 456,331 against 456,330
       um; WNS -36.64 ps in both

L2 was stopped in detailed routing to free the cores for the trials below.

The first stage that differs is therefore the second global route inside
the global-route stage, after repair had changed the netlist in the same
session. Probes on F10's databases:

- The same global route repeated eight times in one session, at 8 threads
  and at 1 thread, on F10's global-route database gave the same result each
  time (519,735 vias, 456,425 um). The difference needs the repair before it
  in the same session: state that the router keeps from the first route.
- Placement with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX`` was
  byte for byte F10's, so the C library's choice of vector code is not a
  cause at this stage.
- The project's scripts were searched for iteration over unordered
  collections, hash seeds and unpinned thread counts: Python iterates over
  sorted lists or insertion-ordered dicts, every OpenROAD call runs at
  ``-threads $(THREADS)``, and no script draws a random number.

The cause lies in the tool (OpenROAD's global router reused after repair in
one session), not in the project's scripts. The global-route stage was split
(commit ``239d818``): ``flow/groute.tcl`` routes, repairs and writes the
repaired database, and ``flow/groute_final.tcl`` routes it again in a fresh
session. Two builds of the split stage (4 threads) then gave byte-identical
global-route databases; their repaired databases differ only in the route
guides, which the second session does not read.

L1's other differences (two repeaters and four hold buffers in the
clock-tree and repair stages, which L2 reproduced exactly here) could not be
reproduced on this machine and lie in the tool or the machine. How far they
move results is L1's figures: setup at ECO round 0 -1.5 ps at 3 endpoints
against -0.9 ps at 1, hold at FF -13.3 ps against -12.8 ps. The ECO stage
got margin for such builds: a third round (``ECO_ROUNDS`` 3, commit
``dab2225``), the 5 ps setup margin of F10, and the retry below.

Pin access in an ECO round
--------------------------

The message comes from the detailed router's net set-up (``initNet_term``
beside it in the binary), which needs an access point for every pin of a
net in its region. An access point belongs to the cell's access pattern in
its row, which the router computes for each placement of neighbours, so a
round whose legalizer moved cells can leave a pin whose pattern has no
point, on a net the round never touched.

It could not be made to appear here: 2,000 random flops of F10's routed
database moved by up to 4 sites and one row, legalized and given to
``pin_access`` left no standard-cell pin without access (``stdCellPinNoAp``
0 in every log). The fix therefore covers the stop whatever placement
causes it (commit ``16938d1``): when a round's router stops on DRT-1231,
``flow/eco_rounds.py`` runs the round again from its start with the named
instances and every cell within ``ECO_KEEP_MARGIN_UM`` (2 um) of them kept
in place (``LOCKED`` and under a placement blockage while the legalizer
runs, their masters restored before it), up to ``ECO_ACCESS_RETRIES`` (3)
times. The session report's ``kept`` line lists them. On F10's detailed-route
database a round with 18 cells kept moved none of them and met hold at
+5.0 ps; the retry loop itself was run against a stub router that stops
once with the message. A stop on the real message has not been seen here,
so the retry has not run on one.

Result
------

The split global route and the ECO retry are in the release 1.2 build (run
R12), which is the first clean build of the new scripts; its record says
whether it rebuilt without a stop.
