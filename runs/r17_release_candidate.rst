Run R17: release 1.4 to sign-off
================================

R17 is ``make signoff THREADS=12`` with an empty HOME in a fresh clone of
commit ``1d9abaa`` with an empty build folder, on this machine. Every
OpenROAD session ran at 12 threads and the own checks at 4. Figures that
involve a memory rest on the typical-only views and are estimates. The
clone had no lock folder beside it, so sign-off's ``lock`` check was not
applicable there.

R17 is not a release run. Its ECO stage stopped in round 1, and the run
was resumed from the routed database at a later commit, as told below.

Stages
------

Up to global route R17 gave trial T7's figures exactly
(``runs/t6_t7_subtree_pads.rst``): 51 pad buffers, the schedule within
14.7 ps, setup -21.2 ps after the tree's repair and -25.3 ps (TNS
-164.8 ps) at global route, against T6's -58.4 ps without the pads.

The ECO's pin access stop
-------------------------

Round 0 of the ECO found setup at SS missed by 9.8 ps at 2 endpoints and
hold at FF by 3.6 ps at 4 endpoints. Round 1's setup session then stopped
in detailed routing, 28 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_capture_fifo.entries\[2\]\[31\]_reg/D does not have access point
   round 1: no access point at u_capture_fifo.entries\[2\]\[31\]_reg, repeating the repair with these cells and their row neighbours kept in place
   [ERROR DRT-1231] Pin u_capture_fifo.entries\[2\]\[31\]_reg/D does not have access point
   ERROR ... flow/eco_setup.tcl ended with status 1, see build/logs/eco_round_1_setup.log

The repeat kept the flop and its four row neighbours in place and gave the
same stop on the same pin, so the cause was not a moved cell. The repeat
now also removes the wires of the pin's net, so that the router takes the
net up again from its guides (commit ``ce5118f``), and
``ECO_UNROUTE_PINS`` names pins to treat so from the first attempt (commit
``e0ad64f``). The clone was fast-forwarded to ``e0ad64f`` and ``make
signoff THREADS=12 ECO_UNROUTE_PINS='u_capture_fifo.entries\[2\]\[31\]_reg/D'``
was run again in it. The stages before the ECO were up to date by their
stamps, so the run went on from the routed database of ``1d9abaa``.

ECO rounds
----------

With the pin's net unrouted from the start, round 1 routed with no
marker. Its setup session estimated +5.2 ps after 20 threshold-voltage
swaps and 4 pin swaps, and the extraction then gave -10.3 ps on the same
path. Round 2 estimated +2.6 ps and extracted -12.6 ps. Round 3 would have
ended too late for the rest of the run to finish in the session, so the
ECO stage was stopped by hand in round 3's hold session, ``flow/eco_rounds.py
--summary ... --limit 2`` wrote the round summary, and round 2's database
and parasitics were copied to the stage's output, as the stage does at its
round limit. ``make signoff`` then went on from the final database.

.. code-block:: text

   round   cells   nets markers  worst setup (ps)         worst hold (ps)           slew   cap fanout
   0           -      -       -  -9.8 (func SS)           -3.6 (func FF)             504     0      0
   1         215    672       0  -10.3 (func SS)          +3.4 (func FF)               0     0      0
   2           8     63       0  -12.6 (func SS)          +4.6 (shift FF)              0     0      0

   Result: not met. The round limit of 2 was reached with these misses left in round 2:
     setup func SS -12.6 ps at 2 endpoints, TNS -14.9 ps

The two endpoints:

.. code-block:: text

   u_second_pass.last_pair[3]_reg -> u_second_pass.u_smoother.summed_word[22]_reg   -12.6 ps
   dec_valid (input port) -> u_sequencer.clock_gate_1 (clock gating check, ENA)      -2.4 ps

The first path's launch flop hangs below ``clktree_u_gate_second_1_44``,
which had the second branch's earliest flops at the clock-tree stage (mean
217.5 ps) and took two pads. Its clock now arrives at 231.8 ps against the
capture flop's 203.5 ps, so the pads took away about 38 ps of skew that had
helped this 760 ps path. The second is a port budget into a whole clock
gate of the ungated branch, whose clock pin arrives about 70 ps ahead of
the flops that the port budget counts from.

Sign-off
--------

