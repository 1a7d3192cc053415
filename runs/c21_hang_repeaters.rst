Run F9 and trial C21: clock slew of long hangs
==============================================

Run F9 was ``make signoff THREADS=8 RUN=F9`` in a fresh clone of commit
``aa43ffd`` with an empty build folder and an empty HOME, the first full run
with the clock-tree stage of trial C18. Its synthesis, placement and clock
tree came out byte for byte the same as C18's. It was stopped in its first
ECO round, because the clock slew of that tree after routing would fail
sign-off's ``clocks`` check, as read on C18's routed database.

Cause
-----

The clock slew at every clock input of C18's routed database was read with
OpenSTA at TT on the SPEF of its ECO round 0. Nineteen of its 8,432 clock
inputs lie above the 60 ps limit, the worst at the leaf buffers of the
ungated branch:

.. code-block:: text

   200.3 clkleaf_clkfree_2/A   clktree_clkfree_1_3_net
   194.9 clkleaf_clkfree_3/A   clktree_clkfree_1_3_net
   116.0 clkleaf_clkfree_0/A   clktree_clkfree_1_4_net
   103.5 clkleaf_clkfree_6/A   clktree_clkfree_2_0_net
    94.3 clkschedule_0/A       clktrunk_u_gate_decision_net
    73.4 clkschedule_7/A       clktrunk_u_gate_window_pad0_1_net
    61.2 clkleaf_u_gate_second_17/A  clktree_u_gate_second_2_2_net

``clktree_clkfree_1_3`` sits at (169, 32) um beside the two gates it was
built for, and its leaves ``clkleaf_clkfree_2`` and ``_3`` at (47, 106) and
(75, 98). The hanging step, which moves each direct-flop leaf to the tree
net whose arrival best meets the gated flops' mean, chose these drivers
190 um away because the wire's delay brought the leaf later, and it gave
``clktree_u_gate_second_2_2`` eleven loads. The macro schedule did the same
for the decision memories' four buffers (100 um on one trunk net). The
estimate from placement had shown it (195.8 ps, run record of C16 to C20),
and trial C19 had shown that a plain reach limit of 80 um breaks the skew.

Fix (trial C21, commit ``551ecc0``)
-----------------------------------

- A hung buffer takes only tree nets below ``CTS_HANG_MAX_LOADS`` (10)
  loads, and reaches a net further than ``CTS_HANG_MAX_UM`` (60 um) through
  a chain of BUFx12f repeaters, one for every 60 um. The choice counts the
  chain's buffers and the shorter wires in its delay estimate.
- The decision memories share one schedule driver, as the window memories
  do, and the schedule keeps the best of five rounds (three before).
- The ungated branch's whole gates are sized by their leaf buffers' load,
  each counted as two flops.
- Both clock-tree sessions report the estimated clock slew.

C21 ran the clock-tree stage of ``551ecc0`` on F8's placement at 4 threads
(cts.tcl) and 6 threads (cts_schedule.tcl), then ``make clock-skew`` at SS,
TT and FF and the slew report at TT on the clock-tree database, all with
parasitics estimated from placement.

.. list-table:: clock-tree stage, parasitics estimated from placement
   :header-rows: 1

   * - Figure
     - C18
     - C21
   * - Worst clock slew at TT (ps)
     - 172.5 at ``clkleaf_clkfree_2/A``
     - 69.9 at ``u_capture_control.valid_q_reg/CLK``
   * - Clock inputs above 60 ps at TT
     - 31
     - 5
   * - Skew among unscheduled flops, SS / TT / FF (ps)
     - 57.8 / 47.4 / 42.7
     - 54.1 / 44.2 / 40.8
   * - core_clk port registers from the mean, worst (ps)
     - 24.2
     - 23.1
   * - Worst scheduled offset error, SS / TT / FF (ps)
     - within 20 (window memories off by 21.2 at FF after routing)
     - 10.2 / 10.0 / 15.3
   * - Leaf hanging, worst error (ps)
     - 22.4
     - 14.0
   * - Repeaters on long hangs
     - 0
     - 27

The five inputs left above 60 ps at this estimate are an adc_clk flop and
the first unit's trunk and tree inputs. The same nets stood at 69.9 to
63.9 ps in C18's estimate and under 58.2 ps after routing and extraction,
since the estimate counts the whole clock wire on M5.

The trial went on through setup repair after the tree, hold repair and
global route (``make groute THREADS=4``):

.. list-table:: after the tree and at global route, estimated parasitics
   :header-rows: 1

   * - Figure
     - C18
     - C21
   * - Setup at SS after the tree, WNS / TNS (ps)
     - -21.6 / -122.5
     - -20.0 / -139.1
   * - Hold buffers after the tree
     - 2,089
     - 1,990
   * - Setup at SS at global route, WNS / TNS (ps)
     - -38.2 / -1,079.2
     - -36.6 / -425.5
   * - Hold at SS at global route, worst (ps)
     - +0.3
     - +6.1

What was not run
----------------

C21 was not routed. Its routing, ECO and sign-off come with run F10, a
clean run of ``551ecc0``. F9's routed
figures before repair (ECO round 0, commit ``aa43ffd``) were setup -8.6 ps
at SS at 12 endpoints and hold -15.5 ps at FF at 95 endpoints, close to
C18's at the same stage.
