Trials C16 to C20: gate copies that drive their flops
=====================================================

Trials C16 to C20 take the clock-tree stage of design review rows L5 and L7
on the placement of run F7 (commit ``5d47e5e``, the same placement as F8),
at 4 threads, with parasitics estimated from placement. Each ran
``flow/cts.tcl``, ``flow/cts_schedule.tcl`` and ``flow/postcts.tcl`` with
``make tcl`` in a work tree of its own, then ``make clock-skew`` at SS, TT
and FF on its clock-tree database. C17 and C18 are the clock-tree stage of
commits ``6d6ae76`` and ``d7f76c7``, which came into the main flow after
release 1.0, so the release's own run F8 does not have them. Every figure rests in
part on the memories' typical-only views and is an estimate.

Cause
-----

In F8's tree the builder took the gate copies as macro sinks, clustered up
to four of them over 168 um and put two to five levels above each and two
below. Some of its buffers were pushed 92 um from their loads, which costs
about 40 ps on one leaf. The copies' clock pins in the first pass therefore
spread from 216 to 262 ps at SS, and the gated flops below them over about
80 ps, which no hanging of the direct flops can follow.

Fix
---

- Each copy of a bank gate takes at most 16 flops, drives them directly and
  is sized by their count (ICGx2 to ICGx5).
- Every trunk gets the same levels below it: a leaf buffer for each group
  of direct flops, then three levels of BUFx16f grouped by place (40, 80 and
  160 um, fanout 8). The tree builder builds only the adc_clk and hclk
  trees.
- Trunk repeaters follow distance (one for each 150 um, none on this
  floorplan), and a balancing step adds one BUFx16f for each 20 ps that a
  branch's gated flops arrive before the latest branch.
- Row L7: the bank gates of the ungated branch, adc_clk and hclk are not
  copied, and each ungated gate drives leaf buffers of its own.
- Macro offsets are scored at SS and FF together, and the best round is
  kept.

Results
-------

.. list-table:: SS / TT / FF, estimates from placement
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Skew, unscheduled (ps)
     - core_clk port registers (ps)
     - Setup after repair (ps)
   * - F8
     - flow of ``0668300``
     - 325.1 / 257.3 / 223.8
     - 91.3 / 73.3 / 69.6
     - 46.0 / 35.7 / 31.0
     - -72.2, TNS -943
   * - C16
     - copies direct, two own levels, no balancing
     - 159.0 to 286.9 at the tree
     - 128 at the tree
     - not run
     - not run (schedule stopped, tap 31.6 ps off)
   * - C17
     - three levels, balancing, SS and FF scoring
     - 279.0 / 217.7 / 186.3
     - 59.6 / 48.8 / 42.9
     - 24.2 / 21.3 / 20.1
     - -22.9, TNS -144
   * - C18
     - C17 and row L7 on the ungated branch
     - 277.1 / 216.4 / 186.1
     - 57.8 / 47.4 / 42.7
     - 24.2 / 21.1 / 19.8
     - -21.6, TNS -122
   * - C19
     - C18 with an 80 um reach limit on the hanging
     - 188.5 to 290.3 at the tree
     - 102 at the tree
     - not run
     - stopped
   * - C20
     - C18 with whole ungated gates at ICGx5
     - 287.4 at SS
     - 68.0 at SS
     - 34.7 at SS
     - stopped

C18 meets the specification's insertion, skew and port-register limits at
every corner on these estimates, where F8's tree misses skew at SS and the
port registers at all three. A rerun of C18 gave the same figures. Its hold
repair after the tree took 2,089 buffers at 1,279 endpoints (worst +4.7 ps),
against 3,186 for F8. The tree has 498 clock gates and 512 buffers
(292 um2), against 466 gates and 1,632 buffers (636 um2) in F8. With the
ungated branch's bank gates closed, 17 buffers and 5 gates keep toggling
between sectors, against 32 buffers and 35 gates in F8.

Offsets against -40 ps planned (SS / TT / FF): window -43.5 / -32.1 /
-26.4, decision -51.6 / -35.6 / -27.4, phase -46.6 / -36.5 / -31.2, tap
-51.3 / -39.4 / -33.2, all within 20 ps.

Global route
------------

C18 was taken on through hold repair, the scan hold step and global
routing (``flow/postcts_hold.tcl``, ``scan_hold.tcl``, ``groute.tcl``, 4
threads). The clock skew check was run on the result with a SPEF written
from the global routes (``estimate_parasitics -global_routing``, SS layer
values), and on F8's global-route database the same way. These are
estimates, not extractions.

