I1: power grid with M8 at 20 um
===============================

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

VSS now passes and VDD is 6 mV better, so the change went into the flow
(commit ``4c8caf4``) ahead of run F3. It does not close VDD.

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
``signoff/pending`` with the ``ir`` row.
