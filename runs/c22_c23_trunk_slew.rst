Trials C22 to C24: clock slew on the first unit's trunk
======================================================

Each unit gate (ICGx4) sits at the ``core_clk`` entry and drives its
branch's trunk wire to the trunk buffer directly. In run F10 before ECO the
first unit's trunk, 94 um long, gave 62.6 ps of slew at TT at
``clktrunk_u_gate_first/A``. Sign-off judges only the register clock pins,
which stayed under 55 ps, so the net passed there, but it breaks the
specification's 60 ps for a clock net.

Both trials ran the clock-tree stage (``make cts THREADS=4``) on the
placement of a clean build of commit ``8da43a9``. The baseline is the
clock-tree database of that same build, made with the unchanged scripts.
``make clock-skew`` ran at SS, TT and FF on both databases with parasitics
estimated from placement, as for trial C21. The clock slew at every input on
a clock network comes from the same check, which now reports it. Every
figure rests in part on the memories' typical-only views and is an
estimate.

Cause
-----

The wire's own RC sets most of the slew. A 20-segment RC model of the M5
wire in OpenSTA, with the platform's M5 resistance and capacitance, gives
62.9 ps at TT at the end of 94 um behind an ICGx4, close to F10's routed
figure. A BUFx16f in the gate's place still gives 48.5 ps, an ICGx8DC
51.8 ps, and one repeater at the middle of the wire 20.7 to 29.0 ps. The
estimate on the baseline agrees (63.9 ps at TT).

Trials
------

C22 took ICGx8DC for the unit gates and a trunk repeater for every 80 um
instead of 150 um. The first, window, decision and tap trunks got two
stages each. The first trunk left the list of the worst inputs, but the
balancing buffers on the decision trunk no longer shortened an unrepeated
wire, and its output came about 10 ps later against the flops' mean than in
the baseline. The decision
memories' driver could then hang only 25.8 ps late on the trunk output or
22.9 ps early on the gate output, and ``cts_schedule.tcl`` stopped:

.. code-block:: text

   kept the round with the worst error 22.9 ps, 29 repeaters on long hangs
   [ERROR FLW-0420] A macro clock group lies 22.9 ps from its scheduled arrival.

C23 took ICGx8DC alone (``c23_unit_gate.patch``). The stronger gate makes
the first branch 8.5 ps earlier at SS, and the heavier gate inputs make the
root's output later, so the ungated branch now sets the arrival. The window
and decision trunks again carry balancing buffers, which split their long
wires. Without them the RC model gives 78.1 and 83.5 ps at TT for their 122
and 127 um behind an ICGx8DC, so C23 would depend on the balancing for
those two trunks.

.. list-table:: clock-tree stage, parasitics estimated from placement, baseline against C23
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay (ps)
     - 274.6 / 268.2
     - 214.2 / 209.0
     - 184.7 / 182.1
   * - Skew among unscheduled flops (ps)
     - 54.1 / 57.3
     - 44.2 / 44.3
     - 40.8 / 40.9
   * - core_clk port registers from the mean, worst (ps)
     - 23.1 / 21.1
     - 20.1 / 19.0
     - 18.8 / 18.0
   * - Offset errors, window / decision / phase / tap (ps)
     - -7.5, -0.4, -5.5, -10.2 / -8.4, +2.7, -6.4, -2.0
     - +1.7, +10.0, +4.5, +1.6 / +1.5, +12.0, +4.2, +7.6
     - +6.2, +15.3, +9.7, +7.7 / +6.4, +16.8, +9.6, +12.5
   * - ``clktrunk_u_gate_first/A`` (ps)
     - 75.7 / 57.7
     - 63.9 / 53.2
     - 59.1 / 51.8
   * - Worst clock input (ps)
     - 75.7 at ``clktrunk_u_gate_first/A`` / 75.1 at
       ``clktree_u_gate_first_2_10/A``
     - 69.9 at ``u_capture_control.valid_q_reg/CLK``, both
     - 68.8 at ``u_capture_control.valid_q_reg/CLK``, both
   * - Clock inputs above 60 ps
     - 29 / 28
     - 5 / 4
     - 3 / 3

