Trials T10 to T16: synthesis of the adders
==========================================

Run R19 missed setup at SS by 77.2 ps after its ECO round, in the second
pass's smoother (``summed_word``) and equalizer (``sums``). Its placement
already ended at -49.0 ps, where release 1.4's netlist had placed at
-2.9 ps, and timing the two floorplan databases without wires showed the
unchanged equalizer sums path mapped in 25 cells and 837.0 ps against 22
cells and 722.4 ps.

Each trial ran ``make place`` in a clone of ``4c771b2`` with one change to
synthesis, at 3 to 5 threads. The slack is the placement stage's, at SS in
``func`` with ideal clocks and estimated parasitics, so it is an estimate.

Cause
-----

ABC maps the flat design in one run. It reported a worst delay of
1,275.8 ps in its own model (``stime -p`` in T13, a synthesis-only trial),
on the equalizer's lane sum into ``sums[0][0]`` bit 22, and its area
recovery lets every other path grow up to that delay. The prefix adders
that the RTL writes as Kogge-Stone trees then came out close to ripple
chains wherever their own path was shorter than the worst one, and which
paths were worst changed with small RTL changes elsewhere.

The flow's ``-D`` delay target had no effect. Yosys replaces ``{D}`` only
in its built-in scripts, and ``flow/abc.script`` had none. T10 to T12 put
the target into the script. ``&nf`` cannot reach a target below its best
delay and so ignores it, and the target only changed how far ``upsize``
and ``dnsize`` went.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Synthesis
     - Placement WNS (ps)
     - Result
   * - T10
     - ``{D}`` at 889 ps
     - 56,180 cells, 9.9% SLVT
     - -271.9 before repair
     - stopped, worse than R19 (-148.4 before repair)
   * - T11
     - ``{D}`` at 760 ps
     - 56,180 cells, 14.3% SLVT
     - -81.6
     - worse than R19
   * - T12
     - ``{D}`` at 650 ps
     - R19's netlist (56,180 cells, 17.2% SLVT)
     - same repair log as R19
     - stopped
   * - T14
     - prefix adders, carry-save trees and Booth rows mapped alone,
       sized by ABC
     - 68,966 cells, 41.8% SLVT, 9,523 um2
     - +11.3 (0 endpoints)
     - SLVT above the specification's 32%
   * - T15
     - as T14, without ABC's sizing in the kept modules
     - 68,966 cells, 4.9% SLVT, 9,304 um2
     - -19.3 (268 endpoints)
     - design area 66%
   * - T16
     - prefix adders alone, without ABC's sizing
     - 67,227 cells, 8.5% SLVT, 8,763 um2
     - +10.0 (0 endpoints)
     - kept, design area 18,945 um2 (63%)

R19 placed at -49.0 ps with a design area of 17,315 um2 (58%). A trial
with the Booth rows kept as well (T17) gave 78,835 cells and was stopped
before placement.

Fix
---

Commit ``f8a557d`` is T16. Synthesis keeps every ``prefix_adder`` instance
as a module until technology mapping, maps those modules in ABC runs of
their own with ``flow/abc_kept.script`` (the flat script without
``upsize`` and ``dnsize``), maps the rest flat as before and then
flattens the netlist. Each adder is mapped for its own depth, and
placement sizes it against the real paths. The unused ``SYNTH_CLOCK_PS``
setting is gone.

The cost is 11,047 more cells at synthesis (67,227 against 56,180; the
specification allows 100,000) and 1,630 um2 more placed area, which takes
the core from 58% to 63% at placement. Run R20 takes the change to
sign-off.
