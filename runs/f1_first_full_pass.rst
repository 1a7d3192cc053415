F1: first full pass
===================

F1 took the frozen RTL (commit 0bb05f6) from synthesis to GDS with the flow
of commit 6403ed1 and then ran the full sign-off. Each stage was run with
make in the working build, and detailed routing was run twice (see below).
Placement (P6) met setup at SS with ideal clocks (WNS 0.0 ps). Synthesis gave
57,009 cells (52,916 logic cells) and 7,563 um2 of standard cells.

Clock tree
----------

The tree was built as in trials C2 and C3, with SLVT bank gates (ICGx2).
``flow/cts.tcl`` reported, at SS with estimated parasitics::

    core_clk flops 6456: min 335.7 mean 374.9 max 414.7 ps
      gate   164.6 u_gate_decision.u_cell/CLK
      gate   108.2 u_gate_first.u_cell/CLK
      gate   108.1 u_gate_second.u_cell/CLK
      gate   311.5 u_gate_tap.u_cell/CLK
      gate   189.7 u_gate_window.u_cell/CLK

The tree builder added 105 delay cells to balance the branches. The spread
of 79.0 ps was within the 80 ps limit, but the mean was 75 ps over the
300 ps budget and the latest flop 65 ps over the 350 ps cap.

The schedule stage then hung the macro clock pins (``flow/cts_schedule.tcl``)::

    schedule window_macros: planned -40 ps, achieved -12.3 ps (sinks 335.6 to 377.5 ps)
    schedule decision_macros: planned -40 ps, achieved -39.2 ps (sinks 332.9 to 341.6 ps)
    schedule phase_macro: planned -40 ps, achieved -44.3 ps (sinks 330.9 to 333.1 ps)
    schedule tap_macro: planned -40 ps, achieved -55.9 ps (sinks 320.4 to 320.4 ps)

Three entries are within 20 ps. The window memories, at the west edge, could
only be reached over long wires from the net below ``u_gate_window``, and
eight such wires on one net slowed it. The window writer's own flops on that
net went from 414 ps to 436 ps, so the spread grew to 100.7 ps. A trial that
gave each memory one buffer for both its ports and kept the best round
reached -18.0 ps, still outside 20 ps. The window branch needs a trunk
buffer of its own towards the west edge, ahead of the memories' buffers.

Repair
------

.. list-table:: func, SS, estimated parasitics
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells added
   * - after the tree and schedule
     - -262.8
     - -8,291
     - -71.8 (SS)
     -
   * - setup repair at SS
     - -31.0
     - -104 (16 endpoints)
     -
     - 617 buffers, 1,747 resized (+0.4%)
   * - hold repair at SS and FF
     - -31.2
     - -107
     - +0.9
     - 3,853 hold buffers (+1.6%)
   * - hold repair in shift mode
     -
     -
     - +5.0
     - 9 hold buffers

Setup repair started from 491 endpoints, led by the bank gates' enables
(``u_second_pass.clock_gate_0/ENA`` at -196.7 ps). Hold repair started from
2,120 endpoints at FF, led by scan inputs between flops of different
branches (``u_sequencer.capture_cycles[2]_reg/SI`` at -71.8 ps).

Routing
-------

Global routing on M2 to M7 with the platform's adjustment of 0.25 had no
overflow, at 15.6% of the resources. Setup repair on its estimates took 534
violating endpoints (WNS -44.6 ps) to 30 (-15.5 ps). Repair inside an
incremental global route stopped with GRT-0229 (an edge usage of 65535), so
the stage now repairs and then routes globally again from scratch, which
left WNS -40.1 ps, TNS -360.5 ps and hold +4.8 ps at SS on the new estimates.

Detailed routing with fill and decap placed first took 40 minutes on eight
threads::

    iteration   0     1     2    3   4   5   6
    violations  17706 1765  951  37  5   2   0

for 341,775 um of wire and 630,716 vias. The kit has no antenna rules, yet
``check_antennas`` then ran for over half an hour on one thread. It was
taken out of the stage, since sign-off runs it anyway, and the routing was
run again without it from the same global route.

Final design
------------