C23 keeps every clock figure within its limit and moves the first trunk
under 60 ps at every corner. The skew among unscheduled flops grows by
3.2 ps at SS, because the first branch's earliest flop comes earlier. The
ICGx8DC clock pin (6.4 fF against 2.4 fF) raises the slew at the unit
gates' inputs from 19.1 to 34.3 ps at SS. The
worst clock input at TT does not change, because it lies elsewhere:

.. code-block:: text

   FAIL clock slew 69.9 ps at u_capture_control.valid_q_reg/CLK, at most 60 at TT (4 of 8456 clock inputs above)
   NOTE clock slew 69.9 ps at u_capture_control.valid_q_reg/CLK, register input
   NOTE clock slew 68.6 ps at clktree_u_gate_first_2_10/A, buffer input
   NOTE clock slew 68.0 ps at clktree_u_gate_first_2_6/A, buffer input
   NOTE clock slew 60.3 ps at u_capture_control.clock_gate_0/CLK, gate input

``valid_q_reg`` sits 99 um from its ``adc_clk`` leaf buffer, which the leaf
move puts at the mean of its seven flops, six of them close together.
``clock_gate_0`` sits 99 um from its buffer of the tree builder, which the
leaf move does not touch because the net drives gates. In the first branch
``clktree_u_gate_first_2_10`` hangs 85 um from the top-level buffer
``clktree_u_gate_first_3_1``, and ``clktree_u_gate_first_2_6`` sits on a
wire of the same level. After routing in F10 the first trunk's 62.6 ps was
the worst clock input and ``valid_q_reg`` had 43.6 ps, so the estimate
overstates these nets, but the estimate was the measure of this trial.

C24 took ICGx8DC for the first unit gate alone, the only trunk input above
60 ps after routing in F10, and kept ICGx4 for the other four. The first
branch then arrived early against the others, and the schedule session
stopped:

.. code-block:: text

   kept the round with the worst error 29.6 ps, 23 repeaters on long hangs
   [ERROR FLW-0420] A macro clock group lies 29.6 ps from its scheduled arrival.

Result
------

C23 is taken (``CTS_UNIT_GATE`` is ICGx8DC in ``flow/settings.mk``). It
keeps insertion, skew among unscheduled flops, port registers and every
offset within their limits at SS, TT and FF, and it brings the first trunk
input under 60 ps at every corner. The worst clock-net slew estimated at TT
stays at 69.9 ps, but on nets whose routed slew in F10 stayed under
55 ps: ``make clock-skew`` at TT on F10's final database and SPEF found one
clock input above 60 ps, the first trunk's:

.. code-block:: text

   FAIL clock slew 62.6 ps at clktrunk_u_gate_first/A, at most 60 at TT (1 of 8462 clock inputs above)
   NOTE clock slew of gate inputs 54.6 ps at u_capture_control.clock_gate_0/CLK
   NOTE clock slew of register inputs 43.6 ps at u_capture_control.valid_q_reg/CLK

C23 costs margin. Its estimate puts the decision memories 16.8 ps from
their offset at FF (15.3 ps in the baseline), and F10's routed offset there
was 1.8 ps above its estimate, so about 2 ps are left to the 20 ps limit.
The skew among unscheduled flops grows by 3.2 ps at SS, to 57.3 ps against
the limit of 80 ps. The release run gives the routed figures.

``make clock-skew`` now reports the worst clock slew of buffer, gate,
register and macro inputs at its corner and the inputs above 60 ps, and at
the typical corner it fails when any input exceeds 60 ps. On the baseline
it failed as shown above with five inputs, the first trunk among them. The
bad case ``skew_clock_slew`` checks it at TT against a limit of 20 ps
(``make clock-skew-bad-skew_clock_slew``). The clock-tree sessions print the
same figures for their own corners (SS, and SS and FF). In the trials they
took the clock inputs from the timer's clock network, which in the schedule
session missed the 30 inputs hung there after the constraints were read.
The inputs are now found from the clock ports through buffers and gates.
That version gave the same 8,456 inputs and figures on C23's database in a
session at SS and FF, and the same report at TT on the baseline, but no
clock-tree stage has run with it.

Not run
-------

No trial went on to setup and hold repair, global route or routing,
so no figure here comes from extracted parasitics. C22 was not measured
with ``make clock-skew``, since its stage stopped. The other three bad
cases of ``make clock-skew-bad`` ran again on the baseline after their make
rule changed, and each failed as expected.
