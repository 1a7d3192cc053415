Run R12: release 1.2
====================

R12 is ``make signoff THREADS=12 RUN=B1`` with an empty HOME, in a fresh
clone of commit ``87ba2a6`` with an empty build folder, on this machine
(the make variable ``RUN`` names only the log). Every OpenROAD session ran
at 12 threads, the own checks at 4. Figures that involve a memory rest on
the memories' typical-only views and are estimates.

The build ran from synthesis through the ECO stage without a stop, and
then stopped three times in the hand-off models. First: the ``shift`` model at SS found an output
arc of the tool's model (``dec_ready`` from ``core_rst_n``) for which the
measured tables held no value, since they held arcs from clocks only
(``[ERROR FLW-0320] dec_ready has no max rise path from a core_rst_n
register``). Make then deleted the final database. Commit ``b2f8b2c``
measures arcs from input ports too and keeps the tool's table, with
warning FLW-0323, where the block has no such path. The clone moved to
that commit and make went on (``make gds``): it compares stages by
content, so it kept synthesis to the ECO stage and ran only the final
stage and the views again. Second, the ``shift`` model at SS stopped on
FLW-0319: the shift views hold ``scan_en`` at the scan flops' SE pins, so
the block has no path from the port, while the tool's model had arcs from
it. Commit ``0192567`` leaves those arcs out. Third, the comparison failed
at ``hreadyout`` in ``shift`` at SS, optimistic by 3,088.0 ps: the block's
latest arrival came from ``hresetn`` with the reset's 3,000 ps input
delay. Commit ``a57937b`` takes an output's clock-to-output from register
paths only; the comparison then failed the other way, at ``dec_ready``,
``det_valid`` and ``hresp`` in ``shift`` at SS and FF, pessimistic by
about 3,000 to 3,100 ps, because the comparison's model analysis still
counts the tool's reset-to-output arcs under the same input delay. A
filter in the comparison to paths that start at a clock pin was tried on
R12's files and failed on every view (``scan_out[17]`` then had no path
in the model), so it was not committed. The ``func`` models passed the
comparison at SS, TT and FF in every attempt (618 late and 612 early port
transitions at SS, worst difference 0.0 ps).

Each failure of the models deleted the final database (make's
``.DELETE_ON_ERROR``), so R12 has no final database, GDS, own checks or
sign-off verdict. The session ended before another attempt could finish.

Stages
------

.. list-table:: 12 threads
   :header-rows: 1

   * - Stage
     - Minutes
     - Result (F10 at 8 threads)
   * - synthesis
     - 1
     - 56,981 cells, 52,898 logic cells, 19.6% SLVT (the same)
   * - floorplan and placement
     - 8
     -
   * - clock tree and schedule
     - 7
     - macro schedule worst 17.2 ps (15.7), 24 repeaters on long hangs (27)
   * - repair after the tree
     - 8
     - setup -27.4 ps, hold +4.8 ps, 2,036 hold buffers (-19.9 ps, +4.7
       ps, 1,994)
   * - global route (two sessions)
     - 16
     - setup -35.7 ps, TNS -139 ps, hold +0.3 ps, no overflow, 520,462
       vias, 456,762 um (-36.6 ps, -426 ps)
   * - detailed route
     - 12
     - 0 router markers
   * - ECO
     - 51
     - met after two rounds, no pin access stop (no cell kept)
   * - final views, three attempts
     - 11, 10 and 20
     - stopped in the ``shift`` models (above)

ECO rounds (``build/reports/eco_rounds.txt``):

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -3.1 (func SS)           -6.4 (func FF)             760     3      0
   1         367   1257       0  -0.7 (func SS)           +4.9 (func FF)               0     0      0
   2           5     77       0  +1.7 (func SS)           +5.0 (func FF)               0     0      0

F10's round 0 was -0.9 ps and -12.8 ps; its rounds added 266 and 25 cells.

Result
------

Release 1.2 is not made. What R12 decided: the clean build of the release
scripts runs through the ECO stage without a stop (the pin access retry was
not needed: no cell kept), setup and hold close after two ECO rounds
(+1.7 ps at SS, +5.0 ps at FF, on the rounds' own extraction), and the
``shift`` models need the reset arcs handled alike in the views and the
comparison before ``make final`` can pass. Open items:

- Sign-off was not run on R12; no verdict, no ``--release``.
- Own checks (clock skew and slew per corner, targets, scan shift, reset
  check, idle power, floorplan, abstract) were not run on R12.
- Power per memory and IR per rail: only F10's figures exist
  (``runs/f10_power_ir.rst``).
- The final stage should keep its database when the models fail, so that a
  models fix does not cost the final stage again.