The routed design holds 17,764 um2 of cells with the macros, 59.4% of the
core without fill and decap. Extraction with the platform's rules gave
65,838 nets. The stream-out merged the cells' layouts and left the four
macro masters empty, since the platform has no layout for them.

The project's own checks on the final database and its SPEF
(``build/checks``, ``make clock-skew``, ``make idle-power``,
``make own-targets``, ``make own-floorplan``, ``make scan-shift``,
``make reset-check``):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - insertion delay (at most 350 ps)
     - 415.6 fails
     - 330.2
     - 288.8
   * - skew of unscheduled flops (at most 80 ps)
     - 94.8 fails
     - 82.9 fails
     - 77.9
   * - core_clk port registers from the mean (at most 30 ps)
     - 30.2 fails
     - 24.5
     - 21.3
   * - window_macros offset (-40 ps, within 20 ps)
     - -18.1 fails
     - -7.0 fails
     - -0.9 fails
   * - decision, phase, tap offsets
     - -44.9, -48.2, -49.1
     - -32.2, -38.9, -39.1
     - -25.9, -34.6, -34.4

Clock gating 97.7% of flops, SLVT 18.3% of cells and hold buffers 3.09% of
cell area pass, as do the 79 floorplan and scan rules (59.4% placed). The
first run of the floorplan check on the final database counted fill and
decap as placed area (94.0%), which the check now leaves out. All 18 chains
shift through in simulation and no control output is unknown after any
reset sequence. Idle power is 20.1% of full load with the ungated branch's
bank gates open and 6.4% with them closed, which fails the 15% limit at the
upper bound::

                     sequential  combinational    clock     cells (mW)
    full load            10.302          1.212   20.615         32.129
    between sectors       1.947          0.785    3.728          6.460

Sign-off
--------

``signoff run signoff/limequat_srt.toml --record -j 6`` on the final
database, GDS and synthesized netlist ran beside the project's own checks.
It ended SIGNOFF FAIL: ten checks passed, fifteen failed only because their
pending rows had nothing left under them (the rows are removed), and
``rtl``, ``ir``, ``slack``, ``clocks`` and ``electrical`` stayed open. Its
figures are in ``runs/signoff.csv``.
Excerpts::

    OPEN  slack        37 of 42 items passed
      fail setup/func/SS: -0.011066 ns, u_first_pass.pair_index[0]_reg/QN to
           u_first_pass.neighbor_stage0[3]_reg/D; 3 of 16109 endpoints miss
      fail hold/func/FF: -0.010276 ns, u_first_pass.previous_reader.line[14]_reg/QN
           to u_second_pass.u_previous.low_bits[10]_reg/SI; 38 of 16054 endpoints miss
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 7556 pins over; worst u_first_pass.previous_reader.line[126]_reg/SE 160.8 ns
    OPEN  clocks       20 of 22 items passed
      fail slew/func/TT: 68.155 ps (at most 60), u_second_pass.u_previous.low_bits[65]_reg/CLK
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 5.7796 % (at most 3), 40.5 mV at u_window_b0.u_macro (7.636, 86.064)
      fail drop/VSS: 3.2453 % (at most 3), 22.7 mV at u_phase.u_macro (94.144, 16.08)

    OPEN  rtl          192 of 7159 registers' next states differ from the RTL,
          with 399 RTL registers that have no partner in the netlist

Equivalence, crossings, structure, gate-level simulation, placement,
macros, grid, antenna, routing, power, DRC (69 of 345 windows, with the markers of
the 18 rules that stock blocks also break left unjudged) and LVS (metal
traced to the cells' pins, since the kit has no LVS deck) passed.

What follows for the next pass:

- Buffer ``scan_en`` in the placement stage: the flow's constraints hold it
  at 0 by case analysis, so ``repair_design`` left it as a constant net.
- Run an ECO round on the routed database with the extracted parasitics
  for the FF hold misses at scan inputs and the three setup endpoints.
- Feed the west window memories better: VDD's nearest M9 strap is 20 um
  east of them.
- Build a shallower tree below the bank gates and a trunk to the window
  memories, so that insertion, skew and the window entry of the schedule
  come within their limits.
