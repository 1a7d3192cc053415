R1: register names of unpacked arrays
=====================================

In F1 the proof of the final netlist against the RTL (sign-off's ``rtl``
check) failed its registers item: 192 of 7,159 registers' next states
differed or could not be paired, 399 RTL registers and 365 netlist
registers had no partner, while ports, outputs, clocks, resets and macro
inputs passed. ``points.txt`` of that run lists 40 registers that differ
(``u_first_pass.first_stage[1]`` to ``[6]``, ``last_stage``,
``u_second_pass.carry_valid`` and ``carry_last``, then ``u_first_pass.z0``),
152 unpaired ones and 8 undecided ones, most of them fed from the first
group (``u_first_pass.z1``, the detector's and the canceller's registers).

The cause is in the names. Synthesis reads the RTL with
``--no-implicit-memories``, so an unpacked array becomes one flat vector
whose last element sits at bit 0. ``logic first_stage [1:7]`` comes out as
``first_stage[0]_reg`` to ``[6]_reg`` with ``[6]`` holding element 1, and
``logic [3:0] carry_previous_valid [8]`` as 32 bits counted from element 7.
Judging by the pairs that it reported, the proof took registers of the same
name as partners. A shift register's stages all have the same form, so the
stages were paired across the reversal and found different, and the
registers that they feed could not be paired after them.

R1 adds a step to synthesis after the flops are named: a second read of
the RTL dumps slang's elaborated tree, ``flow/array_names.py`` finds every
one-dimensional unpacked array in it and gives each of its flops the RTL's
name (``first_stage[1]_reg``, ``carry_previous_valid[0][2]_reg``), 1,405
flops of 103 arrays. The change is kept as ``runs/r1_array_names.patch``
(it applies to commit ``4c8caf4``). Synthesis ran with it in a build of its
own, and ``signoff run --only rtl`` judged the synthesized netlist through
a database read from it (no scan, no layout)::

    PASS  rtl          7 of 7 items passed, 1391 s
      registers pass 7529 of 7531 registers' next states proved equal to the RTL
      random pass 0 differences from the RTL in 64 random runs of 20000 cycles
      note: not a full proof: 2 of 24182 compare points rest on 20000 random
            cycles (u_second_pass.u_position.head_word_limit[14]_reg,
            u_sequencer.sector_length[0]_reg)

The new names also moved ABC's result, since its order follows the names:
57,323 cells against 57,009 and 21.3% SLVT against 17.4%, both within the
specification's bounds. The patch has not been through layout, so F3 still
carries the old names and the old verdict.
