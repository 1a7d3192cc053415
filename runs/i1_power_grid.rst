I1 and I2: power grid trials
============================

In F1 the static drop was 5.78% on VDD at the west window memories and
3.25% on VSS at the phase memory (limit 3% per rail). The trial took F2's
final database, removed the supply wires, built the grid again with
``flow/pdn.tcl`` at ``PDN_M8_PITCH = 20`` (M8 straps of each rail every
20 um instead of 40, M9 and the bump sites unchanged) and ran
``signoff run --only ir`` on it with the project's configuration.

.. list-table:: static drop, sign-off's ``ir`` check
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - F1, M8 at 40 um
     - 5.78% (40.5 mV) at ``u_window_b0.u_macro``
     - 3.25% (22.7 mV) at ``u_phase.u_macro``
   * - I1, M8 at 20 um
     - 4.93% (34.5 mV) at ``u_window_b1.u_macro``
     - 2.67% (18.7 mV) at ``u_phase.u_macro``
   * - I2, M8 at 20 um and M7 at 5.4 um
     - 4.36% (30.5 mV) at ``u_window_b1.u_macro``
     - 2.27% (15.9 mV) at ``u_phase.u_macro``

VSS now passes and VDD is 6 mV better, so the change went into the flow
(commit ``4c8caf4``) ahead of run F3. It does not close VDD.

I2 then halved the M7 pitch as well, on the same database, since F3's
global route used only 0.28% of M7 for signals. That gained another 4 mV,
so M7 is not where most of the drop lies. Standard cells right under the
bump sites on the VDD strap at x = 27.5 um still read 12 to 16 mV in I2,
and 9 to 10 mV in the middle of the die. At 3.2 W/mm2 the drop is spread
over the M9 and M8 mesh, whose straps of 1.6 um (the deck allows at most
2.0 um) have 0.25 ohm/um in sign-off, and the via stacks down to the
rails. This was not taken further.

The memories carry most of the current. The check puts 103 mW on the block,
76 mW of it in the ten macros: the window memories get 8.06 mW each, their
Liberty power at the workload's activity (5.06 mW) plus the 3 mW that the
specification's limits add as ``macro_mw``, and the decision memories
7.66 mW (2.66 plus 5). The four window memories at the west edge draw about
46 mA between them. The standard cells beside ``u_window_b1`` already read
20 to 24 mV of drop, right up to the VDD strap on M9 at x = 27.5 um, and
the memory itself reads 34.5 mV, so about two thirds of the drop is in the
straps that carry the memories' current and a third in the memory's own
connection (M4 pins on two M5 straps through single V4 cuts).

The requirements give 3 mW for a two-port and 5 mW for a single-port memory.
Because sign-off adds ``macro_mw`` to the Liberty power instead of using it
in its place, the check loads the memories with 2.7 times (two-port) and 1.5
times (single-port) the power that the requirements state. This is listed in
``signoff/pending`` with the ``ir`` row. At the requirements' figures the
macros would draw 40 mW in place of 76 mW, and the block 67 mW in place of
103 mW, which would bring the drop in the mesh down to about two thirds.