The models came before sign-off, as ``make signoff`` runs them, and every
one of the twelve passed its comparison with a worst difference of 0.0 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - R17
   * - ``make signoff``, sign-off
     - SIGNOFF FAIL, 25 passed; failed: slack, clocks, rebuilt
   * - failed items
     - ``slack`` setup/func/SS (-12.6 ps, above); ``clocks``
       port_skew/func/SS/adc_clk and port_skew/func/TT/adc_clk (66.2 and
       52.4 ps at ``u_capture_control.valid_q_reg``, at most 50 ps);
       ``rebuilt`` 0 of 13 (``views/`` held release 1.3's abstract and
       models)
   * - ``make signoff``, own checks failed
     - clock-skew-slow, clock-skew-typical and clock-skew-fast (the adc_clk
       port registers, 72.5, 57.2 and 49.5 ps from their mean, at most
       30 ps), idle-power-sim-final (OpenSTA's ``read_vcd`` stopped on the
       bench's real values: ``Error: idle_power_sim.tcl, 57 stoll``)

The own checks that passed: floorplan 86 of 86 (59.2% of the core placed,
46 complete spare clusters of 1,334 cells in 15 kinds as planned, every
register within 20.4 um of a complete cluster, every spare input tied and
no spare output read); targets (clock gating 97.6%, SLVT 17.5%, hold
buffers 2.04%, each with the spares left out); the abstract, 12 of 12;
scan shift through 18 of 18 chains with 7,397 of 7,397 scan flops and the
92 spare flops in none; the reset check, 3,824 samples and 133 reads with
none unknown; and at SS, TT and FF the insertion delay, the skew among
unscheduled flops, the core_clk and hclk port registers and every
scheduled offset (worst error 16.8 ps, the phase history's write clock at
SS). Sign-off's clock slew at the register pins was 46.9 ps at TT, and the
own check's slew at every clock input 56.9 ps at TT and 66.7 ps at SS
(5 of 8,518 inputs over 60 ps, reported only).

After the run, ``make idle-power-sim-final`` ran again in the clone at
commit ``8b23363``, which leaves the bench's real value changes out of the
pin trace, and passed: 4.0% of full load (1.163 of 29.360 mW, macros left
out).

Not applicable in the clone: lock, frozen, antenna (the kit has none),
levels and faults. ``--release`` was not run, since the verdict was not a
pass.

R17's abstract and models replaced release 1.3's in ``views/`` after the
run (commit ``959040f``), so that the next run's ``rebuilt`` check compares
them with its own build.

The adc_clk port registers are new misses. On R17's final database at SS
(``make tcl`` with a short query of the adc_clk nets), the tree builder
gave the adc_clk flops without a clock gate a register subtree of their
own, whose four leaves arrive at 107 to 109 ps, and put the capture clock
gates on five other leaves at 119 to 120 ps. Most port registers sit behind
those gates, so their mean arrival is 179.9 ps, and
``u_capture_control.late_start_reg`` and ``valid_q_reg``, on the register
subtree, arrive 72.5 ps before it in the own clock check (R16 11.6 ps).
The tree builder balances the gates as sinks and not the flops behind
them. Why R16's tree, built from the port itself, did not split so was not
compared.

Trial T8 rebuilt the clock tree from R17's placed database at 8 threads
with ``-balance_levels`` added to the tree builder's arguments. The own
clock check on its clock-tree database (SS, estimated parasitics) gave the
same 70.8 ps at ``valid_q_reg`` as R17's clock-tree database, so that
option does not reach this split, and it was not kept.

Against R16
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (release 1.3)
     - R17 (release 1.4)
   * - setup, func, SS, TT, FF (sign-off)
     - +1.7, +103.9, +154.3 ps
     - -12.6, +98.3, +148.5 ps
   * - hold, SS, TT, FF (sign-off)
     - +16.8, +10.1, +5.0 ps
     - +15.2, +10.0, +5.0 ps
   * - clock slew at every clock input, TT and SS
     - 59.3 ps; 77.3 ps at SS, 20 inputs over 60
     - 56.9 ps; 66.7 ps at SS, 5 of 8,518 inputs over 60
   * - insertion delay, SS, TT, FF
     - 262.4, 206.4, 178.8 ps
     - 273.8, 218.8, 190.6 ps
   * - skew among unscheduled flops, SS, TT, FF
     - 58.8, 46.8, 41.5 ps
     - 63.9, 55.2, 50.2 ps
   * - port registers from the mean, SS
     - core_clk 19.1, adc_clk 11.6, hclk 6.8 ps
     - core_clk 15.9, adc_clk 72.5, hclk 4.4 ps
   * - scheduled offsets, worst error
     - 16.6 ps
     - 16.8 ps (the phase history's write clock at SS)
   * - placed utilization
     - 58.9%
     - 59.2%
   * - hold buffers
     - 1.95% (174.4 of 8,932.9 um2)
     - 2.04% (181.6 of 8,893.3 um2)
   * - SLVT share
     - 17.8% (11,247 of 63,031)
     - 17.5% (10,972 of 62,616, spares left out)
   * - flops behind clock gates
     - 97.6% (7,233 of 7,409)
     - 97.6% (7,233 of 7,409, spare flops left out)
   * - IR drop, VDD and VSS (estimate)
     - 2.41% (16.9 mV), 1.19% (8.31 mV)
     - 2.41% (16.8 mV), 1.16% (8.10 mV)
   * - power on the workload at TT (estimate)
     - 75.2 mW
     - 75.1 mW
   * - idle power against full load
     - 4.1%
     - 4.0% (1.163 of 29.360 mW, rerun after the fix)
   * - cells at synthesis (flow's report, macros counted)
     - 56,981 and 52,898 logic cells (release 1.2's synthesis)
     - 56,493 and 52,418 logic cells; the 1,334 spares come at placement

Run-to-run noise is zero at a fixed thread count (R16 repeated R15 byte
for byte), so every move above has a cause in the build. Setup at SS moved
with the clock tree: the pads took the worst path of trials T5 and T6 away
and cost the smoother path its useful skew. The insertion delay and the
skew among unscheduled flops rose by 5 to 12 ps at their latest flop, a
capture FIFO synchronizer on the ungated branch, which the pads do not
reach; that cause was not traced. The adc_clk port registers follow the
adc_clk tree, as above. Utilization rises by the spares (149.6 um2). The
SLVT, clock-gating and cell figures leave the spares out.

What failed or went unchecked
-----------------------------

- Setup at SS in ``func``: -12.6 ps at 2 endpoints (in ``signoff/pending``).
- adc_clk port skew at SS and TT (sign-off) and the adc_clk port registers
  at SS, TT and FF (own clock check), new in release 1.4: the ungated
  adc_clk flops arrive ahead of the gated ones (in ``signoff/pending``).
- ``rebuilt``: R17's views are now committed; the check has not yet run
  against them.
- R17 is not a release run: it resumed at a later commit after the ECO's
  stop and its ECO stage was ended by hand after round 2. No ``--release``
  run was made.
- The ECO's setup sessions estimate about 15 ps more slack than the next
  extraction gives on the smoother path, so further rounds did not close
  it.