.. list-table:: at global route
   :header-rows: 1

   * - Figure
     - C18
     - F8
   * - Setup at SS, WNS / TNS (ps)
     - -38.2 / -1,079
     - -67.3 / -2,320
   * - Hold at SS (ps)
     - +0.3
     - +10.3
   * - Hold at FF (ps), not checked by the stage
     - -12.3 at 17 scan inputs
     - -8.9 at 74 endpoints
   * - Overflow
     - 0
     - 0
   * - Hold buffers (after the tree and the scan step)
     - 2,092, 152.5 um2 (1.69%)
     - 3,195, 232.9 um2 (2.48%)
   * - Standard-cell area (um2)
     - 9,029.6
     - 9,391.7
   * - Insertion delay, SS / TT / FF (ps)
     - 284.1 / 225.9 / 196.3
     - 337.9 / 269.2 / 235.9
   * - Skew among unscheduled flops (ps)
     - 62.3 / 51.7 / 47.9
     - 106.9 / 88.4 / 80.6
   * - core_clk port registers from the mean (ps)
     - 25.5 / 22.3 / 21.1
     - 44.8 / 34.5 / 29.6

C18's worst setup paths at global route run from ``u_first_pass`` lane 1
into ``h2`` and along ``u_position.pair_index`` (-37.4 ps); F8's worst runs
from ``dec_valid`` to the enable of ``u_gate_decision``. The worst clock
slew in C18 is 195.8 ps at the input of a leaf buffer on the ungated
branch, whose BUFx16f drives four sinks over 124 by 86 um (four of 1,013
clock nets above 100 ps; 50.8 ps at worst at flop and macro clock pins).

Detailed route
--------------

C18 was then routed with the flow at the head of ``main`` (``make eco
THREADS=4`` in a clone of commit ``fb12296``, reusing F8's synthesis and
placement, whose inputs are unchanged). Detailed routing ended with 0
violations. The ECO stage's round 0 extracted and checked the routed
design; the run was stopped in round 1 to land the session, so no repair
after routing, final views or sign-off ran. The clock skew check ran on the
routed database with round 0's SPEF.

.. list-table:: routed and extracted, before any ECO repair
   :header-rows: 1

   * - Figure
     - C18
     - F8 (same stage)
   * - Setup at SS, WNS / TNS (ps)
     - -9.0 / -38.8 at 9 endpoints
     - -29.9 / -185.0 at 19 endpoints
   * - Hold, worst (ps)
     - -15.5 at FF, 104 endpoints
     - -11.2 at FF, 164 endpoints
   * - Slew misses (pins, func SS / TT / FF)
     - 185 / 102 / 62
     - 80 / 62 / 23
   * - Insertion delay, SS / TT / FF (ps)
     - 267.5 / 211.8 / 190.2
     - 313.1 / 248.4 / 216.9 (final)
   * - Skew among unscheduled flops (ps)
     - 64.7 / 54.9 / 56.4
     - 97.2 / 79.2 / 71.4 (final)
   * - core_clk port registers from the mean (ps)
     - 22.3 / 18.0 / 17.2
     - 41.6 / 31.6 / 26.9 (final)
   * - Scheduled offsets (within 20 ps)
     - all at SS and TT; window memories -18.8 ps at FF against -40
       (off by 21.2)
     - all at SS and TT; decision memories off by 22.2 at FF (final)

The worst setup paths of C18 run from the second pass's Farrow lane into
the equalizer's products (-9.0 ps) and along ``u_position.pair_index``
(-7.5 ps). The hold and slew misses are of the kind that F8's ECO rounds
closed.

Open
----

- Setup after the tree is still short. The worst paths end at the enables
  of the first pass's gate copies, where one enable drives about 20 copies
  through eight buffers, and a copy's clock pin arrives one gate delay
  before its flops.
- The whole gates of the ungated branch drive their leaf inputs at 73 to
  87 ps of slew at SS, and one hung leaf input reaches 175 ps about 200 um
  from its net (estimates; flop clock pins stay at or below 35 ps).
- The schedule stage loads the tree nets without checking flop skew again,
  which moved a port register to 34.7 ps in C20. C18's margin is 5.8 ps.
- The balancing step adds buffers as delay on small branches (six on the
  tap branch, one on the ungated branch).
- Hold at FF is not checked at global route, and the setup repair there
  leaves it at -12.3 ps in C18 and -8.9 ps in F8 (the ECO stage repairs
  it in F8).
- Not run: ECO repair after routing, final views, sign-off, idle power.
