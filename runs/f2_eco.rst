F2: ECO on the routed F1 design
===============================

F2 ran ``flow/eco.tcl`` on F1's routed database with F1's extracted
parasitics loaded at SS and FF, to mend what sign-off found in F1's timing
and electrical checks.

``scan_en`` had reached its 7,394 pins unbuffered, because the functional
constraints hold it at 0 by case analysis and repair took it for a constant
net. The stage lifts the case analysis for ``repair_design`` alone, which
put 354 buffers on two nets (+0.6% area). Hold repair at both corners then
found 273 endpoints, the scan inputs between branches among them, and
inserted 275 buffers (+0.1%). Setup repair at SS took the three endpoints
of F1 from -11.1 ps to +1.0 ps with two resized cells and one buffer::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -10.276 | -93.206 | u_second_pass.u_previous.low_bits[10]_reg/SI
        final |       0 |     275 |            0 |    +0.1% |   5.000 |   0.000 | u_capture_fifo.entries[58]_reg/SI

Detailed placement moved cells by at most 8.6 um. The 4,221 nets whose pins
changed or moved lost their wires and were routed again inside an
incremental global route, which this time did not stop. Detailed routing
took 20 minutes on eight threads::

    iteration   0     1    2    3   4   5   6
    violations  9774  582  353  5   1   1   0

The design then holds 17,897 um2 of cells with the macros (60%).

Sign-off on the ECO database
----------------------------

``signoff run --only slack,electrical,clocks,routing,placement,structure,equiv,grid``
on the ECO's final database (SIGNOFF PARTIAL, so no sign-off)::

    PASS  placement, structure, equiv, grid, routing
    OPEN  slack        41 of 42 items passed
      fail setup/func/SS: -0.012494 ns, u_second_pass.u_stream_a.fill_word[0]_reg/QN to
           u_second_pass.clock_gate_0/ENA; 24 of 16109 endpoints miss, by 0.1806 ns in all
    OPEN  electrical   7 of 13 items passed
      fail slew/func/FF: 58 pins over; worst _096563_/A 0.375 ns (at most 0.32)

Hold now passes at every corner in both modes, and the slew misses fell
from 7,556 pins at up to 170 ns to 58 pins at up to 0.375 ns, all in the
new ``scan_en`` tree. Setup got worse in count: the ECO repaired it on the
parasitics from before its own rerouting, and the bank gate's enable,
already the worst path at global route, moved to -12.5 ps. The scan shift
simulation passes on the ECO netlist, hold buffers are 3.26% of cell area,
and the clock arrivals are as in F1 (414.9 ps at most at SS, 92.5 ps of
skew, a core_clk port register 32.1 ps from the mean).

Not run on the ECO database: DRC, LVS, IR drop, power, crossings,
gate-level simulation, the RTL proof and the clock check's result, which
was still running when this was written. ``make final`` and ``make gds`` then wrote
the ECO's hand-off views and GDS; for the checks that were not rerun, the
F1 verdict stands.

What follows: the enable of ``u_second_pass.clock_gate_0`` needs a shorter
path or a register ahead of the gate, and the ``scan_en`` tree needs a
slew target below 0.32 ns, both best set in the placement stage rather
than by ECO.

Correction from run F3: the slew misses above are not in the ``scan_en``
tree. ``_096563_/A`` and the other pins are loads of net15588, which the
repair buffer ``wire15588`` drives on the fanout of
``u_second_pass.u_position.head_start_word[0]``. F3 buffered ``scan_en`` at
placement and its tree passes, while this net still misses.
